Top: clock tree, routing and GDS
================================

The top ran from its placement to a routed database and a GDS with the
partition's GDS merged in (``make finish-top``), on the views of the routed
partition. The stages and settings follow the partition's: leaves of at most
eight sinks, the constraints read again on the built tree, repair at the
slow and fast corners, Metal3 eased for global routing, and an ECO on the
extracted wires. ``clk_rx`` and ``tck`` get trees of their own.

First runs
----------

- Global routing stopped before it began, on the DAC ports (``DRT-0073``,
  no access point for 128 pins). The ports lie on the die edge under the
  partitions, whose abstract blocks Metal1 to TopMetal1 over the whole block,
  and hold repair after the tree had put a delay cell on every DAC net in
  the strip, over a millimetre away. The repairs now leave the DAC nets
  alone, and before global routing each DAC port takes the shape of the
  partition pin that drives it. The nets are special, so the router leaves
  them, and port and pin join by overlap.
- The partition abstract carries no antenna areas. A diode now stands beside
  each partition input and beside each gate that a partition drives, 1,062
  in all, placed before global routing.
- With the placement's Metal3 adjustment the strip had 4,707 gcell edges
  over their adjusted capacity, with free tracks on all of them. Easing
  Metal3 to 0.35 as in the partition halved that.

.. code-block:: text

   Metal3   192708   99138   51.44%   3 / 0 / 781
   Metal5   286925  121784   42.44%   3 / 0 / 529
   Total    751392  284673   37.89%   6 / 4 / 1598
   1179 gcell edges exceed the adjusted capacity by 1459 tracks; all have free tracks.

Result
------

The second column is the top on the earlier partition outline, the third the
run on the outlines of the specification's floorplan section (die 3,929.28 x
1,493.10 um, partitions 967.20 x 1,209.60 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier outline
     - Outline for RTL freeze
   * - gcell edges over adjusted capacity
     - 2,649
     - 1,179
   * - congestion total (tracks)
     - 4,758
     - 1,598
   * - router violations
     - 0
     - 0
   * - slow setup WNS / TNS (ns)
     - -0.058 / -0.058
     - 0.022 / 0
   * - slow hold WNS (ns)
     - -0.118
     - -0.094
   * - fast setup / hold WNS (ns)
     - 0.638 / -0.099
     - 0.687 / -0.051
   * - slew misses (limit 0.30 ns)
     - 4
     - 4, worst 0.35 ns
   * - top cells without fill
     - 21,047
     - 21,247
   * - top cells and banks (um2)
     - 523,758
     - 525,390
   * - utilization of the logic region
     - 51.1%
     - 50.0%

Detailed routing took 5 s and the ECO added 118 hold buffers on the
extracted wires, where the layout first read -0.17 ns of setup and -0.09 ns
of hold.

What is left
------------

- Output hold of the DAC ports, -0.094 ns at the slow corner. The ports
  count from the mean clock arrival of the top's registers, 3.08 ns, and a
  partition drives ``dac_data`` 1.04 + 1.97 ns after the clock. The tree
  balanced the top's registers against the partitions' latest insertion
  delay (1.63 ns in the slow view), so they come 0.7 ns after the
  partitions' own registers, and the DAC nets may take no delay cell.

  .. code-block:: text

     1.039    1.039   clock network delay (propagated)
     1.966    3.005 v u_feedline3/dac_data[4] (eq_feedline)
     3.077    3.077   clock network delay (propagated)
    -0.094   slack (VIOLATED)

  The fix is a tree that puts the top's registers at the partitions' mean
  insertion delay, not their latest, or a partition that registers the DAC
  word later in its own tree.
- Four repair buffers in the strip drive a slew of up to 0.35 ns against
  the 0.30 ns limit.

Sign-off
--------

A run of the layout checks alone (``signoff run signoff/eq_top.toml --only
placement,grid,antenna,macros,electrical,slack,corners,clocks,routing,...``)
passed placement, grid, antenna, routing, macros and corners, and failed
these, which now stand on the pending list:

.. code-block:: text

   fail hold/shift/slow_1p08V_125C: -1.6633 ns, u_rx_fifo.overflow_gray[0]$_DFFE_PP0P_/Q
        to u_rx_fifo.u_overflow_sync.g_bit[0].u_sync.meta$_DFF_PP0_/D; 21 of 6653 endpoints miss
   fail output_hold/shift/slow_1p08V_125C: -0.90292 ns, u_rx_fifo.storage[29]$_DFFE_PP0P_/Q to scan_out[3]
   fail capacitance/func/slow_1p08V_125C: 3 pins over; worst rebuffer1703/X 341.2 fF (at most 300)
   fail port_buffers: 184 ports meet logic with no buffer or pad between

The hold misses come in shift and capture only, where ``clk_rx`` and
``clk_core`` are timed together. The flow repairs the functional mode, in
which these paths are crossings without a hold check, and the ``clk_rx``
tree (0.8 ns) was never balanced against the top's ``clk_core`` registers
(up to 3.1 ns). The DAC output hold that the flow's own report shows does
not fail at sign-off, which takes the mean arrival at each corner. The
crossings check also named the scan paths between the two clocks, now
listed as closed while ``scan_en`` is low, and the core reset's new request
register, which has no entry yet. The whole sign-off run of the top was not
made.

The clock of ``clk_core`` spans 0.99 to 2.76 ns at the slow corner before
extraction, ``clk_rx`` 0.79 to 0.81 ns and ``tck`` 1.50 to 1.52 ns.

Not checked here: equivalence of the routed netlist, the stricter antenna
deck on the merged GDS, and flat timing through the partitions.
