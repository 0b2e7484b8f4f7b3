Release 1.5: layout and sign-off
================================

Release 1.5 is laid out afresh from the sources, which hold release 1.4's
DAC format register and four repairs of the RTL (release notes, "Release
1.5"). The repairs add registers at the top (the calibration engine's copy
of its settings and the TAP's copy of the MBIST status) and change the
partition's store request logic, so the layout is a new run of the flow at
both levels rather than a third ECO. Both levels take about 5 minutes from
the RTL to their final GDS.

TopMetal2 spacing on releases 1.3 and 1.4
-----------------------------------------

The check now measures every TopMetal2 line against the parts wider than
5 um, edge to edge along their common run, and fails a gap under 5 um over
more than 50 um (commit 624881b). Before, it measured only the wide parts
against each other, so a narrow line beside a wide strap passed. Its new bad
case, a 4 um line 2 um from a 10 um strap over 400 um, fails with ``1 gaps
under 5 um``, and the old wide-to-wide case still fails.

Releases 1.3 and 1.4 were rebuilt at commit fefdc1e (``make layout
eco-layout`` in a clean checkout, 11 min 46 s), and the new check ran on the
top's final DEF and merged GDS of each. The DEFs were the signed-off ones
byte for byte (release 1.3 cad9f349... and 0d65b7a7..., release 1.4
1a9808a0... and c5191058...). The partitions draw no TopMetal2.

.. code-block:: text

   release 1.3 top DEF   pass: 53 TopMetal2 lines, 50 of them wider than 5 um, 0 gaps under 5 um over more than 50 um
   release 1.3 top GDS   pass: 53 TopMetal2 lines, 50 of them wider than 5 um, 0 gaps under 5 um over more than 50 um
   release 1.4 top DEF   pass: 53 TopMetal2 lines, 50 of them wider than 5 um, 0 gaps under 5 um over more than 50 um
   release 1.4 top GDS   pass: 53 TopMetal2 lines, 50 of them wider than 5 um, 0 gaps under 5 um over more than 50 um

The narrow lines are the DAC strip's two 4 um straps and a 4 um remnant of
the first full strap's row at y = 39.3 to 43.3 um. A probe with the spacing
raised to 7 um (not committed) found the nearest narrow-to-wide gaps, 5.6 um
and 6.4 um, both over the rule, so the grid needs no change and release 1.5
keeps it.

First layout of the new sources
-------------------------------

The first layout of the sources with release 1.4's change folded in, before
the repairs, met timing at the partition (+0.128 ns at the slow corner in the
flow's final report) and missed it at the top by 0.805 ns. The worst paths
ran from a partition's ``cfg_ready`` pin, which drove 915 um of wire before
its first repeater (348 um in release 1.3), into the calibration engine and
the configuration decoder. A scan input path missed too. That layout was
not pursued, since the repairs change both levels.

With the repairs, the partition met at +0.103 ns and the top missed by
0.041 ns in the flow's report (-0.020 ns at sign-off, one endpoint), on the
read data of partition 3 into the response FIFO, a 2.7 mm route through
``buf_1`` and ``buf_2`` repeaters and an ``a21o_1`` that drove 0.115 pF:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.019931 ns (at least 0), u_feedline3/cfg_rdata[18] to u_response_fifo.entries[134]$_DFFE_PP0P_/D; 1 of 6945 endpoints miss

The repair on extracted wires had repaired on the global routes' wires and
then changed them. A second round of setup repair on the wires extracted
again, tried on the routed database, sized 7 cells up and took the top to
+0.108 ns. The ECO stage now runs that round wherever setup still misses
after its first routing (commit dd6acbb), and the partition, which meets,
is unchanged.

.. list-table::
   :header-rows: 1

   * - Top, slow corner
     - One repair round
     - Two rounds
   * - setup WNS, flow's final report (ns)
     - -0.041
     - +0.111
   * - setup WNS, sign-off (ns)
     - -0.020
     - +0.128
   * - hold WNS, sign-off (ns)
     - +0.089
     - +0.089

Checks before the record run
----------------------------

On the working layout (the same DEFs as the record run's), ``--only`` runs
of the sign-off command, each with its own ``--out``, passed timing, clocks,
electrical, crossings and structure at the top, and placement, grid,
routing, antenna, IR, equivalence and the ``rtl`` check at both levels, and
DRC and LVS at the partition. The top's LVS failed there only because the
partition had not yet passed a whole run of its own, and its DRC was
stopped after 85 minutes. Coverage and mutants passed at both levels (top
28 of 30 with survivors 3 and 23, partition 29 of 30 with survivor 22, the
three equivalent mutants of the specification), and so did the bench with
the four new tests.

First record run
----------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
da0119b, with an empty ``build/`` and the lock beside it, ran from 10:04 to
11:56 (111 min 44 s with the layouts), with a run of continuous
integration beside it from 10:17 to 10:42. Its final DEFs are partition
eae07cfa... and top 7d1d3e96..., the working layout's byte for byte.

.. code-block:: text

   signoff-feedline           pass  SIGNOFF PASS eq_feedline: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff-antenna            pass  antenna eq_top: 0 violations, worst metal ratio 197.8 (Metal4), 0 within the margin, deck 33.7 min
   signoff-top                FAIL  SIGNOFF FAIL eq_top (not signed off): 29 passed; failed: gatesim; not applicable: frozen, rebuilt, faults, record
   signoff-flat-timing        pass  flat timing: 12 passed, 0 failed
   signoff-scan               pass  scan: 32 passed, 0 failed
   signoff-floorplan          pass  0 failed
   signoff-xprop              pass  xprop: 23 passed, 0 failed
   signoff-mbist              pass  mbist: 35 passed, 0 failed
   signoff-layout             FAIL  layout: 57 passed, 2 failed
   report-skew-pairs          pass  skew pairs: worst 0.387 ns, as the timer reads
   signoff-current-density    pass  current density: 28 passed, 0 failed
   signoff-topmetal2          pass  topmetal2 spacing: 3 passed, 0 failed

The run wrote both levels' figures to ``runs/signoff.csv`` (commits b49a528
and d3599be). Partition: setup +0.098 ns, hold +0.092 ns, IR drop 0.063%,
36.10 mW. Top: setup +0.128 ns, hold +0.089 ns, IR drop 0.741%, 175.4 mW.

Gate-level bench from a random start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   fail synth/test=workload: fails from seed2: BENCH FAIL, after: ERROR edge 30: feedline 1 DAC 4e3f5af6 where it must be zero

Every run of the top's synthesized netlist fails from the second random
start in the same way, and the final netlist passes from all four starts.
We ran the two bench builds of the run, and those of release 1.4 at commit
fefdc1e (``--only gatesim`` on its ECO configuration, which passed 24 of
24), for the workload run from seeds 1 to 130:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Failing seeds of 1 to 130
   * - release 1.5, synthesized
     - 2
   * - release 1.5, final
     - 25, 62, 130
   * - release 1.4, synthesized
     - 115
   * - release 1.4, final
     - 41, 94

Each failure is a feedline's DAC word that is not zero for 19 to 26 edges
right after the first reset. So the fault is older than release 1.5, and
the sign-off's three seeds met it only now.

A rebuild of the failing bench with a trace of feedline 1 (not committed)
shows the cause. In that start the partition's internal reset net is 0 from
time zero and rises at 203.5 ns, so it never falls. IIR section 0's
``stage_enable`` starts at 0, its clock gate stays closed through the
reset, and its loop registers see no clock edge. The simulator applies an
asynchronous reset only on a falling edge of the reset or on a clock edge,
so ``y_loop_lane0`` and ``y_loop_lane1`` keep their random start values
0x5af6 and 0x4e3f until the gate first opens at 1,710 ns, and the section's
output, ``y_loop | bypass``, puts them into the DAC word. In the other three
partitions of the same start the gate was open at the first edge and the
loop registers were cleared there. In silicon the reset acts at its level,
and the own four-state check, whose reset net starts unknown, sees every
output known after reset (23 of 23). The row stands in ``signoff/pending``
as one of the tool.

.. code-block:: text

   u_feedline1 ... u_section.stage_enable  00000 from 0 ps, 00001 at 1,703,367 ps
   u_feedline1 ... u_section.filter_clk    first rise at 1,710,509 ps
   u_feedline1 ... u_section.y_loop_lane0  0101101011110110 (0x5af6) from 0 ps, 0 at 1,710,509 ps
   u_feedline3 ... u_section.rst_n         0 from 0 ps, 1 at 203,547 ps

Flat clock skew
~~~~~~~~~~~~~~~

.. code-block:: text

   FAIL: func/slow clk_core: skew 0.387 ns (at most 0.357) from u_feedline2/u_config.cfg_rvalid$_DFF_PN0_/CLK to u_response_fifo.entries[36]$_DFFE_PP0P_/CLK

The top's tree balances its registers against the partitions' mean
insertion delay. ``make report-skew-pairs`` in the record run puts every
pair over 0.30 ns (1,241) between a partition's configuration registers
(``cfg_rvalid``, ``cfg_rdata``, ``cfg_ready``) and the top's response FIFO,
configuration decoder and calibration engine; the partition to partition,
top to partition and top to top classes stay at 0.284, 0.262 and 0.253 ns.
The response FIFO's leaves come early against the partitions' late
configuration registers:

.. code-block:: text

   partition to top           0.387      1241  u_feedline2/u_config.cfg_rvalid$_DFF_PN0_/CLK into u_response_fifo.entries[36]$_DFFE_PP0P_/CLK
   late arrival, top: 2.518 to 2.687 ns, median 2.601 ns, 2374 sinks
   late arrival, u_feedline2: 2.442 to 2.829 ns, median 2.683 ns, 2521 sinks

The sign-off command's own skew at the top, which leaves out the
partitions' registers, is 0.160 ns. Later leaves for the response FIFO,
decoder and engine registers that the partitions feed, by about 0.05 ns,
would bring the class under the budget, and the top to top pairs that end
there (0.253 ns at worst) would rise by as much. This is reasoning from the
report and was not tried. Any such repair needs a new layout of the top and
a new sign-off, which this session did not reach, so the miss stands in
``signoff/pending``.

Partition at the release bars
-----------------------------

``make layout`` and ``make signoff-feedline SIGNOFF_FLAGS=--release`` in a
clean checkout of commit b49a528, which holds the partition's recorded
figures (11:29 to 11:45, the sign-off 11 min 19 s), gave the same DEFs and
``SIGNOFF PASS eq_feedline: 30 passed; not applicable: frozen, rebuilt,
levels, faults``, with the record check 17 of 17 and control mutants 18 of
20 (the port bench is not counted at those bars). The top was not run at
the release bars, since it fails the gate-level bench without them.

After the sign-off
------------------

In the record checkout, moved to commit d3599be, ``make
check-signoff-cases`` passed (22.8 s), every own check failing on its bad
input, the new narrow TopMetal2 line included. ``make handoff`` passed 210
of 210 and ``make integration-tables`` wrote the generated tables from the
record run's layout and IR drop.

Second layout: clock gates open around a reset
----------------------------------------------

The first record run left two misses: the top's gate-level bench from one
random start, and the flat skew. The gate-level failure is the design's to
mend, since any two-state simulation from a random start meets it: each
clock gate of the partition now opens around a reset, so that the
registers behind it take their reset at a clock edge (commits afee6f0,
dd06c26, 3adf0ef). The partition was therefore laid out again, and so the
top. Each layout below is ``make layout`` in the working tree, judged with
``signoff run ... --only parasitics,slack,clocks,electrical,gatesim`` at
both levels and ``make report-skew-pairs``, and the last also with ``make
signoff-flat-timing signoff-layout``.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Partition setup / hold (ns)
     - Top setup / hold (ns)
     - Top gatesim
     - Flat ``clk_core`` skew (ns)
   * - afee6f0, c24be20
     - gates open while ``rst_n`` is low; at the top's ECO, a stage ahead of
       every early register that takes a partition output
     - -0.015 / +0.098
     - +0.106 / -0.001, and the partition view's minimum period missed by
       0.023
     - 24 of 24
     - not measured
   * - edbf796 (with b48d860, 34ce33b)
     - second ECO round also for hold and with logic rebuilt; a stage
       ahead of a narrowly missed SRAM read register in the partition; the
       top's stages only where the loads allow
     - +0.049 / +0.097
     - +0.094 / +0.092
     - 24 of 24
     - 0.365, the top's core reset register into the partitions' gate
       copies
   * - dd06c26
     - the gates' reset term from a register in each unit
     - +0.050 / +0.087
     - +0.190 / +0.090
     - 24 of 24
     - 0.532; 342 top registers moved behind stages, the top's own spread
       0.41 ns
   * - 3adf0ef, e3c6981
     - that register inside ``eq_clock_gate``; no stages at the top
     - +0.041 / +0.086
     - +0.074 / +0.093
     - 24 of 24
     - 0.351, a tone's ``keep_count`` into its gate copies; flat timing 12
       of 12, ``signoff-layout`` 59 of 59

On the first of these layouts the partition's ECO stopped at -0.021 ns on
the delay SRAM's read path into its BIST collar, where a ``nand4_1`` (the
kit's only size) drove 38 fF at a 0.71 ns slew; neither a lower price of
area in the repair nor rebuilt logic gained more, and one buffer stage
ahead of the collar register's clock pin did. The top's ECO left a shift
path at 0.000 ns of hold, -0.001 ns in sign-off, which the second round now
repairs.

The stages ahead of the top's read registers were meant for the first
record run's skew class (a partition's ``cfg_rvalid`` into the response
FIFO, 0.387 ns). Inserted on the routed top, they moved the cells around
them (6,490 um in all on the first layout) and the ECO routed some 23,500
nets again, clock leaves among them; where 342 registers were moved, the
top's registers spread over 0.41 ns. Without them the class came to 0.327
ns on the last layout, and the stages were taken out (commit e3c6981).
With the gates' enable driven by ``rst_n`` itself, the top's core reset
register paired with the gate copies, which sit early in each partition's
tree (0.365 ns); from a register in the gate that pair stays inside the
partition.

Second record run
-----------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
7434808, with an empty ``build/`` and the lock beside it, ran from 14:28 to
16:08 (99 min 58 s with the layouts). Its final DEFs are partition
07ad0640... and top 4d25e4ca..., the same bytes as the working layout of
3adf0ef judged above, and the same as a ``make layout`` in that checkout
just before it (4 min 20 s).

.. code-block:: text

   signoff-feedline           pass  SIGNOFF PASS eq_feedline: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff-antenna            pass  antenna eq_top: 0 violations, worst metal ratio 197.0 (Metal4), 0 within the margin, deck 30.3 min
   signoff-top                pass  SIGNOFF PASS eq_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff-flat-timing        pass  flat timing: 12 passed, 0 failed
   signoff-scan               pass  scan: 32 passed, 0 failed
   signoff-floorplan          pass  0 failed
   signoff-xprop              pass  xprop: 23 passed, 0 failed
   signoff-mbist              pass  mbist: 35 passed, 0 failed
   signoff-layout             pass  layout: 59 passed, 0 failed
   report-skew-pairs          pass  skew pairs: worst 0.351 ns, as the timer reads
   signoff-current-density    pass  current density: 28 passed, 0 failed
   signoff-topmetal2          pass  topmetal2 spacing: 3 passed, 0 failed

The run wrote both levels' figures to ``runs/signoff.csv`` (commit
6bcfa8a). Partition: setup +0.041 ns, hold +0.086 ns, IR drop 0.049%,
36.69 mW, 37,308 placed cells. Top: setup +0.074 ns, hold +0.093 ns, IR
drop 0.753%, 177.9 mW for the block, 23,928 placed cells; flat timing setup
+0.031 ns at the slow corner and hold +0.027 ns at the fast one. The top's
global route left 1,363 tracks over the adjusted capacity on 1,235 edges,
each with free tracks, and detailed routing ended with no violation after
8 passes.

Before it, ``signoff run ... --only bench,size,placement,routing,power,slack,exceptions
--record`` on the same layout, run twice at each level (with an ``--out``
of its own, then in the usual folders), gave the top 31.2 mW both times,
against 177.9 mW in the whole run: in those runs the top's power left the
four partitions out. Those figures were not committed, and the whole run
above replaced them.

Run at the release bars
-----------------------

In the record checkout, moved to commit 6bcfa8a, which adds only the
record run's figures to ``runs/signoff.csv`` and its pictures, ``make
signoff-feedline signoff-top SIGNOFF_FLAGS=--release`` ran from 16:19 to
16:37 on the same layouts (no stage was redone):

.. code-block:: text

   SIGNOFF PASS eq_feedline: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS eq_top: 31 passed; not applicable: frozen, rebuilt, faults

The record check passed 17 of 17 figures at the partition and 19 of 19 at
the top. At these bars the partition's control mutants count the design's
own bench alone: 18 of 20 (survivors 93 and 98, which the port bench
catches), against a bar of 14. The kit's extra DRC rules are not run at
these bars for a layout of over 10,000 cells; they ran in the record run.
Neither run checked metal density (a note of the command at both levels).
``make handoff`` then passed 210 of 210 checks and ``make
integration-tables`` wrote the generated tables from this layout. ``make
check-signoff-cases`` passed at commit 6bcfa8a in the working tree (19.5
s).
