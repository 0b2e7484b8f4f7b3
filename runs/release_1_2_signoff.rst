Release 1.2: whole sign-off
===========================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
2815f77 with an empty ``build/`` and the default ``NUM_CORES=6``, from 00:17
to 02:03 (106 minutes). It rebuilt both levels from the RTL to GDS, ran the
sign-off command on the partition and on the top, then every own check and
the skew report. Both final DEFs are byte for byte those of layout s6 in
the working checkout (partition sha256 cad9f349..., top d029d3cd...). The
run's figures renewed ``runs/signoff.csv``.

.. code-block:: text

   signoff-feedline           pass  SIGNOFF PASS eq_feedline: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff-top                pass  SIGNOFF PASS eq_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   signoff-flat-timing        pass  flat timing: 12 passed, 0 failed
   signoff-scan               pass  scan: 32 passed, 0 failed
   signoff-floorplan          pass  0 failed
   signoff-xprop              pass  xprop: 19 passed, 0 failed
   signoff-mbist              pass  mbist: 35 passed, 0 failed
   signoff-layout             pass  layout: 59 passed, 0 failed
   report-skew-pairs          pass  skew pairs: worst 0.305 ns, as the timer reads
   signoff-current-density    pass  current density: 32 passed, 0 failed
   signoff-topmetal2          pass  topmetal2 spacing: 3 passed, 0 failed
   sign-off passed

The lock check is not applicable in a checkout that has no copy of the
specification's lock beside it; the working checkout's ``signoff lock``
compares the limit files.

Partition
---------

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 395 s
   PASS  ir           2 of 2 items passed, 456 s
   PASS  drc          3 of 3 items passed, 1419 s
   figures: ... power_mw=36.542 period_ns=7.142 setup_slack_ns=0.05311 hold_slack_ns=0.085569 ...

Setup +0.053 ns at the slow corner (typical +0.948, fast +1.349), hold
+0.304 / +0.173 / +0.086 ns, drop 0.047%, 36.54 mW, coverage 99.3% of lines
and 99.6% of branches, 26 of 30 and 18 of 20 mutants caught, 33,045 logic
cells and 37,843 placed cells, DRC and LVS clean.

Top
---

.. code-block:: text

   PASS  ir           2 of 2 items passed, 375 s
   PASS  lvs          11 of 11 items passed, 495 s
   PASS  drc          3 of 3 items passed, 4419 s
   SIGNOFF PASS eq_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Setup +0.032 ns at the slow corner in func and bist (typical +0.600, fast
+0.777), +1.970 ns in shift and capture, hold +0.248 / +0.151 / +0.086 ns,
drop VDD 0.77% (9.22 mV) and VSS 0.71%, 175.9 mW in all, coverage 99.5% and
99.1%, 28 of 30 and 17 of 20 mutants caught, 14,755 logic cells (15,410
synthesized) and 22,004 placed, DRC and LVS clean.

Own checks
----------

Flat timing, both netlists with the sign-off command's parasitics:

.. code-block:: text

   func     slow        0.036      0.000      0.248      0.000
   func     typ         0.445      0.000      0.140      0.000
   func     fast        0.668      0.000      0.029      0.000
   shift    slow        1.696      0.000      0.248      0.000
   bist     slow        0.036      0.000      0.248      0.000

Clock skew between connected registers (``signoff-layout``), func:

.. code-block:: text

   func/slow clk_core: skew 0.305 ns (at most 0.357) from u_feedline1/u_config.cfg_rvalid$_DFF_PN0_/CLK to u_response_fifo.entries[21]$_DFFE_PP0P_/CLK, insertion 2.092 ns at u_feedline3/u_delay.u_sram.u_sram/B_CLK to 2.682 ns at u_feedline1/g_section[0].u_section.u2_lane0[1]$_DFF_PN0_/CLK
   func/typ clk_core: skew 0.237 ns (at most 0.357)
   func/fast clk_core: skew 0.221 ns (at most 0.357)
   func/slow clk_rx: skew 0.058 ns (at most 0.357)
   func/slow tck: skew 0.121 ns (at most 2.500)

The skew report puts nine pairs over 0.3 ns, all from partition 1's
configuration read registers into the top's response FIFO (0.302 to
0.305 ns). The top's registers arrive at 2.379 to 2.529 ns at the slow
corner, the partitions' at 2.249 to 2.682 ns (medians 2.485 to 2.516 ns
against the top's 2.444 ns).

Current density at 1.25 times the workload: the top's worst wires are
Metal1, VDD 33.6% of the DC limit at (2,942.96, 1,251.68) um and VSS 28.4%
(26.8% and 22.8% at 1.0 times); every other layer and via array of the top
is at most 22.3% (VSS TopVia2), the partition at most 20.4%. Hold buffers
and delay cells: partition 0.41%, top 2.51% of the standard-cell area.

In the same checkout after the run, ``make check-signoff-cases`` saw every
own check fail on its bad input, and ``make integration-tables`` built the
hand-off (210 checks of the views passed) and wrote the tables of the
integration notes from this layout and its IR-drop run.

Not run: ``signoff run --release``.
