Top: clock balance, every mode repaired, port buffers
=====================================================

The routed top missed hold by 1.66 ns in shift and capture, from ``clk_rx``
into the first stages of the receive FIFO's synchronizers and to
``scan_out[3]``, and 184 ports had no buffer. Both levels also had pins a
few femtofarads over their capacitance limit on the extracted wires. This
run rebuilt both levels from the partition's ECO on (``make finish-top
NUM_CORES=8``).

Cause
-----

In shift and capture the tester drives ``clk_core`` and ``clk_rx`` in phase,
so the two trees must reach their registers at the same time. The tree
builder gave ``clk_rx`` 0.8 ns of latency and the top's ``clk_core``
registers 2.9 ns, and the flow repaired hold in the functional mode alone,
where these paths are crossings with no hold check.

The tree balanced the top's registers against the partition's latest
register (1.635 ns in the slow view). The partition's mean, which both
levels' port budgets count from, is 1.557 ns at the slow corner and 0.627 ns
at the fast one (the views now write it beside the models). On the routed
layout the top's registers came 0.15 ns after the partitions' mean.

Fix
---

- The tree hook measures the partitions' mean register arrival (pin arrival
  plus the views' mean insertion delay) and the top's own mean. Where the
  top's registers are more than 40 ps later, each partition pin gets a clock
  buffer (one round here).
- It then puts buffers ahead of the ``clk_rx`` tree until its registers
  meet the top's ``clk_core`` mean (19 ``sg13g2_buf_1``).
- The repair after the tree and the ECO read shift, capture and bist as
  scenes of their own beside the functional mode, and repair setup and hold
  in all of them. The ECO also runs ``repair_design`` on the extracted wires
  with 5% margin on capacitance and slew.
- ``DONT_BUFFER_PORTS`` is gone. The partitions stand on an 18.90 um strip
  (specification, floorplan section) that holds the 128 DAC port buffers,
  and the DAC ports are ordinary pins on the die edge.

Mean clock arrival at the register clock pins after extraction, in ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - Partition registers (before / after)
     - Top ``clk_core`` (before / after)
     - ``clk_rx`` (before / after)
   * - slow
     - 2.78 / 2.56
     - 2.93 / 2.61
     - 0.83 / 2.64
   * - fast
     - 1.11 / 1.05
     - 1.15 / 1.06
     - 0.35 / 1.11

Result
------

Global routing had 1,141 gcell edges over their adjusted capacity, all with
free tracks, and none in the DAC strip. The tightest area is in the north
strip beside the calibration banks, as before. Detailed routing and the ECO
ended without violations.

.. code-block:: text

   [INFO FLW-0142] slow: partition registers 2.475 ns, top clk_core 2.461 ns, clk_rx 2.532 ns.
   [INFO FLW-0143] clk_rx: 19 buffers ahead of the tree.
   [INFO FLW-0140] shift_fast: setup 4.529 ns, hold -0.008 ns
   [INFO RSZ-0036] Found 3 capacitance violations.
   [INFO RSZ-0032] Inserted 83 hold buffers.

Flow's report on the extracted layout (ns):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - func and bist slow setup WNS / hold WNS
     - 0.022 / -0.094
     - 0.035 / 0.256
   * - func and bist fast setup WNS / hold WNS
     - 0.687 / -0.051
     - 0.708 / 0.071
   * - shift and capture hold WNS, slow / fast
     - -1.70 / -0.65
     - 0.256 / 0.071
   * - TNS, every mode and corner
     - -0.81 (hold)
     - 0
   * - ports without a buffer (sign-off)
     - 184
     - 0
   * - pins over their capacitance (sign-off)
     - 3
     - 0
   * - die (um)
     - 3,929.28 x 1,493.10
     - 3,929.28 x 1,512.00

A sign-off run of ``slack,electrical,clocks,crossings`` on this layout passed
every timing, electrical and clock item. It failed only on the pending rows
that these fixes had cleared, which are now removed, and on the scan chain
that now ends on ``u_rx_fifo.storage[87]``, not ``storage[29]``. That
crossing entry now names the FIFO's storage as a whole.

Hold repair still placed 136 delay cells at global route and about 80 in the ECO.
The two clocks share no tree, so the 5% derates act on 2.6 ns of latency on
both sides of each crossing.

Supply grid
-----------

The first whole sign-off of this layout failed IR on VSS, 1.65% against
1.1%, with the worst point in the middle of ``u_feedline0``. The lowest
TopMetal2 strap, VSS at 0 to 10 um, now lay in the DAC strip, and the south
VSS taps sat on it, so the partitions drew VSS from the north edge alone.

.. code-block:: text

   fail drop/VSS: 1.6542 % (at most 1.1), 19.8 mV at u_feedline0 (475.38, 623.7)

The TopMetal2 straps now count from the partitions' south edge, as they did
when the partitions stood on the die edge, and the taps take the outermost
full-width strap of each rail (VSS at 18.9 um, VDD at 48.9 um). The grid
then filled the DAC strip with two narrow straps and left 1,200 via stacks
under the partitions from the feeders that it had cut back there. Their
TopMetal1 landings broke the width rule (240 markers that the router could
not clear), so the grid hook removes them, and the strip's rails are fed
from the channel and edge feeders. The same run found the six supply taps
off the manufacturing grid (32 markers), which are now snapped to 0.01 um.
After these changes the top routed without violations again, with slow
setup +0.035 ns and fast hold +0.071 ns on the extracted wires.

Open
----

- The project's floorplan check first failed this outline (partitions flush
  with the south edge, strip measured from the partition height). It now
  holds the partitions to the DAC strip, and both levels pass it.
- The DAC strip's rails are fed only from the channel and edge feeders,
  about 490 um from the DAC buffers of each partition. The whole sign-off
  read 0.93% on VDD and 1.06% on VSS against 1.1%, both worst in the strip
  under ``u_feedline3``.
