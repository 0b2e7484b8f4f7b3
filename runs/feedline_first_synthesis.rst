Feedline: first synthesis and outline
=====================================

The partition was synthesized flat at the slow corner (1.08 V, 125 C) with
the functional constraints, registers kept by name and polarity, and the
technology LEF for the wire estimate. Only ``IIR_SECTIONS`` was overridden,
for the counts below. The flow builds the RTL default.

Cell counts
-----------

``make counts-feedline`` gave these figures. Buffers are counted apart, and
the area is that of the standard cells before the scan swap. The two SRAMs
add 153,787 um2 in every case.

.. list-table::
   :header-rows: 1

   * - ``IIR_SECTIONS``
     - Cells
     - Logic without buffers
     - Flops
     - Cell area (um2)
   * - 1
     - 33,494
     - 32,817
     - 2,284
     - 405,513
   * - 2
     - 46,145
     - 45,305
     - 2,812
     - 546,774
   * - 3
     - 58,845
     - 57,673
     - 3,273
     - 684,895

Each IIR section costs about 12,700 cells and 138,000 um2. A build with the
hierarchy kept (not used by the flow) puts the rest of the two-section design
as follows: complex gain 5,100 cells, the four mixers 1,600 each, the delay
line 1,900, configuration 1,600, the ten sine tables about 400 each. Even at
one section the partition is well above the 19,000 cells of the plan, so the
outline below follows the real count.

Outline
-------

The outline is set at 54% utilization of the standard cells after the scan
swap plus both SRAMs, and 1.25 times as tall as wide. The RTL default became
one section after these counts. Its build (33,619 cells, 2,292 flops,
406,383 um2) gives:

- cells after the swap: 406,383 + 2,292 x (63.504 - 48.989) = 439,651 um2
  (``sg13g2_sdfrbpq_1`` against ``sg13g2_dfrbpq_1``)
- with the SRAMs: 439,651 + 153,787 = 593,438 um2
- core: 593,438 / 0.54 = 1,098,960 um2, so 937.6 x 1,172.0 um
- on the site grid (0.48 um) and row grid (3.78 um): 937.92 x 1,175.58 um,
  1,954 sites by 311 rows
- die, with 2.88 um and 3.78 um of margin on each side: 943.68 x 1,183.14 um
  (height over width 1.254), 53.8% utilization

The coefficient SRAM (702.83 x 136.97 um) lies flush west with its top
63.4 um below the north edge, and the delay line (419.95 x 136.97 um) under
it across a channel of 40.7 um. Both are placed on the row grid, which adds
the fractions of a row to the band and the channel.

The first outline, 1,054.08 x 1,319.22 um, was derived the same way from the
two-section build. Placed with the one-section RTL it gave 43.3%, which the
floorplan check failed. If the count moves by more than a percent again, the
outline is derived anew before RTL freeze.
