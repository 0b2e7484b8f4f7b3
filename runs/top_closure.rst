Top: closure of flat timing, clock skew, current density, IR drop and the tool rows
===================================================================================

The whole sign-off at commit 65fd924 left the partition signed off and the
top open on three ``tool:`` rows, with four of the project's own checks
failing. This record follows the runs that decided each item, from that
layout to the layout of commit 298283f (r17). Runs named ``rN`` rebuilt the
top (``make layout``, with ``NUM_CORES=8`` up to r16 and the default 4 in
r17) and were judged with ``signoff run
signoff/eq_top.toml --only timing,electrical`` in an output folder of their
own, and with the own checks pointed at that run's parasitics.

Flat timing
-----------

The failing flat path at the slow corner ran from
``u_feedline0/u_config.cfg_rdata[18]`` to ``u_response_fifo.entries[18]``.
The same path at the top, timed by the partition's slow view, read +0.045 ns.

.. code-block:: text

   flat:  u_feedline0/output978/X (sg13g2_buf_1)     5.4953
          rebuffer1706/X (sg13g2_buf_1)     1.3632    6.8584
   view:  u_feedline0/cfg_rdata[18] (eq_feedline)     5.4726
          rebuffer1706/X (sg13g2_buf_1)     1.3389    6.8115

The view's clock-to-output arc, through a ``sg13g2_buf_1`` port buffer that
drives 157 fF of top wire, reads 23 ps early, and the slew it hands on makes
the next top buffer another 24 ps early, 46 ps in all. The clock insertion
in the view (the partition's mean, 2.56 ns at the slow corner) and the
derates agree with the flat run, and the views were already written one
corner a session from constraints without a driving cell. The optimism is
the table model of a weak driver on a long resistive net.

The top's repair after the tree and its ECO on the extracted wires now keep
0.1 ns of setup margin (was 0.05 and 0.02), which covers the measured 46 ps.
The first layout with that margin (r6) missed sign-off setup by 0.013 ns on a
top path, ``u_config_decoder.source[1]`` to ``u_response_fifo.entries[18]``,
where a ``sg13g2_nand2_2`` drove 313 fF at 1.53 ns of slew. The repair after
the tree now first buffers every net that slews over 1 ns, and the ECO does
the same, since these nets grew most from the estimates to the extracted
wires.

The margin also let the repair rebuild logic onto the net of the input
``up_tuser[0]`` ahead of its buffer, which failed the command's port buffer
check. The repair after the tree now holds the input nets untouched and then
gives any input that still reaches logic a buffer beside its pin (r10), and
the ECO rebuilds no cones. A hold buffer on a calibration SRAM's BIST enable
later slewed 0.93 ns against the pin's 0.60 ns (r12), so the ECO repairs
slew and capacitance once more after hold.

.. list-table::
   :header-rows: 1

   * - Slow corner, func and bist
     - Top with views
     - Flat
   * - commit 65fd924
     - +0.003 ns
     - -0.001 ns
   * - r10
     - pass (sign-off slack)
     - +0.054 ns
   * - r13 (partition SRAM chains, bank fence)
     - pass
     - +0.022 ns

Flat hold at the slow and fast corners was +0.249 and +0.069 ns before, and
+0.264 and +0.078 ns in r10. Shift and capture read +0.764 ns flat against
+1.753 ns at the top before the change. The difference is not a disagreement
between the two: flat timing also sees the partitions' inner paths (their
reset tree under the top's maximum delay), which the views leave out. The
figures of the final layout are in the sign-off record below.

Clock skew
----------

At commit 65fd924 the worst connected pair at the slow corner was
``u_cal_access.sram_din[6]`` (2.867 ns) into ``u_cal_bank0.u_sram/A_CLK``
(1.851 ns). The tree builder gives macros a branch of their own, and that
branch reached the calibration banks up to a nanosecond ahead of the
registers. The same bank's read path then had only +0.024 ns, because its
read registers stood up to a millimetre from the pins.

The tree hook now puts a chain of ``sg13g2_buf_2`` in front of each bank's
clock pins until they meet the mean arrival of the bank's read registers
(8 and 3 buffers in r14). The read paths kept their setup in every run but
r11. We also tried fencing each bank's read registers into a band under its
pins (r1 to r3, r12, r13). That shortened the read path but moved the bank
buses onto the registers' outputs and raised the global-route overflow two
to three times, so the fence was dropped.

After the banks, the worst pairs were the partitions' SRAMs, clocked 0.85 ns
ahead of their write registers by the same macro branch. A partition run
with the same chains in its tree hook (s1) passed the partition's timing
(setup +0.060 ns, hold +0.100 ns), but the top rebuilt on its views missed
setup by 0.171 ns on a bank read path (r11), and with the bank fence passed
timing (r13) with 5,760 tracks of overflow. In r13 the worst pair then was a
tone's clock gate: ``u_tone.keep_count[2]`` (2.891 ns) into the gate's own
clock pin ``u_tone.u_gate.u_gate/CLK`` (2.022 ns), which sits inside the tree
ahead of its registers. The partition change was not kept, since it did not
reduce the figure and cost the top its congestion.

.. list-table::
   :header-rows: 1

   * - clk_core skew, slow / typical / fast
     - Worst pair
   * - 0.989 / 0.621 / 0.420 ns (65fd924)
     - top write register into a calibration SRAM
   * - 0.711 / 0.432 / 0.280 ns (r10)
     - partition write register into its coefficient SRAM
   * - 0.696 / 0.423 / 0.274 ns (r13)
     - a tone's enable register into its clock gate
   * - 0.711 / 0.432 / 0.280 ns (r17, release layout)
     - partition write register into its coefficient SRAM
   * - 0.531 / 0.315 / 0.248 ns (s2)
     - top register into a partition's input register

A third attempt (s2, on a branch from 298283f that was not kept in the
repository; the change is described here in full) attacked both
partition causes at once. Ahead of the tree, each of the partition's four
clock gates (128 to 234 registers, with 24 to 94 tree buffers below each)
was split into copies that drive one leaf of at most eight registers, 108
copies in all, so that the copies sit at the leaf level of the main tree.
After the tree, a buffer chain in front of each SRAM port's clock pins (5 to
7 ``sg13g2_buf_2``) brought it to the registers' mean arrival. The
partition passed its own timing (setup +0.052 ns, hold +0.100 ns, equivalence
passed), and the partition's pairs left the worst list. The skew fell to
0.531 / 0.315 / 0.248 ns, which passes at the typical and fast corners. The
worst pair at the slow corner is now a top register into a partition's input
register, ``u_top_registers.cal_amplitude[14]`` into
``u_feedline3/cal_amp_q[14]``: the gated registers now arrive about 0.25 ns
after the others, which widens the partition's spread that the top balances
against. The top rebuilt on those views missed setup by 0.152 ns (``scan_in[22]``
to a receive FIFO register), left one input port without its buffer, and
started detailed routing with 7,514 tracks of overflow on 5,154 edges, so the
change was not kept.

The check's budget of 5% of the period (0.357 ns) stays, and the skew stays
over it at the slow and typical corners. The budget is derived in the
specification (section "Power and clock").

Clock skew, bounded trees
-------------------------

The flat timing check names only the worst pair, so ``make report-skew-pairs``
(``scripts/skew_pairs.py``) now lists every connected pair of ``clk_core``
with its skew as the timer counts it (the source's late arrival less the
target's early arrival, less the credit of the tree's common part), by
class, and fails unless its worst pair reproduces the timer's figure. Runs
g1 to g10 were read with it at the slow corner on the flow's own extraction;
g7 to g10 also on the sign-off command's (``--only parasitics,slack`` in an
output folder of their own), and g9 and g10 with the flat timing check on
those parasitics. Each ``g`` run rebuilt the layouts with
``make layout``.

On the layout of r17 the report put every pair over 0.3 ns into two classes,
both inside the partition: its SRAMs (clock pins at 2.02 to 2.17 ns) against
their write and read registers (2.66 to 2.74 ns), and its four clock gates
(clock pins at 1.94 to 2.14 ns) against their enable registers (2.6 to
2.65 ns). The top's registers (2.68 to 2.82 ns) and the partitions' own
(2.56 to 2.77 ns) lay within 0.26 ns of each other. The partition's tree report
gave the cause of both: the builder had no bound on skew, and spent it on
timing (insertion 1.02 to 1.65 ns, 630 ps of skew in the tree step's own
estimate).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst pair (flow's extraction)
     - Top setup, slow (flow)
   * - A to E
     - partition alone: a skew bound of 0.2 or 0.15 ns, gate copies of 8 or 4
       registers, leaf slew 0.13 or 0.15 ns, with and without the buffer
       distance of 160 um
     - partition pairs 0.490 (A) to 0.349 ns (E: no distance, copies of 4,
       0.13 ns); insertion 0.82 to 1.07 ns in E against 1.79 to 1.94 ns in A
     -
   * - g3
     - E with one buffer ahead of each gate copy; top bounded at 0.15 ns
       without the distance
     - 0.406 ns, top register into a partition's input register (partition
       pairs 0.248 ns)
     - -0.118 ns (bank 0 compare path)
   * - g4
     - partitions aimed 0.09 ns after the top's mean; a buffer ahead of the
       banks' compare registers
     - 0.381 ns, compare register into the collar's failure capture
     - +0.068 ns
   * - g5, g6
     - no compare buffers; bank clocks aimed 0.1 ns ahead of their earliest
       read register, moved up the tree where it reaches them late (g6)
     - 
     - -0.029 and -0.008 ns (bank 1 compare path)
   * - g7
     - bank aim 0.15 ns ahead
     - 0.343 ns (sign-off extraction: 0.411 ns, partition 0 read data into
       the response FIFO)
     - +0.079 ns
   * - g8
     - each partition pin balanced on its own
     - 0.365 ns with the sign-off extraction, a BIST address register into
       bank 1's clock pin
     - +0.086 ns (sign-off command: +0.004 ns, bank 1 compare path; flat
       timing -0.006 ns)
   * - g9
     - bank aim 0.25 ns ahead, the pins moved up the tree until they reach
       it, the leaf buffers they leave empty removed
     - 0.467 ns with the sign-off extraction (bank 1's write registers)
     - +0.085 ns (sign-off command +0.019 ns; flat timing -0.005 ns, a
       partition's output to a scan-out port)
   * - g10
     - partitions balanced at the top's mean, not 0.09 ns after it
     - 0.451 ns with the sign-off extraction (bank 1's write registers;
       into partition 2's input registers 0.444 ns)
     - +0.079 ns (sign-off command +0.130 ns; flat timing +0.042 ns, every
       mode and corner passed)

In g8 the flat check also failed on two leaf buffers that had no load: the
tree had hung the bank's two clock pins on different leaves, and moving the
BIST clock pin onto the other's leaf left its own leaf buffer empty. The
hook now removes a leaf buffer that it leaves without loads.

What was kept (commits da01aa6, 0eb1d26, ba44415 and f21ca32; g10 is the
layout of the whole sign-off of commit 63ccecf, record "Whole sign-off of
commit 63ccecf"):

- Partition: a skew bound of 0.2 ns takes the SRAMs into the balanced tree; the
  builder's own buffer distance and a leaf slew of 0.13 ns at the slow
  corner cut the insertion delay from about 1.6 to 1.0 ns, which halves what
  the 5% derates add between the two levels; each clock gate is copied ahead
  of the tree once for every four of its registers (220 copies), and one
  ``sg13g2_buf_1`` ahead of each copy shares the gate's own delay between the
  enable check and the gated registers. The partition's own pairs then read
  at most 0.25 ns, and its timing passed the sign-off command (setup
  +0.043 ns, hold +0.069 ns at the fast corner, in a whole partition run
  without ``--record``, whose only failing check was the record of the
  release 1.1 figures).
- Top: a skew bound of 0.15 ns without the buffer distance; each partition pin
  gets its own delay buffers until the partition's registers stand at the
  top's mean, since the tree reaches the four pins up to 0.15 ns apart; each
  bank's clock pins are aimed 0.25 ns ahead of the earliest register its read
  data reaches, moved up the tree where the tree reaches them late.

What is left is one conflict at the calibration banks and the spread of the
partitions' input registers. The collar's compare path starts with the
SRAM's 5.47 ns access at the slow corner, runs a long wire (about 0.45 pF on
one read data bit, 0.73 ns into its first gate) and ends through a 64-bit AND
at the compare registers, so it passes only with the bank's clock well ahead
of them; the registers that write the bank stand level with the compare
registers and see that lead as skew. In g8 a lead that left the compare path
+0.004 ns at sign-off (and -0.006 ns flat) gave 0.365 ns on the write side;
g10 keeps the compare path at +0.130 ns sign-off and +0.042 ns flat, with
0.451 ns on the write side. With the partitions balanced at the top's mean,
the pairs from the top's stream and configuration registers into
partition 2's earliest input registers read 0.444 ns; aimed 0.09 ns later,
they read 0.32 ns but cost the flat check. The fixes are a register stage
in the collar's compare path (an RTL change) or its logic placed at the
bank's pins, and a tighter spread of the partition's input registers; the
skew stays open.

The whole sign-off of commit 63ccecf (layout g10) confirmed the figures:
0.451 / 0.278 / 0.213 ns at the slow, typical and fast corners, flat timing
passed in every mode and corner (func and bist +0.042 ns at the slow
corner), and both levels were SIGNOFF PASS. It also found the top's VSS
Metal1 at 72.4% of the DC limit at 1.25 times the workload, against 70%
(57.9% at 1.0), at (2,971.13, 1,247.93) um: the strip's rail 23 um east of
the feeder of the channel between partitions 2 and 3, under receive FIFO
storage registers and repair buffers that this placement packed there.
Release 1.1 read 50.2% on the same grid. That item is open too.

Current density
---------------

The three failing rows at commit 65fd924 were two kinds of fault.

- VDD Metal4 at 109.9% and VSS Metal4 at 91.4% of the DC limit lay on the
  calibration banks' own supply pins (2.81 um wide ``VDD!`` and ``VSS!``
  stripes on Metal4), which the check took at the layer's least width
  because they are no wire of the DEF. The check now reads the macros'
  supply pins from their LEFs. On the same currents these rows read 7.8%
  and 6.5%, and 9.8% and 8.1% at 1.25 times the workload. A bad case with a
  mirrored macro pin keeps the new reading honest.
- VSS Metal1 at 70.7% (88.4% at 1.25 times) was real: the strip's Metal1
  rails carry each row's current to the nearest TopMetal1 feeder, 61.7 um
  apart, and the hot spot at (3,003.95, 1,255.40) sits beside a feeder under
  dense receive FIFO storage and ``clk_rx`` leaf drivers. The feeder pitch is
  now half (30.9 um), so the rails carry about half the current. The feeders
  were first made half as wide (2.5 um) as well, to cover the same 8% of the
  strip. On that grid the whole sign-off of commit f4e4034 (layout r15)
  found the top's VSS drop at 1.24% against 1.1%, at a hold buffer in the
  DAC strip under ``u_feedline3``:

  .. code-block:: text

     FAIL  ir           1 of 2 items passed, 452 s
             fail drop/VSS: 1.2403 % (at most 1.1), 14.9 mV at hold7726 (3448.04, 7.352)

  The DAC strip's rails reach only the channel and edge feeders, through
  their via stacks, and a 2.5 um feeder has half the cuts. With 5 um feeders
  at the half pitch (r16, commit 98895fe) a short ``--only gatesim,power,ir``
  run read 0.77%, but it counted the partitions without their own power.
  The whole run of that layout read 1.23% (release sign-off record), so the
  drop stays open.

The check now holds every layer and via array of both levels to 70% at 1.25
times the workload, the IR target's design case, and prints the figures at
1.0 times too.

The release sign-off of commit 98895fe then failed the top on VSS Metal1 at
94.4% (0.944 mA/um) at (1,939.73, 1,239.55). The segment there is not a rail:

.. code-block:: text

   Metal1,1939.7350,1239.5450,Metal1,1939.8700,1239.8400,1.208e-04

It is the solver's join from a point on the VSS pin of a ``clk_core`` root
buffer (``sg13g2_buf_16``, 0.121 mA at the workload) to the rail node, and
the check took it at Metal1's least width (0.16 um), as it takes any
segment on no wire of the DEF. The rail next to it carries the same current
over 0.44 um. The check now also reads the standard cells' supply pins, and
takes a join of at most 2 um whose two ends lie on supply shapes of the net
(a cell pin or a wire) at the narrower of those shapes. On the same currents
the row reads 58.1% (the buffer's 0.26 um pin finger), and the partition's
worst rows fall from 24.0% to 17.3%. A bad case with a 0.5 mA join from a
``sg13g2_buf_16`` pin finger reads 192.3% and fails. The figures of the final
layout are in the sign-off record.

Static IR drop of the DAC strip
-------------------------------

The VSS drop of the release layout (1.23%) was read along the DAC strip, in
steps of 100 um, from the solver's voltage file:

.. list-table::
   :header-rows: 1

   * - x (um)
     - DAC strip, worst
   * - 0 to 400
     - 13.3 mV
   * - 900 to 1,000 (channel)
     - 7.1 to 7.3 mV
   * - 1,900 to 2,000 (channel)
     - 3.7 to 4.4 mV
   * - 3,400 to 3,929
     - 14.8 mV

The strip's cells draw only 0.07 to 0.09 mA per partition, but they sit at
each partition's middle, 490 um from the nearest channel feeder, and reach
it over two VSS Metal1 rails. The flat readings at the die's ends are rail
that carries no current beyond the last cells, so the earlier reading (the
TopMetal2 straps towards the die's ends) was wrong. The top grid now gives
the strip its own pair of 4 um TopMetal2 straps (VSS at 1.5 to 5.5 um, VDD
at 8.5 to 12.5 um), fed by the channel and edge feeders, and keeps the
feeders under the partitions as TopMetal1 stubs that end 2 um short of the
partitions, with their via stacks to every rail (r17, commit 298283f). The
pair stays out of TM2.bR, and the TopMetal2 check passes.

An ``--only gatesim,power,ir`` run counts the partitions by Liberty alone
(its note says so, and it read 0.11%), so the solver's two scripts of that
run were run again with each partition at the 35.48 mW of its own sign-off:

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD
     - VSS
     - Current density, 1.25 times (worst Metal1)
   * - r16 (release sign-off of 98895fe)
     - 1.09%
     - 1.23%
     - VSS 94.4% (58.1% with the joins read as above)
   * - r17 (298283f)
     - 0.75%
     - 0.69%
     - VSS 50.2%, VDD 40.6%

Timing of r17 by the command (``--only timing,electrical,crossings``):
setup +0.088 ns, hold +0.089 ns, every item passed. Flat timing passed in
every mode and corner (func and bist at the slow corner +0.085 ns).

Tool rows
---------

``signoff help logic`` offers ``hold`` on instance pins under
``[[inserted]]``. Listing the partitions' scan inputs under ``ports`` fails:

.. code-block:: text

   error run: [[inserted]] ports: u_feedline*/scan_in* matches no port of the final netlist

Holding them low instead, ``hold = { scan_en = 0, "u_feedline*/scan_in*" = 0 }``,
passed both checks on the layout of commit 65fd924:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 9 s
   PASS  rtl          7 of 7 items passed, 94 s
           note: not a full proof: 68 of 10028 compare points rest on 20000 random cycles (u_cal_correlator.term_i_early[0], ...)

The hold is sound because a partition never reads its scan inputs with
``scan_en`` low, which its own equivalence check proves with the same hold.
The 68 points that rest on random cycles are the correlator's products,
which synthesis rebuilds as multipliers, so the proof cannot match them bit
by bit. They are no longer undecided, so all three rows left the pending
list.

Congestion
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow at global route (edges / tracks)
     - Slow setup at global route
   * - 65fd924
     - none
     - 1,038 / 1,247
     - 
   * - r1
     - bank fence (read and compare registers, 40 um), half-pitch feeders,
       bank clock chains, 0.1 ns margin
     - 2,646 / 3,778
     - +0.086 ns
   * - r2
     - r1 on the old grid
     - 2,463 / 3,533
     - -0.031 ns
   * - r3
     - fence of the read registers only, 60 um
     - 2,593 / 3,357
     - +0.104 ns
   * - r4
     - no fence
     - 1,313 / 1,620
     - +0.110 ns
   * - r10, r14
     - r4 with the repairs above
     - 1,477 / 1,906
     - +0.094 ns
   * - r11
     - partition with SRAM chains
     - 2,778 / 4,109
     - 
   * - r12, r13
     - r11 with the read fence
     - 3,807 / 5,760
     - 
   * - r15
     - r14 with the scan runs ended off synchronizers
     - 1,386 / 1,721
     - 
   * - r16
     - r15 with 5 um feeders at the half pitch
     - 2,962 / 3,899
     - 
   * - r17
     - r16 with the DAC strip's own straps
     - 1,870 / 2,216
     - -0.212 ns

The congestion map of the final layout (r16) is ``runs/eq_top_congestion.png``
(``make congestion-map``). In r14 every gcell over its adjusted capacity lay
in the strip under the two calibration banks, in two clusters: at the west
edge of bank 0 (x about 2,050 to 2,150 um) and at the join of the two banks
(x about 2,830 to 3,050 um). In r16 the overflow fills the strip under the
whole of bank 0 and the west part of bank 1, in columns at the feeder pitch,
and is worst at bank 0's west edge. The report names the nets there: repair
buffers of long nets, the stream's envelope buses to partitions 2 and 3, the
banks' read data to the configuration decoder, the receive FIFO's storage
and the banks' shared write data. Below the banks the strip keeps 151 um of height for every
horizontal route to the east half, and each bank's 320 data pins spread
over their whole 784 um width. Half-pitch feeders of half width did not change the overflow (r1 against
r2). At full width (r16) the overflow doubled against r15, from the via
stacks' larger pads and a new placement together, which one run cannot
separate. All overflow is against the adjusted
capacity and every edge has free tracks. Detailed routing closed every run
with no violation, but it still starts with overflow, which stays open.

In r17 (``runs/eq_top_congestion.png``) the overflow stands in two columns
that reach from the banks down to the partitions' north edge, at x about
2,050 to 2,180 um (the west edge of bank 0) and 2,900 to 3,080 um (the join
of the two banks). The router's report puts it mostly on the horizontal
layers (Metal3 924 and Metal5 699 edges, Metal2 500), at most 3 tracks over
on an edge, and its tightest area at 113% of what detailed routing can fill,
with 0.8% of the die above 100%.

The north pins of partitions 2 and 3 are grouped near the same places (78
Metal2 pins within 150 um from x = 100 um of each partition), so a run with
the partition's pins placed at least 2.4 um apart was made (p1, on a branch
from ec86471 that was not kept in the repository). The pins then spread over each group's
share of the edge, but the top's global route still read 2,160 tracks on
1,816 edges, in the same two columns (tightest area 110%). The pin groups
are therefore not the cause. What both columns share is their place: the
strip loses the banks' 119 um of height there, so every horizontal route to
the east half enters a strip 165 um tall at bank 0's west edge, and the
banks' own buses turn down at their ends. That reading is not yet proven
by a run, and the overflow stays open.

Two more readings came with the clock tree runs. A run of r17 with the top's
placement density lowered from 0.62 to 0.52 (d1, on the same commit) read
2,356 tracks of overflow (tightest area 108% at 2,995 um, 1,354 um), against
2,216, so local cell density is not the cause. The calibration SRAM's LEF
puts its 346 signal pins on Metal2 along the whole 784 um of its bottom
edge, about nine in every 20 um, so the pins are not crowded either. The
layouts with the bounded trees (g1 to g10) read 5,769 to 6,813 tracks, in
the same place (tightest area 128 to 138% at x about 2,090 to 2,190 um, bank
0's west edge). Their tops were synthesized and placed anew on the new
partition views, so the rise comes with a new placement as a whole, as r16's
did; detailed routing still ended with no violation in every one. The
overflow stays open.

Banks over their logic, the vias' resistance and the channel feeders
--------------------------------------------------------------------

Runs s1 to s6 rebuilt the layouts with ``make layout`` in the working
checkout, on the commits named below, and were read with the sign-off
command's own extraction (``--only parasitics,slack,clocks``, and
``power,ir`` once the partition had a whole run of its own, each in an
output folder of its own), the skew report, the flat timing check and the
current density check. s6 is the layout of commit 2815f77, which the whole
sign-off of that commit rebuilt byte for byte.

Readings on the layout of commit 63ccecf (g10), made before s1:

- Bank 1's BIST collar and the read registers of both banks lay 1.1 mm
  west of bank 1's data pins (collar cells at x = 1,623 to 2,457 um, bank 1
  at 2,885 to 3,669 um): the placer centres the calibration logic on the
  partitions' ports, and the banks stood at the east end beside the
  keep-out. Bank 1's compare path ran from ``A_DOUT[54]`` at x = 3,557 um
  through four inverters (0.58 ns) to its first AND gate at x = 2,435 um.
  That wire is why the bank's clock needed its 0.25 ns lead.
- The flow's extraction read the clock routes to the four partition pins
  0.07 ns closer together than sign-off's (partition 2 0.071 ns before
  partition 0, against 0.13 to 0.15 ns). Setting the cut layers to the
  technology LEF's resistance (Via1 to Via4 20 ohms, where the platform's
  RC settings give 2) reproduced sign-off's spread (0.146 ns). The same
  setting was missing from the SPEF of the partition's views, whose mean
  insertion delay rose from 0.901 to 0.959 ns with it.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst clk_core pair, slow
     - Timing (sign-off command and flat check)
   * - s1
     - banks about the die's middle, no bank lead; vias at the LEF's
       resistance in global routing and the ECO; partition pins balanced
       again in the ECO on extracted wires
     - 0.345 ns, partition 1's response registers into the top's response
       FIFO; the partitions' medians 0.04 to 0.10 ns after the top's
     - partition +0.055 / hold +0.085 ns; top +0.104 / +0.066 ns; bank
       compare paths +0.105 and +0.152 ns and read registers +0.10 ns with
       no lead (flow extraction)
   * - s2
     - the final SPEF of each level from the LEF's via resistance (the
       partition's views take it)
     - 0.313 ns, an MBIST register into partition 3
     - top +0.151 / +0.089 ns; flat 12 of 12, func +0.053 ns, hold
       +0.062 ns
   * - s5
     - ECO buffers for inputs that meet logic; channel feeders untapped
       below the strip's lowest straps
     - 0.357 ns, the top's calibration registers into the partitions'
       earliest registers (partitions 0.04 to 0.06 ns early)
     - top +0.122 / +0.087 ns
   * - s6
     - partition pins buffered until the chain covers the gap
     - 0.305 ns, partition 1's response registers into the response FIFO
     - top +0.032 / +0.086 ns; flat 12 of 12, func +0.036 ns, hold
       +0.029 ns

The top's global route read 2,131 (s1) to 2,184 (s6) tracks of overflow
against 6,504 in g10, with the tightest area at 115% between the two banks
(x = 1,944 to 1,973 um) and 0.5% of the die above 100%; detailed routing
ended with no violation in each run.

Current density. With the partition's power in the top's run (the top
counts it only from a whole partition run on the same layout), s2 read VSS
Metal1 at 80.5% of the DC limit at 1.25 times the workload (64.4% at 1.0),
at (2,955.91, 1,247.40) um, beside the channel between partitions 2 and 3.
The solver's currents show the cause: the strip's rails in the rows between
the partitions' top edge and the strip's lowest TopMetal2 strap of their
net carry a constant 0.09 to 0.17 mA over some 50 um on both sides of each
channel, which is current passing through them, not collected from cells
(collected rail currents far from the channels stay under 0.1 mA). The
channel feeders are the only TopMetal1 that joins the strip's straps to the
partitions', so they carry the partitions' share of the north taps'
current, and the drop along them below the strip's lowest strap drove the
rails that they and the strip's feeders both tap. The grid hook now removes
the channel feeders' taps in that band (144 via and patch shapes); the
first version also removed the taps of the rail pieces over the channels
below the strip's own feeders, and the flow's final report stopped on them
as cut off from VSS (s4), so those keep their taps. On s6 the top's worst
wires read VDD Metal1 33.6% and VSS Metal1 28.4% at 1.25 times the workload
(26.8% and 22.8% at 1.0), and the drop 0.769% (9.2 mV).

Two more findings came with these runs. The partition's whole run on s2
failed its electrical check on three inputs (``cfg_wdata[0]``, ``[13]``,
``[29]``) whose buffers the repair after global routing had removed, once
it saw the vias' resistance; the ECO now buffers every input whose net
reaches anything but a buffer or an antenna diode (a first version that also
counted the diodes buffered 162 partition inputs, s3, and was not kept). And
stopping the partition pins' buffer chain within half a stage of the gap
(s5) left the partitions early and the skew at 0.357 ns; the chain now
covers the gap (s6), since the partition's registers spread 0.24 ns below
their median and 0.17 ns above it.

Global-route overflow and the strip's read data
------------------------------------------------

The layout of release 1.2 (s6) started detailed routing with 2,156 tracks
over the global router's adjusted capacity (2,184 in its first congestion
report), nearly all of it in the strip between the partitions' top edge
(y = 1,228 um) and the die's north edge, and its worst setup path took the
read data of partition 3 across the strip on ``buf_1`` and ``buf_2``
repeaters. Runs t1 to t8 rebuilt the top from its floorplan (``make
finish-top`` in a working checkout, six threads) and were judged at global
route, then at the end with ``signoff run signoff/eq_top.toml --only
parasitics,slack,clocks,electrical,routing,antenna,structure`` in an output
folder of their own, the flat timing check, the skew report and the layout
checks. ``make congestion-nets`` and ``make partition-nets`` print the
readings below.

Readings on s6:

- Of the 2,184 tracks, 1,585 were horizontal (Metal3 901, Metal5 684) and
  599 vertical (Metal2 491, Metal4 108). 771 of the 1,104 horizontal gcells
  over capacity had a capacity of 21 tracks, against 25 in the strip's
  gcells away from its supply feeders.
- The strip's TopMetal1 feeders reach every Metal1 rail of their net in a
  via stack the feeder's full 5 um wide (12 cuts a via). There are 8,577 of
  them, and 363 of the strip's 545 gcell columns touch a feeder. Those
  columns held 83% of the horizontal overflow and 96% of the vertical.
- The vertical overflow also sat in the 10 um gap between the banks, where
  routes that crossed over the banks on Metal5 came down (the tightest
  area, 115%).
- Horizontal guides across vertical cuts of the strip stayed between 160
  and 350 per layer against 675 tracks, also under the banks, and the nets
  through the gcells over capacity were mostly the strip's own: the stream
  input's internal nets (13.5% of the net-gcells), the bank data of the
  calibration access, and the read data of partitions 2 and 3 into the
  response FIFO.
- The strip's cells fill 35% of its free area, but the placer had packed
  the central units to 50 to 70% under the banks.

The reading that the banks' 119 um leave the strip too few horizontal tracks
was tried with one global route that changes only that (``make
grt-experiment``): the same placement routed with a run-time copy of the
bank abstract that has no Metal3 obstruction gave 2,017 tracks over, against
2,140 for the same run with the abstract as built. Over 40,000 more tracks
of Metal3 took away 6% of the overflow, so the reading does not hold. The
via stacks were tried alone too: t2 differs from t1 only in stacks of four
cuts, and the overflow fell from 1,999 to 623 tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route, tracks over (first report / into detailed routing)
     - Result
   * - t1
     - banks 30 um apart, placement density 0.45, no unbuffered wire over
       500 um after the tree
     - 1,999 into detailed routing
     - read data +0.243 ns, but its stages still reach 2.3 mm on one
       ``inv_4``: the timing repair merges the repeaters again
   * - t2
     - t1 with four-cut stacks from the strip's rails to its feeders
     - 716 / 623
     - Metal2 resource from 61,417 to 78,427 tracks, vertical overflow
       from 599 to 38 tracks
   * - t3
     - t2, and no buffer removal in the timing repair
     - 3,270 into detailed routing
     - setup -0.002 ns in the flow's report; chains of ``buf_1`` on the
       reset tree and the read data; not kept
   * - t4
     - t2 with a slew target of 0.5 ns in the repair after the tree, in
       place of the wire length
     - 688 / 668
     - worst ``clk_core`` pair 0.354 ns: partition 2 0.09 ns late
   * - t5
     - t4 with the 0.5 ns target in the repair after global routing too
     - 1,765 into detailed routing
     - not kept
   * - t6
     - t4, and the ECO adds no partition clock stage for a shortfall under
       0.01 ns
     - as t4
     - flat check failed on four buffers that the repair hung on the
       unread ``env_ready`` outputs and that drive nothing
   * - t7
     - t6, unread partition outputs kept bare in the repair
     - 676 / 702
     - top +0.120 / +0.074 ns, flat 12 of 12, worst pair 0.327 ns
   * - t8
     - t7 with the ECO's slew target at 0.7 ns
     - as t7
     - see below

A run that gave the strip under the banks a placement blockage of 40%
density in place of the lower global density put the placement 4.2 ns short
at the tree step and 239,384 tracks over at the first global route, and was
stopped there.

What remains of the overflow after t7 is horizontal (Metal3 and Metal5) in
gcells beside a feeder, where each four-cut stack still takes about two
tracks a layer, under the stream input and the response FIFO (the tightest
area, 105%, at x = 2,074 to 2,102 um beside bank 1, 0.1% of the die above
100%). Every edge over the adjusted capacity still has free tracks.
Detailed routing on t7 took 5 s against 14 s on s6, and its violations by
iteration were 1,209, 111, 76, 38, 34, 12 and 0 (s6: 1,653, 241, 160, 39,
28, 12, 5, 3 and 0).

The read data and the broadcasts between the partitions' pins and the strip
form one class: 1,144 chains from the partitions' outputs to the strip's
logic and from its registers to the partitions' inputs, up to 3.5 mm each
with their fan-out, about a third of their wire on Metal3, an eighth on
Metal4 and half on Metal5. ``make partition-nets`` sums them up by bus on the final layout at
the slow corner (flow extraction). On s6 the worst were the read data, whose
stages reached 2.1 mm on ``buf_1`` and ``buf_2`` at up to 1.24 ns of slew,
and the calibration FTW broadcast. Each partition's ``cfg_rdata`` pin
itself switches in 1.42 ns with no load, which is the partition's own wire
to its pin and not the top's; the report lists that slew apart.

.. list-table::
   :header-rows: 1

   * - Bus
     - s6 worst slack (ns)
     - s6 worst slew (ns)
     - t8 worst slack (ns)
     - t8 worst slew (ns)
   * - ``cfg_rdata`` (out)
     - +0.058
     - 1.237
     - +0.303
     - 0.892
   * - ``cal_ftw`` (in)
     - +0.065
     - 1.065
     - +0.124
     - 0.699
   * - ``cal_amp`` (in)
     - +0.501
     - 0.954
     - +1.497
     - 0.658
   * - ``env_data`` (in)
     - +3.112
     - 0.933
     - +2.344
     - 0.716

On t8 the read data use 93 ``buf_4`` among 285 repeaters (21 of 203 on s6)
and the longest stage is 1.6 mm. The repair after global routing still
rebuilds some stages to 1.3 to 1.6 mm on ``buf_4`` or ``inv_4``, which its
estimates prefer, and four read-data stages stay between 0.72 and 0.89 ns.
With the sign-off command's extraction the top's setup slack went from
+0.032 ns (s6) to +0.112 ns (t8), and its worst path is now bank 1's read
into its BIST collar; hold went from +0.086 to +0.074 ns. On t8 the flat
check passed 12 of 12 (func +0.051 / +0.489 / +0.697 ns, hold +0.261 /
+0.150 / +0.079 ns), the worst ``clk_core`` pair read 0.323 ns (s6 0.305
ns), the layout checks passed 59 of 59, and power, IR drop, DRC and LVS
were left to the whole run of the release.
