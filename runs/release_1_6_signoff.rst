Release 1.6: layout and sign-off
================================

Release 1.6 changes how the TAP shows the MBIST status, and how the MBIST
controller orders aborted and done. The partition's sources are unchanged,
so its layout is release 1.5's byte for byte. The top gains 101 registers in
the ``tck`` domain (3,015 to 3,116 after synthesis), none of them on a scan
chain, and is laid out afresh from the sources. An ECO of release 1.5's top
would have had to place, clock and route them among locked cells, while the
flow takes the top from its RTL to the final GDS in about three minutes.

Status path
-----------

Release 1.5 copied the status when the synchronized done rose and showed
the copy only after done had been seen high at two more ``tck`` edges. Done
then reached a status capture up to 5 ``tck`` cycles after the controller
set it, where the production test's run time allows 3.

The TAP now samples the 101 result bits at every rising ``tck`` edge
through two-flop synchronizers (``eq_sync_bus``) beside done's own, and
shows them with done while the synchronized done is 1. Sampling at every
edge opens two windows that the release 1.5 copy did not have, and both are
closed:

- A core reset clears done and the results within a few nanoseconds of each
  other, so an edge between the two could take cleared results with done
  still high. Done is sampled a second time at the falling ``tck`` edge, and
  the status is shown only if done was still high half a period after the
  results were sampled.
- The controller set done and aborted at the same edge when it answered a
  core reset with an abort, so an edge between the two could take done
  without aborted, which reads as a pass. It now sets aborted one cycle
  ahead of done.

The crossing entry of the results is now a synchroniser entry, and the
sign-off command's crossings check passed 17 of 17 items on the new layout
(``--only crossings``, own ``--out``).

Tests
~~~~~

``test=mbist`` ends with two new cases. After a clean run, the Capture-DR of
MBIST_STATUS comes at the first rising ``tck`` edge at or after 5,147
``clk_core`` cycles plus 3 ``tck`` cycles from the Update-DR that writes
start, and must read done 1, aborted 0 and every SRAM bit 0. This runs at
50 ns and at 333.334 ns (3 MHz), and at 3 MHz a core reset during a run must
also read as an abort. The bench takes the Update-DR time from the falling
edge and the bound from its own ``clk_core`` period. On release 1.5's RTL
both captures read all zeros:

::

   NOTE edge 119115: tck 50.000 ns: Update-DR of start at 808600.000 ns, bound 845509.874 ns, MBIST_STATUS captured at 845525.000 ns
   ERROR edge 119115: tck 50.000 ns, status captured 5147 clk_core and 3 tck cycles after start: MBIST not done
   NOTE edge 137278: tck 333.334 ns: Update-DR of start at 907941.781 ns, bound 945701.657 ns, MBIST_STATUS captured at 945775.190 ns
   ERROR edge 137278: tck 333.334 ns, status captured 5147 clk_core and 3 tck cycles after start: MBIST not done

With the new RTL all twelve runs pass (``--only design,bench``, own
``--out``). The abort case at 3 MHz passes on release 1.5's RTL as well, so
it was run once on a copy of the new RTL with aborted tied to 0 in the TAP
(not committed), where it failed with ``tck 333.334 ns, core reset during a
run: aborted = 0, expected 1``. ``test=mbist`` now simulates 981 us instead
of 807 us. The captures against a core reset of release 1.5, the faulty-SRAM
runs and the TAP's unit bench (``tests/unit/test/run.sh``, 6 of 6) pass
unchanged.

Layout
------

The first layout of the new sources met timing at both levels, but the
flat ``clk_core`` skew reached 0.380 ns at the slow corner against the
budget of 0.357 ns (``make report-skew-pairs`` on ``--only parasitics``
wires). The top's tree had come out three levels deeper than release 1.5's
(path depth 5 to 13, against 4 to 10), and its registers' late arrivals
spread from 2.616 to 2.890 ns. The tree splits the top's registers at one
node into two branches, and once extracted these stood 0.155 ns apart:

::

   clkbuf_4_0_0_clk_core  2372 registers  mean +0.000 (min -0.132, max +0.142) ns
     clkbuf_5_1_0_clk_core  1426 registers  mean +0.062 ns  (calibration, MBIST)
     clkbuf_5_0_0_clk_core   946 registers  mean -0.093 ns  (stream input, configuration queue, response FIFO)

The response FIFO in the western branch took data from the calibration
access registers and from the partitions' configuration outputs, both late,
and every class over the budget ended there. A probe of the skew report
showed that delaying the western branch by 0.05 to 0.15 ns leaves only the
MBIST ``bist_clear`` into partitions 2 and 3 over the budget (0.359 ns), and
that partitions later by 0.01 ns or more then pass it too. The layout tool's
own tree repair (``repair_clock_tree -no_timing``) was tried on the routed
top in a scratch session: its round took the ``clk_core`` skew from
372.9 ps to 511.4 ps by its own measure and was undone.

The top's ECO clock step therefore balances the top's main branches on the
extracted wires before the partition pins, and the partition pins' chains
aim 0.035 ns past their gap with a ``buf_4`` as the last stage where that
comes nearer (commit 05e4ca2). A first version also allowed a ``buf_2``,
which gave partition 2 0.04 ns more than the ECO's estimate once extracted
and left 0.359 ns between its ``cfg_rvalid`` and the response FIFO; it is
not used.

.. list-table::
   :header-rows: 1

   * - Slow corner
     - First layout
     - Branch balance
   * - Flat ``clk_core`` skew (timer)
     - 0.380 ns
     - 0.351 ns
   * - Partition to partition
     - 0.346 ns
     - 0.350 ns
   * - Partition to top
     - 0.371 ns
     - 0.328 ns
   * - Top to partition
     - 0.359 ns
     - 0.308 ns
   * - Top to top
     - 0.380 ns
     - 0.289 ns
   * - Top's registers, late arrival
     - 2.616 to 2.890 ns
     - 2.716 to 2.890 ns
   * - Flat setup / hold
     - +0.031 / +0.058 ns
     - +0.031 / +0.057 ns

The ECO put one ``buf_8`` ahead of the western branch, which its estimate
read as 0.169 ns and the extracted layout as 0.095 ns, and a ``buf_4`` as the
second stage ahead of partitions 1 to 3.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
05e4ca2 with an empty ``build/`` and the lock beside it, from 18:30 to
19:42 (71 min with the layouts), with the CI run of the same commit beside
it from 18:31 to 18:42. Its final DEFs are partition 07ad0640... (release
1.5's) and top 8936a8ae..., the working layout's byte for byte.

::

   signoff-feedline           pass  SIGNOFF PASS eq_feedline: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff-top                pass  SIGNOFF PASS eq_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff-flat-timing        pass  flat timing: 12 passed, 0 failed
   signoff-scan               pass  scan: 32 passed, 0 failed
   signoff-xprop              pass  xprop: 23 passed, 0 failed
   signoff-mbist              pass  mbist: 35 passed, 0 failed
   signoff-layout             pass  layout: 59 passed, 0 failed
   report-skew-pairs          pass  skew pairs: worst 0.350 ns, as the timer reads
   signoff-antenna            pass  antenna eq_top: 0 violations, worst metal ratio 197.9 (Metal4), 0 within the margin, deck 25.1 min

The top's figures: setup +0.127 / +0.660 / +0.820 ns and hold +0.262 /
+0.160 / +0.090 ns at the slow, typical and fast corners, shift and capture
setup +0.776 ns, IR drop 0.754%, 178.5 mW at the workload, 24,425 placed
cells (15,892 after synthesis, 3,116 registers), coverage 99.8% of lines and
99.3% of branches, mutants 28 of 30 and 20 of 20. The crossings check passed
17 of 17 items with the results' new synchroniser entry. The partition's
figures are release 1.5's. The run wrote both levels' figures to
``runs/signoff.csv`` (commit 25b3c5d).

The mutant draw of the top moved with the TAP's RTL: the survivor that
ignores the mask at the BIST enables of feedline 0's delay line, equivalent
as before, is now number 24. The partition's draw is unchanged.

Release bars and hand-off
-------------------------

The same checkout, moved to commit 25b3c5d (the constraints' new comments
and the record run's figures and pictures), rebuilt the top with ``make
layout`` to the same DEF, since the constraints' comments change the
stages' inputs but not the layout. ``make signoff-feedline signoff-top
SIGNOFF_FLAGS=--release`` then ran from 19:51 to 20:08:

::

   SIGNOFF PASS eq_feedline: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS eq_top: 31 passed; not applicable: frozen, rebuilt, faults

The record check passed 17 of 17 and 19 of 19 items. At the release bars
the partition's control mutants count 18 of 20 (bar 14), since mutants 93
and 98 are caught only by the port bench, and the kit's extra DRC rules are
not run on a release of over 10,000 cells. In the same checkout ``make
handoff`` passed 210 of 210 checks, ``make integration-tables`` wrote the
tables from the new layout, and ``make check-signoff-cases`` found every
own check failing on its bad input (12.6 s).

Not run
-------

- The abort case at 3 MHz was seen to fail only on a hand-edited RTL, not
  on a mutant of the sign-off command.
- The case where the TAP misses both edges of done at a slow ``tck``
  (release notes, "Known limits") was run only as a probe of the TAP's unit
  bench, not committed: at 3 MHz, start written during a core reset of 27
  ``clk_core`` cycles after a finished run stayed set after the abort
  (MBIST_CTRL read ``7ff``), and MBIST_STATUS read done 1 and aborted 1.
  With release 1.5's TAP and controller the status read done 1 and aborted
  0, the finished run's result. It is not in the project's tests, since it
  fails on both releases and the TAP's behaviour is kept.
