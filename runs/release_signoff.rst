Release 1.0: whole sign-off
===========================

``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` ran from a clean
checkout of commit f4e4034 with an empty ``build/``. It rebuilt both levels
from the RTL to GDS, and the partition signed off:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1314 s
   figures: ... power_mw=35.48 period_ns=7.142 setup_slack_ns=0.11215 hold_slack_ns=0.092568 ...
   SIGNOFF PASS eq_feedline: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The partition's final DEF is byte for byte the one signed off at commit
65fd924 (sha256 e8241eab...). The top's sign-off in that run failed the
static IR drop on VSS (1.2403% against 1.1%), and it was stopped while the
DRC deck ran. The top's grid was changed in commit 98895fe (5 um feeders at
the half pitch, record of the top's closure runs). In the same checkout,
``make layout`` then rebuilt the top alone (every partition stage was kept
by its stamp), and the top's sign-off and every own check ran on it:
``make signoff-top SIGNOFF_FLAGS=--record`` and each own check target in
turn. The top's final DEF equals the one built in the working checkout
(sha256 522e20e8...).

Top
---

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 454 s
           fail drop/VSS: 1.2316 % (at most 1.1), 14.8 mV at hold10085 (3453.19, 7.343)
   PASS  slack        90 of 90 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    17 of 17 items passed
   PASS  lvs          11 of 11 items passed, 622 s
   PASS  drc          3 of 3 items passed, 5464 s
   figures: ... power_mw=173.84 period_ns=7.142 setup_slack_ns=0.009754 hold_slack_ns=0.094517 ...
   SIGNOFF FAIL eq_top (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, rebuilt, faults, record

The 5 um feeders did not bring the drop back. The ``--only gatesim,power,ir``
check of the same layout (0.77%) ran without the partition's own sign-off
run, so it counted the partitions only by their Liberty (its note: "the
power of eq_feedline is only what Liberty and power.macro_mw state"), and
its currents were too low. The top's own power is 31.9 mW in both, and
the whole run adds 35.48 mW for each partition. The drop along the DAC
strip is flat over the 400 um at each end of the die (13.3 mV at the west,
14.8 mV at the east, against 4.8 to 8.7 mV in between), so it is set upstream
of the strip's rails, in the TopMetal2 straps towards the die's ends, which
lie furthest from the three taps per edge. The grid before the half-pitch
feeders (commit 65fd924) read 1.06% at 173.0 mW, against 173.8 mW here. The
grid script's comment, which blames the 2.5 um feeders' via stacks, was
written on the short run and is not borne out.

A later reading of the same voltage file corrected this diagnosis (record of
the top's closure runs, section "Static IR drop of the DAC strip"). The
strip's cells sit at each partition's middle, and the drop is set by the
strip's Metal1 rails over the 490 um to the nearest channel feeder. The flat
readings at the ends are rail beyond the last cells, which carries no
current. The strip's own TopMetal2 pair (commit 298283f) removed the miss.

Own checks
----------

Run in the same checkout on the top of commit 98895fe and the partition of
commit f4e4034:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - 12 passed, 0 failed; setup func and bist +0.009 / +0.503 / +0.710 ns
       (slow / typical / fast), shift and capture +0.398 ns slow; hold
       +0.245 / +0.134 / +0.077 ns
   * - scan shift
     - 32 passed, 0 failed
   * - floorplan
     - 0 failed
   * - four-state reset
     - 19 passed, 0 failed
   * - MBIST on the final netlist
     - 35 passed, 0 failed
   * - layout (hold buffers, keep-out, clocks)
     - hold buffers 0.23% (partition) and 2.64% (top); keep-out clean;
       ``clk_core`` skew FAIL at 0.711 ns slow and 0.432 ns typical against
       0.357 ns, 0.280 ns fast passes
   * - current density
     - partition passes (24.0% on VSS Metal1 at 1.25 times the workload);
       top FAIL on VSS Metal1 at 94.4% (75.5% at 1.0 times), at
       (1,939.73, 1,239.55) beside the ``clk_core`` root; VDD Metal1 60.1%
   * - TopMetal2 spacing
     - 3 passed, 0 failed

The current density hot spot moved with the placement: in the layout of
commit 7b3c7aa the worst VSS Metal1 segment was 61.7% at (3,015.16,
1,254.96), and in this one the clock root's buffers stand next to a rail
segment in the strip's bottom row.

``make check-signoff-cases`` then saw every own check fail on its bad input,
and ``make handoff`` built every view of both levels (hand-off check: 210
passed, 0 failed).

Not run in this record: ``signoff run --release`` (nothing may be open, and
two items are). CI ran 15 of 15 steps at commit 98895fe in 13 minutes.
