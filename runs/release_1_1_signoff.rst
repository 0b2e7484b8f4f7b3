Release 1.1: whole sign-off
===========================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
298283f with an empty ``build/`` and the default ``NUM_CORES=4``, from
13:13 to 15:06 (112 minutes). It rebuilt both levels from the RTL to GDS,
ran the sign-off command on the partition and on the top, then every own
check. The top's final DEF is byte for byte the one of layout r17 in the
working checkout (sha256 3d23c76c...), and the partition's is the one signed
off for release 1.0 (sha256 e8241eab...).

.. code-block:: text

   signoff-feedline           pass  SIGNOFF PASS eq_feedline: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff-top                pass  SIGNOFF PASS eq_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   signoff-flat-timing        pass  flat timing: 12 passed, 0 failed
   signoff-scan               pass  scan: 32 passed, 0 failed
   signoff-floorplan          pass  0 failed
   signoff-xprop              pass  xprop: 19 passed, 0 failed
   signoff-mbist              pass  mbist: 35 passed, 0 failed
   signoff-layout             FAIL  layout: 55 passed, 4 failed
   signoff-current-density    pass  current density: 32 passed, 0 failed
   signoff-topmetal2          pass  topmetal2 spacing: 3 passed, 0 failed

Partition
---------

.. code-block:: text

   PASS  ir           2 of 2 items passed, 385 s
   PASS  lvs          11 of 11 items passed, 413 s
   PASS  drc          3 of 3 items passed, 1334 s
   figures: ... power_mw=35.48 period_ns=7.142 setup_slack_ns=0.11215 hold_slack_ns=0.092568 ...

Setup +0.112 ns and hold +0.093 ns (fast corner), drop 0.043%, coverage
99.3% of lines and 99.6% of branches, 26 of 30 and 18 of 20 mutants caught,
33,045 logic cells and 37,050 placed cells. These equal the release 1.0
figures, since the partition's inputs did not change.

Top
---

.. code-block:: text

   PASS  power        5 of 5 items passed, 252 s
           note: each eq_feedline counts with the 35.48 mW of its own run
   PASS  ir           2 of 2 items passed, 411 s
   PASS  lvs          11 of 11 items passed, 565 s
   PASS  drc          3 of 3 items passed, 4905 s
   figures: ... power_mw=173.69 period_ns=7.142 setup_slack_ns=0.087939 hold_slack_ns=0.088803 ...

The solver's logs give 0.75% (8.99 mV) on VDD and 0.69% (8.26 mV) on VSS,
against the top's 1.1% share. Setup is +0.088 ns at the slow corner in func
and bist (typical +0.652, fast +0.814) and +1.505 ns in shift and capture;
hold is +0.311 / +0.169 / +0.089 ns at the slow, typical and fast corners.
Coverage is 99.5% of lines and 99.1% of branches, and 28 of 30 and 17 of 20
mutants were caught. The survivors (3, 23, 100, 104 and 109) are those that
the specification's verification section lists with their reasons.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, func and bist, slow / typical / fast
     - setup +0.085 / +0.488 / +0.703 ns, hold +0.185 / +0.096 / +0.050 ns
   * - Flat timing, shift and capture
     - setup +1.505 ns (slow), hold +0.050 ns (fast)
   * - Current density at 1.25 times the workload
     - top VSS Metal1 50.2%, VDD Metal1 40.6%, VSS TopVia2 23.9%;
       partition VSS Metal1 17.3%; 40.2% and 13.9% at 1.0 times
   * - Scan
     - 28 chains of 423 to 424 flops (spread 0.2%), partition 6 of 382
   * - Four-state reset, MBIST
     - 19 of 19 and 35 of 35 items
   * - Hold buffers and delay cells
     - partition 0.23%, top 2.27% of standard cell area
   * - TopMetal2 spacing, keep-out
     - 50 wide lines with no pair closer than 5 um over 50 um; no Metal1 to
       Metal4 wire in the keep-out
   * - ``clk_core`` skew, slow / typical / fast
     - 0.711 / 0.432 / 0.280 ns against 0.357 ns, fails at the slow and
       typical corners

The four failing items of the layout check are the ``clk_core`` skew in
func and bist at the slow and typical corners:

.. code-block:: text

   FAIL: func/slow clk_core: skew 0.711 ns (at most 0.357) from u_feedline1/u_coefficients.b_wdata[8]$_DFF_P_/CLK
         to u_feedline1/u_coefficients.u_sram.u_sram/B_CLK, insertion 1.889 ns at u_feedline2/u_coefficients.u_sram.u_sram/A_CLK
         to 2.846 ns at u_cal_access.read_data[117]$_DFF_PP0_/CLK

Its cause and the three attempts on it are in the record of the top's
closure runs. ``clk_rx`` and ``tck`` read 0.072 ns and 0.109 ns at the slow
corner.

In the same checkout after the run, ``make check-signoff-cases`` saw every
own check fail on its bad input (the new cell pin join case reads 192.3%),
``make handoff`` passed its 210 read-back checks, and ``make
integration-tables`` wrote the tables of the integration notes from this
run. The pictures and the congestion map in ``runs/`` come from this run.

Release bars
------------

``signoff run --release`` then ran on each level in the same checkout, each
with an output folder of its own, the partition first:

.. code-block:: text

   SIGNOFF PASS eq_feedline: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 691 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS eq_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The record check compared the figures of ``runs/signoff.csv`` written by the
whole run (17 of 17 and 19 of 19 items). The lock was not applicable there,
since that checkout has no specification lock beside it; the whole run and
CI compare it. At a release the command leaves out the kit's extra DRC
rules for a design of over 10,000 cells, which the whole run had included
(4,905 s for the top, 0 markers). The release bars do not cover the
project's own checks, so the ``clk_core`` skew stays open beside these
verdicts.
