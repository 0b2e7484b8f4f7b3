Release 1.4: whole sign-off with the record
===========================================

Release 1.4 was judged in four whole runs. The earlier record run (commit
ae666d0) and run at the release bars (commit 56cf38e) judged an ECO whose
reference rebuilt the complex gain's products otherwise than the layout;
their sections follow below, under "Earlier runs". The runs of this section
judge the ECO whose reference is built with the record of release 1.3's
choices and whose layout takes the 32 product cones from it (record of the
ECO, sections "The reference netlist" and "The product cones").

Record run with the reference of release 1.3's choices
------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on commit 1352adf, from a clean
checkout with an empty ``build/``, the specification's lock beside it and
the default ``NUM_CORES=6``. The layouts and the ECO ran first, step by
step with their times (record of the ECO, section "Results"), and the
sign-off from 18:09 to 20:09 (7,213 s), with release 1.3, release 1.4 and
the ECO's proof side by side, beside a run of continuous integration for
its first 25 minutes. Release 1.3's final DEFs came out byte for byte
(partition cad9f349..., top 0d65b7a7...), and both choices steps rebuilt
release 1.3's netlists byte for byte.

.. code-block:: text

   release 1.3
   signoff-feedline           pass  SIGNOFF PASS eq_feedline: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff-antenna            pass  antenna eq_top: 0 violations, worst metal ratio 198.7 (Metal3), 0 within the margin, deck 34.8 min
   signoff-top                pass  SIGNOFF PASS eq_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff-flat-timing        pass  flat timing: 12 passed, 0 failed
   signoff-scan               pass  scan: 32 passed, 0 failed
   signoff-floorplan          pass  0 failed
   signoff-xprop              pass  xprop: 19 passed, 0 failed
   signoff-mbist              pass  mbist: 35 passed, 0 failed
   signoff-layout             pass  layout: 59 passed, 0 failed
   report-skew-pairs          pass  skew pairs: worst 0.323 ns, as the timer reads
   signoff-current-density    pass  current density: 28 passed, 0 failed
   signoff-topmetal2          pass  topmetal2 spacing: 3 passed, 0 failed

   release 1.4
   signoff-feedline           pass  SIGNOFF PASS eq_feedline_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff-antenna            pass  antenna eq_top: 0 violations, worst metal ratio 198.7 (Metal3), 0 within the margin, deck 35.1 min
   signoff-top                pass  SIGNOFF PASS eq_top_eco: 31 passed; not applicable: rebuilt, faults, record
   signoff-flat-timing        pass  flat timing: 12 passed, 0 failed
   signoff-scan               pass  scan: 32 passed, 0 failed
   signoff-floorplan          pass  0 failed
   signoff-xprop              pass  xprop: 23 passed, 0 failed
   signoff-mbist              pass  mbist: 35 passed, 0 failed
   signoff-layout             pass  layout: 59 passed, 0 failed
   report-skew-pairs          pass  skew pairs: worst 0.326 ns, as the timer reads
   signoff-current-density    pass  current density: 28 passed, 0 failed
   signoff-topmetal2          pass  topmetal2 spacing: 3 passed, 0 failed

The ECO's proof of the partition against the patched RTL (``make
eco-equivalence-feedline``) ended equivalent in the same run. Release 1.4
passes at both levels with nothing pending (``signoff/pending`` is empty).
The partition's ``equiv`` proves all 2,293 registers' next states, clocks
and resets, 87 outputs and 488 macro inputs equal to the reference, in
590 s within the run (13 to 34 s alone on trial layouts); the top's, 2,824
registers, in 154 s. The ``rtl`` check passes with 394 of 7,460 points on
20,000 random cycles (release 1.3: 392 of 7,457). The frozen comparison and
the goals pass (partition 3,834 cells added, 3,883 removed, none resized or
moved, 8,216 nets; top 78, 24, 11 resized, none moved, 215 nets), and so do
timing (setup +0.054 ns and hold +0.088 ns at the partition, +0.112 ns and
+0.074 ns at the top), IR drop (0.048% and 0.751%), DRC and LVS. Mutants:
partition 29 of 30 and 20 of 20 control, top 28 of 30 and 20 of 20, as for
release 1.3 in the same run. The run wrote its release 1.4 figures to
``runs/signoff.csv`` (commit 16c1dee); release 1.3's are unchanged.

Run at the release bars with the reference of release 1.3's choices
---------------------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` at commit 16c1dee, the record run's
commit with its figures added to ``runs/signoff.csv``. The checkout was
cloned clean at commit 1352adf with an empty ``build/`` and the lock beside
it, and built the layouts and the ECO there, step by step (release 1.3
layouts 323 s; choices 13 s and 7 s; partition synthesis, cone comparison,
cones, layout, finish, views, layout comparison 11, 4, 16, 45, 18, 14 and
7 s; top synthesis, comparison, cones, layout, finish 8, 6, 199, 34 and
27 s; hand-off 87 s). It was then moved to 16c1dee, which changes no input
of any stage (every stage was kept by its stamp), and the sign-off ran from
20:11 to 20:56 (2,739 s). The four final
DEFs are those of the record run, byte for byte.

.. code-block:: text

   release 1.3
   signoff-feedline           pass  SIGNOFF PASS eq_feedline: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff-top                pass  SIGNOFF PASS eq_top: 31 passed; not applicable: frozen, rebuilt, faults
   signoff-antenna            pass  antenna eq_top: 0 violations, worst metal ratio 198.7 (Metal3), 0 within the margin, deck 30.5 min
   signoff-flat-timing        pass  flat timing: 12 passed, 0 failed
   signoff-scan               pass  scan: 32 passed, 0 failed
   signoff-floorplan          pass  0 failed
   signoff-xprop              pass  xprop: 19 passed, 0 failed
   signoff-mbist              pass  mbist: 35 passed, 0 failed
   signoff-layout             pass  layout: 59 passed, 0 failed
   report-skew-pairs          pass  skew pairs: worst 0.323 ns, as the timer reads
   signoff-current-density    pass  current density: 28 passed, 0 failed
   signoff-topmetal2          pass  topmetal2 spacing: 3 passed, 0 failed

   release 1.4
   signoff-feedline           pass  SIGNOFF PASS eq_feedline_eco: 31 passed; not applicable: rebuilt, levels, faults
   signoff-top                pass  SIGNOFF PASS eq_top_eco: 32 passed; not applicable: rebuilt, faults
   signoff-antenna            pass  antenna eq_top: 0 violations, worst metal ratio 198.7 (Metal3), 0 within the margin, deck 30.6 min
   signoff-flat-timing        pass  flat timing: 12 passed, 0 failed
   signoff-scan               pass  scan: 32 passed, 0 failed
   signoff-floorplan          pass  0 failed
   signoff-xprop              pass  xprop: 23 passed, 0 failed
   signoff-mbist              pass  mbist: 35 passed, 0 failed
   signoff-layout             pass  layout: 59 passed, 0 failed
   report-skew-pairs          pass  skew pairs: worst 0.326 ns, as the timer reads
   signoff-current-density    pass  current density: 28 passed, 0 failed
   signoff-topmetal2          pass  topmetal2 spacing: 3 passed, 0 failed

The ECO's proof of the partition against the patched RTL ended equivalent
in the same run. Both releases pass at the release bars at both levels,
and each ``record`` check finds every figure within its bar of
``runs/signoff.csv``. Release 1.4 is signed off. The partition's ``equiv``
proves its 2,293 registers in 147 s, the top's its 2,824 in 260 s; the
figures of the record run above hold (setup +0.054 ns and +0.112 ns, hold
+0.088 ns and +0.074 ns, the frozen figures and goals). The partition's
control mutants count 18 of 20 at the release bars at both releases, where
the record run, with the port bench, counted 20.

Earlier runs
------------

One whole run judged both releases: ``make signoff SIGNOFF_FLAGS=--record``
on commit ae666d0, from a clean checkout with an empty ``build/``, the
specification's lock beside it and the default ``NUM_CORES=6``. The
layouts and the ECO ran first, step by step with their times, and the
sign-off from 12:01 to 14:05 (2 h 4 min), with release 1.3, release 1.4 and
the ECO's proof side by side.

The release 1.3 layouts came out byte for byte as before (partition sha256
cad9f349..., top 0d65b7a7...), in 494 s. The ECO's final DEFs (partition
a73a63e3..., top 722fd81d...) equal those of the working build.

.. code-block:: text

   release 1.3
   signoff-feedline           pass  SIGNOFF PASS eq_feedline: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff-antenna            pass  antenna eq_top: 0 violations, worst metal ratio 198.7 (Metal3), 0 within the margin, deck 42.8 min
   signoff-top                pass  SIGNOFF PASS eq_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff-flat-timing        pass  flat timing: 12 passed, 0 failed
   signoff-scan               pass  scan: 32 passed, 0 failed
   signoff-floorplan          pass  0 failed
   signoff-xprop              pass  xprop: 19 passed, 0 failed
   signoff-mbist              pass  mbist: 35 passed, 0 failed
   signoff-layout             pass  layout: 59 passed, 0 failed
   report-skew-pairs          pass  skew pairs: worst 0.323 ns, as the timer reads
   signoff-current-density    pass  current density: 28 passed, 0 failed
   signoff-topmetal2          pass  topmetal2 spacing: 3 passed, 0 failed

   release 1.4
   signoff-feedline           FAIL  SIGNOFF FAIL eq_feedline_eco (not signed off): 29 passed; failed: equiv; not applicable: rebuilt, levels, faults, record
   signoff-antenna            pass  antenna eq_top: 0 violations, worst metal ratio 198.7 (Metal3), 0 within the margin, deck 43.9 min
   signoff-top                FAIL  SIGNOFF FAIL eq_top_eco (not signed off): 30 passed; failed: levels; not applicable: rebuilt, faults, record
   signoff-flat-timing        pass  flat timing: 12 passed, 0 failed
   signoff-scan               pass  scan: 32 passed, 0 failed
   signoff-floorplan          pass  0 failed
   signoff-xprop              pass  xprop: 23 passed, 0 failed
   signoff-mbist              pass  mbist: 35 passed, 0 failed
   signoff-layout             pass  layout: 59 passed, 0 failed
   report-skew-pairs          pass  skew pairs: worst 0.323 ns, as the timer reads
   signoff-current-density    pass  current density: 28 passed, 0 failed
   signoff-topmetal2          pass  topmetal2 spacing: 3 passed, 0 failed
   sign-off failed: signoff-feedline eco-equivalence-feedline signoff-top

Release 1.3 passes again at both levels. Its top now passes the crossings
check that failed in the release 1.3 record run, which commit caf9873
corrected after that run. The figures that the run wrote to
``runs/signoff.csv`` for release 1.3 equal the earlier record's.

Beside these, the ECO's own proof step (``eco-equivalence-feedline``)
failed: the proof was not decided within its budget. Release 1.4 fails on
one cause:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 2761 s
           error registers: 32 of 2293 registers' next states are undecided: u_gain.out_i[0], u_gain.out_i[10], u_gain.out_i[11], u_gain.out_i[12], u_gain.out_i[13] and 27 more
   FAIL  levels       0 of 1 items passed, 0 s
           fail eq_feedline: build/signoff/eq_feedline_eco/report.json says FAIL

Synthesis of the patched RTL built the complex gain's multipliers anew (the
cone of ``u_gain.out_i[0]`` has 1,962 cells against the release's 1,992, in
other proportions), and the ECO'd layout keeps release 1.3's. The sign-off
command's equivalence with the resynthesized netlist does not decide them at
patience 4, and the project's own proof of the final netlist against the
patched RTL stops with 136 points undecided after its hour, with the 220
copies of the release's clock gates unpaired. The ``rtl`` check of the same
layout against the patched RTL passes (312 of 7,460 points on 20,000 random
cycles), and the testbench passes on both netlists (gatesim 24 of 24). The
top's check of its levels fails only because the partition's run fails.
These items stood in ``signoff/pending``.

After the run, the project's proof was run again with the release tree's
220 clock gate copies joined back into their gates (``eco/join_gate_copies.py``
joins a copy only where its enable, test enable and clock come from the
gate's nets through buffers and inverters, and fails otherwise, as its bad
case shows). On the same final netlist it is proved equal to the patched
RTL in 39 s:

The join reported 220 copies joined, and the proof ended with the
equivalence checker's exit 0, registers free and ``scan_en`` held at 0.

That proof stands in for the sign-off command's ``equiv`` item, whose
pending row now starts with ``tool:``; the row of the own proof is gone. Every other check of
release 1.4 passes: the frozen comparison with release 1.3, the goals of
the ECO, DRC and LVS, timing, IR drop, antennas and every own check, the
four-state check with the new register read after reset included.

The run at the release bars (``SIGNOFF_FLAGS=--release``) came later, on
commit 56cf38e (below).

Run at the release bars of commit 56cf38e
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One whole run judged both releases at the sign-off command's release bars:
``make signoff SIGNOFF_FLAGS=--release`` on commit 56cf38e, from a clean
checkout with an empty ``build/``, the specification's lock beside it and
the default ``NUM_CORES=6``. Its layouts and sources are those of the
record run above; the commits between change only the model tests, the
proof's join of the clock gate copies, bad cases, pending rows and
documents.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - ``make layout`` (release 1.3, both levels from the RTL)
     - 219 s
   * - ECO sources, synthesis of the partition, cones, layout, finish, views
     - 1 s, 8 s, 12 s, 19 s, 16 s, 12 s
   * - ECO synthesis of the top, comparison, cones, layout, finish
     - 5 s, 5 s, 96 s, 25 s, 28 s
   * - ``make eco-handoff``
     - 75 s
   * - ``make signoff SIGNOFF_FLAGS=--release``, both releases side by side
     - 3,071 s (14:48 to 15:40)

The release 1.3 final DEFs came out byte for byte again (partition sha256
cad9f349..., top 0d65b7a7...), and so did the ECO's (partition
a73a63e3..., top 722fd81d...).

.. code-block:: text

   release 1.3
   signoff-feedline           pass  SIGNOFF PASS eq_feedline: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff-top                pass  SIGNOFF PASS eq_top: 31 passed; not applicable: frozen, rebuilt, faults
   signoff-antenna            pass  antenna eq_top: 0 violations, worst metal ratio 198.7 (Metal3), 0 within the margin, deck 30.8 min
   signoff-flat-timing        pass  flat timing: 12 passed, 0 failed
   signoff-scan               pass  scan: 32 passed, 0 failed
   signoff-floorplan          pass  0 failed
   signoff-xprop              pass  xprop: 19 passed, 0 failed
   signoff-mbist              pass  mbist: 35 passed, 0 failed
   signoff-layout             pass  layout: 59 passed, 0 failed
   report-skew-pairs          pass  skew pairs: worst 0.323 ns, as the timer reads
   signoff-current-density    pass  current density: 28 passed, 0 failed
   signoff-topmetal2          pass  topmetal2 spacing: 3 passed, 0 failed

   release 1.4
   signoff-feedline           FAIL  SIGNOFF FAIL eq_feedline_eco (not signed off): 30 passed; failed: equiv; not applicable: rebuilt, levels, faults
   signoff-antenna            pass  antenna eq_top: 0 violations, worst metal ratio 198.7 (Metal3), 0 within the margin, deck 31.2 min
   signoff-top                FAIL  SIGNOFF FAIL eq_top_eco (not signed off): 31 passed; failed: levels; not applicable: rebuilt, faults
   signoff-flat-timing        pass  flat timing: 12 passed, 0 failed
   signoff-scan               pass  scan: 32 passed, 0 failed
   signoff-floorplan          pass  0 failed
   signoff-xprop              pass  xprop: 23 passed, 0 failed
   signoff-mbist              pass  mbist: 35 passed, 0 failed
   signoff-layout             pass  layout: 59 passed, 0 failed
   report-skew-pairs          pass  skew pairs: worst 0.323 ns, as the timer reads
   signoff-current-density    pass  current density: 28 passed, 0 failed
   signoff-topmetal2          pass  topmetal2 spacing: 3 passed, 0 failed
   eco-equivalence-feedline   pass  equivalence: exit 0 (equivalent)
   sign-off failed: signoff-feedline signoff-top

Release 1.3 passes at the release bars at both levels, and its
``record`` check finds every figure equal to ``runs/signoff.csv``. Release
1.4 is not signed off. At the release bars an open item fails, so the two
pending rows, which gave SIGNOFF OPEN in the record run, now fail:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 2106 s
           error registers: 32 of 2293 registers' next states are undecided: u_gain.out_i[0], u_gain.out_i[10], u_gain.out_i[11], u_gain.out_i[12], u_gain.out_i[13] and 27 more
   FAIL  levels       0 of 1 items passed, 0 s
           fail eq_feedline: build/signoff/eq_feedline_eco/report.json says FAIL

Every other check of release 1.4 passes with the record run's figures:
the frozen comparison and the ECO's goals (partition 33 cells added, 11
removed, 0 moved, 108 nets; top 47, 2, 5 resized, 0 moved, 127 nets), the
``record`` check against ``runs/signoff.csv``, setup +0.052 ns and hold
+0.088 ns (partition), +0.112 ns and +0.074 ns (top), IR drop 0.048% and
0.750%, DRC and LVS, the top's ``equiv`` with its resynthesized netlist
(2,824 of 2,824 registers) and both ``rtl`` checks. The project's proof of
the ECO'd partition against the patched RTL, with the clock gate copies
joined, ended equivalent within this run for the first time: the checker's
exit 0, with ``scan_en`` held at 0, registers free (not paired one to
one) and the RTL starting in whatever state serves the proof.

Patience
~~~~~~~~

The ``tool:`` row was tried again with more time. On the working build of
commit 56cf38e, whose ECO'd partition DEF is the same (a73a63e3...), a
configuration that differed from ``signoff/eq_feedline_eco.toml`` only in
``patience = 16`` (not committed) ran ``--only equiv``: after 1,911 s the
same 32 registers were undecided, in less time than at patience 4. Four
times the time does not decide the two multipliers' products, so the
``tool:`` row stays open with this figure.
