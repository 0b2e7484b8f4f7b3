Top: placement on the partition views
======================================

The top ran from synthesis through detailed placement (``make place-top``)
on the views of the placed partition, with the functional constraints at
the slow corner: 5% derates, 0.21 ns setup uncertainty, ideal clocks, scan
swapped and stitched, clock gates as instantiated.

Partition views
---------------

``make views-feedline`` writes the abstract and the slow, typical and fast
Liberty views from the placed partition, one session per corner, from its
functional constraints without the port drivers and without the case on
``scan_en``, so that the scan inputs keep their checks. The supply pins are
the TopMetal1 straps, and every layer up to TopMetal1 is blocked over the
block. The partition is placed but not routed, so every figure below that
passes through a partition rests on estimated wires and an ideal clock, and
is an estimate. The clock-to-output of ``dac_data[0]`` at the smallest load
reads 0.416 ns slow, 0.259 ns typical and 0.174 ns fast, so each corner got
its own delays.

Synthesis
---------

With the partitions timed by their slow view instead of black-box guesses,
the top's own logic came to 15,423 cells (719 buffers, 2,822 flops) and
251,563 um2, against 15,339 cells and 250,005 um2 before. The synthesis
report reads -4.28 ns on the calibration FTW adders
(``u_cal_engine.cal_ftw`` to ``u_cal_correlator.phase_early``) with its own
long-wire estimate, and -1.59 ns by the layout estimate. Placement met both.

First runs
----------

- The pin placement after global placement stopped on ``dac1_data[9]``
  (``PPL-0216``, no free Metal2 track at the south edge). The DAC ports lie
  under the partitions, whose abstract blocks Metal2 once they are placed.
  They are now placed and fixed in the floorplan, before the partitions, and
  the later pass leaves them. Port buffers are off, since a buffer for a DAC
  port could only stand in the strip, over a millimetre away.
- The grid of the strip was cut off from that of the partitions
  (``PSM-9098``, the banks' supply pins and the strip apart from the main
  part). The grid draws its TopMetal1 feeders only over rows, and the
  channels had lost theirs. With the channel rows kept, the grid could not
  fit a feeder pair of 6 um straps 4 um apart in the channel next to the
  partitions' TopMetal1 blockage (``PDN-0179``). Straps of 5 um, 3 um apart,
  fit in all three channels and join the strip to the partitions.
- The flow check found the lockup latches and their tie cells without
  supplies, because the stitch runs after the grid. The stitch now ends with
  a global connection, at both levels.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - First complete run
     - Grid joined
   * - setup WNS (ns)
     - 0.229
     - 0.212
   * - setup TNS (ns)
     - 0.000
     - 0.000
   * - hold WNS (ns)
     - -0.629
     - -0.631
   * - chains
     - 17 x 424, 11 x 423
     - 17 x 424, 11 x 423
   * - lockup latches
     - 30
     - 29

The worst setup paths are the calibration banks' collars, as in the
partition, ahead of a partition's reset input and the stream's ready:

.. code-block:: text

   u_cal_bank0.u_collar.a_all_ones$_DFF_PP0_/D    6.58  6.37  0.21 (MET)
   u_cal_bank1.u_collar.a_all_ones$_DFF_PP0_/D    6.58  6.35  0.23 (MET)
   u_feedline3/rst_core_n (eq_feedline)           4.12  3.86  0.25 (MET)
   u_cal_bank1.u_collar.a_any_one$_DFF_PP0_/D     6.55  6.25  0.30 (MET)

The table of runs gives the area of the top's own cells and the two banks,
without the partitions. The die is 3,835.20 x 1,466.64 um and the logic region is at 46.8% after the
scan swap and 48.7% after placement (the specification's floorplan section
gives the cause). Of the 2,693 scan flops, 1,696 make up the top's own four
chains and 997 head the 24 partition chains, 41 or 42 each, taken from the
strip above each partition. The lockup latches are 24 at the partition
inputs and 5 at changes between ``clk_rx`` and ``clk_core``. The 129
``tck`` flops stay off the chains. Floorplan and placement took 22 s on 6
threads, the views 30 s.

Checks
------

- ``make check-floorplan-top`` passed, and ``make check-floorplan-cases``
  saw it fail thirteen targets on its bad case.
- ``signoff run --early`` gave SIGNOFF PARTIAL with lock, exceptions,
  constrained and sdc passed at both levels, on the placed DEFs. It notes that
  ``rst_core_n``, ``rst_rx_n`` and ``trst_n`` are timed by their maximum delay
  alone.
- ``make check-flow-top`` fails on one unconstrained endpoint,
  ``u_core_reset.u_sample.meta/D``. The reset pin reaches the sampler's first
  stage with no input delay, so the maximum delay from the reset ports has
  no arrival to start from in the layout tool. The constraints were left as
  they are, since the sign-off command counts the path as constrained.
- Not run: global routing, the clock tree, hold repair, the typical and fast
  corners at the top, and the shift, capture and BIST modes.
