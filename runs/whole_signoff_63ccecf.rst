Whole sign-off of commit 63ccecf
================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
63ccecf with an empty ``build/`` and the default ``NUM_CORES=6``, from 19:34
to about 21:32 (118 minutes). It rebuilt both levels from the RTL to GDS,
ran the sign-off command on the partition and on the top, then every own
check and the skew report. Both final DEFs are byte for byte those of
layout g10 in the working checkout (partition sha256 1fd1ddf8..., top
7db7ed7a...). This run is not a release: two own checks fail, and release
1.1 stays the last release.

.. code-block:: text

   signoff-feedline           pass  SIGNOFF PASS eq_feedline: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff-top                pass  SIGNOFF PASS eq_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   signoff-flat-timing        pass  flat timing: 12 passed, 0 failed
   signoff-scan               pass  scan: 32 passed, 0 failed
   signoff-floorplan          pass  0 failed
   signoff-xprop              pass  xprop: 19 passed, 0 failed
   signoff-mbist              pass  mbist: 35 passed, 0 failed
   signoff-layout             FAIL  layout: 57 passed, 2 failed
   report-skew-pairs          pass  skew pairs: worst 0.451 ns, as the timer reads
   signoff-current-density    FAIL  current density: 32 passed, 0 failed
   signoff-topmetal2          pass  topmetal2 spacing: 3 passed, 0 failed

The current density step's last line is that of its last load (1.0 times
the workload); its run at 1.25 times failed one item (below).

Partition
---------

.. code-block:: text

   PASS  drc          3 of 3 items passed
   figures: ... power_mw=36.44 period_ns=7.142 setup_slack_ns=0.043229 hold_slack_ns=0.068796 ...

Setup +0.043 ns at the slow corner in func and bist (typical +1.038, fast
+1.402), hold +0.291 / +0.150 / +0.069 ns at the slow, typical and fast
corners, drop 0.044%, 36.44 mW, coverage 99.3% of lines and 99.6% of
branches, 26 of 30 and 18 of 20 mutants caught, 33,045 logic cells and
37,562 placed cells, clock insertion 1.007 ns at the slow corner.

Top
---

.. code-block:: text

   figures: ... power_mw=176.10 period_ns=7.142 setup_slack_ns=0.13004 hold_slack_ns=0.061705 ...

Setup +0.130 ns at the slow corner in func and bist (typical +0.603, fast
+0.779) and +0.879 ns in shift and capture; hold +0.263 / +0.140 / +0.062 ns
at the slow, typical and fast corners. Static drop 0.77% (9.21 mV), against
the top's 1.1% share. 176.1 mW at the workload. Coverage 99.5% of lines and
99.1% of branches; 28 of 30 and 17 of 20 mutants caught. 14,715 logic cells
and 22,046 placed cells. DRC 0 markers, LVS clean.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, func and bist, slow / typical / fast
     - setup +0.042 / +0.466 / +0.684 ns, hold +0.217 / +0.138 / +0.061 ns
   * - Flat timing, shift and capture
     - setup +0.510 ns (slow), hold +0.061 ns (fast)
   * - ``clk_core`` skew, slow / typical / fast
     - 0.451 / 0.278 / 0.213 ns against 0.357 ns: fails at the slow corner
       (was 0.711 / 0.432 / 0.280 ns in release 1.1)
   * - ``clk_core`` insertion, slow
     - 1.731 ns at a partition's delay-line SRAM to 2.411 ns at a
       partition's mixer register (was 1.889 to 2.846 ns)
   * - Current density at 1.25 times the workload
     - top VSS Metal1 72.4% at (2,971.13, 1,247.93): fails against 70%;
       57.9% at 1.0 times (was 50.2% and 40.2%); every other layer and via
       array of both levels at most 38.2%; partition 20.1%
   * - Scan
     - 28 chains shift through
   * - Four-state reset, MBIST
     - 19 of 19 and 35 of 35 items
   * - Hold buffers and delay cells
     - partition 0.40%, top 1.70% of standard cell area
   * - TopMetal2 spacing
     - 3 of 3 items

The two failing items of the layout check are the ``clk_core`` skew in func
and bist at the slow corner:

.. code-block:: text

   FAIL: func/slow clk_core: skew 0.451 ns (at most 0.357) from u_cal_access.bank_bist_addr[7]$_DFF_P_/CLK
         to u_cal_bank1.u_sram/A_BIST_CLK, insertion 1.731 ns at u_feedline2/u_delay.u_sram.u_sram/B_CLK
         to 2.411 ns at u_feedline0/g_tone[1].u_tone.mixer_q[11]$_DFF_PN0_/CLK

The skew report of the same run (``build/signoff/own/skew_pairs``):

.. code-block:: text

   pairs                      worst over 0.30
   partition to partition     0.247         0
   partition to top           0.236         0
   top to partition           0.444      1856  u_top_registers.cal_amplitude[11] into u_feedline2/cal_amp_q[11]
   top to top                 0.451       166  u_cal_access.bank_bist_addr[7] into u_cal_bank1.u_sram/A_CLK

Their causes are in the record of the top's closure runs (section "Clock
skew, bounded trees"): the calibration bank's lead for its compare path,
and partition 2's early input registers.

The failing current density item:

.. code-block:: text

   FAIL: VSS Metal1: 72.4% of the limit (0.724 of 1 mA/um) at (2971.13, 1247.93), at 1.25 times the workload, at most 70%

The spot lies in the strip, 19 um above the partitions and over the west
end of partition 3, 23 um east of the TopMetal1 feeder of the channel
between partitions 2 and 3 (x = 2,948 um), under receive FIFO storage
registers and repair buffers that this placement packed there; release 1.1 read 50.2% at
a different spot. The grid did not change, so the rise comes with the new
placement of the top. It is open.

The pictures and the congestion map in ``runs/`` come from this run; the
run's global route read 6,504 tracks of overflow (tightest area 131%), and
detailed routing ended with no violation. ``make handoff``,
``make integration-tables`` and ``signoff run --release`` were not run on
this layout, since it is not a release.
