Feedline: limits on extracted wires and the whole sign-off
==========================================================

The partition's last sign-off found the ``cfg_ready`` port buffer
(``output1001/X``) at 302.8 fF against its 300 fF limit. The ECO repaired
timing only, and the routed wire from the buffer to its north-edge pin
passes the limit only once it is extracted and scaled by 1.12 at the slow
corner.

The ECO now runs ``repair_design`` on the extracted wires, with 5% margin on
capacitance and slew, before its timing repair. It also reads shift, capture
and bist as scenes of their own, so that the repair sees every mode. The
partition met every mode already, so only the router's padding of narrow hold
ends (24 delay cells) came with it.

.. code-block:: text

   output1001/X                            0.30    0.30   -0.00 (VIOLATED)
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0039] Resized 1 instances.
   [INFO FLW-0130] Repair on extracted wires: 50 nets to route again.

The views now also carry the partition's mean register insertion delay at
each corner (``eq_feedline_CORNER.insertion``: slow 1.557 ns, typical
0.953 ns, fast 0.627 ns), which the top balances against.

Whole sign-off
--------------

``signoff run signoff/eq_feedline.toml --out build/sig/fl_full`` took 22
minutes. Verdict: FAIL, with 26 checks passed.

.. code-block:: text

   FAIL  electrical   37 of 38 items passed
           fail pending/capacitance/*: nothing fails under the pending row eq_feedline:electrical:capacitance/*: remove the row
   FAIL  gatesim      2 of 20 items passed
           fail synth/test=config: fails from ones: BENCH FAIL, after: ERROR edge 34: response beat 1 without tlast
   PASS  ir           2 of 2 items passed
           pass drop/VDD 0.042833 % (at most 0.5), 0.514 mV at rebuffer1978 (8.711, 771.397)
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 1313 s
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for eq_feedline: run once with --record, and commit it
   SIGNOFF FAIL eq_feedline (not signed off): 26 passed; failed: gatesim, electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, slow / typical / fast (every mode), TNS
     - 0.112 / 1.038 / 1.408 ns, 0
   * - hold WNS, slow / typical / fast (every mode), TNS
     - 0.311 / 0.178 / 0.093 ns, 0
   * - DRC, router violations, LVS
     - 0, 0, clean
   * - IR drop, VDD / VSS (limit 0.5%)
     - 0.043% / 0.042%
   * - power, workload at typical
     - 35.48 mW
   * - die, cells, cell area
     - 967.20 x 1,209.60 um, 37,050, 467,600 um2 (53.8% with SRAMs)

The electrical failure is the stale pending row alone, now removed. The
gatesim items fail on the synthesized netlist as well as on the routed one,
only from the all-ones start and never from the three random ones, with the
bench reporting a response beat out of step. The layout does not change
that behaviour, and it is left to the bench and RTL owners. The record
check needs a run with ``--record``.

Signed-off run
--------------

After the testbench stopped observing the ports before the core reset had
acted, ``make signoff SIGNOFF_FLAGS=--record`` ran the partition's whole
sign-off on the same layout (commit 65fd924) and wrote its figures into
``runs/signoff.csv``.

.. code-block:: text

   signoff-feedline           pass  SIGNOFF PASS eq_feedline: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - lines / branches covered
     - 99.34% / 99.61%
   * - mutants caught, all / control
     - 86.7% / 85%
   * - setup / hold WNS, slow corner, func
     - 0.112 / 0.311 ns
   * - hold WNS, fast corner
     - 0.093 ns
   * - IR drop
     - 0.043%
   * - DRC, router violations
     - 0, 0
   * - power, workload
     - 35.48 mW
