Release 1.2: antennas of the merged layout
==========================================

The top, eq_top, places four copies of the hardened partition eq_feedline
and two SRAMs of its own, and each partition holds two more. The
sign-off command judges antennas with the router's own check, which reads the
partition's abstract. That abstract carries no antenna areas, so a net that
crosses the partition's edge is seen in two halves: a gate behind a partition
input, or a top gate on a long top wire that a partition output drives,
counts none of the metal on the other level. The layout protects those nets
with an antenna diode (sg13g2_antennanp) beside each partition pin at the top,
1,196 for the four copies, besides the 92 diodes of the router's own repair
at the top and 159 inside the partition. No run had measured the merged GDS
until this one.

The check
---------

``make signoff-antenna`` runs ``scripts/antenna_check.py`` on each level. The
script derives a strict copy of the kit's KLayout antenna deck into its work
folder at run time and checks that every edit still matches the kit's file.
The kit's deck sets its diode flag on any net that holds more than 0.16 um2
of diffusion, reached through any metal, and then holds the gate to Ant.e
(20,000). Since every driven net reaches its driver's drain in the end, that
passes nearly all of the nets at issue. In the strict copy the flag is never
set, so every gate is held to Ant.b (200 on the cumulative metal ratio) and
Ant.d (20 on the via ratio). A layer's own ratio counts as zero only where
the net, as built up to that layer, already reaches a diode or a drain. A
metal ratio up to 220 may stand, as the sign-off command's closing notes for
ihp-sg13g2 allow on this form. The via, poly and contact ratios keep the
kit's limits.

Each marker is taken to the top cell, its instance is found from the cells'
placement boundaries and the final DEF, and its pin from the cell's own
layout and pin labels. The report gives the net's source and sink cells on
both levels and says whether the net crosses the partition's edge. The deck's
log also gives the worst gate of every layer and every gate whose metal ratio
is above 150. The check fails on any ratio over its limit, on any diode rule
marker, and when an input is missing, the deck stops or its report or log
cannot be read. A generated inverter with 600 um of Metal2 on its input fails
it with a ratio of 497.0, both alone and as two empty copies in a top whose
GDS the check must first merge, and the same inverter with a diode passes
(``make check-signoff-cases``).

The top's GDS already holds the partition's layout. Its eq_feedline cell has
the same 311,473 shapes on the same layers and the same 473,800 instances as
the partition's own GDS, and the script compares both before it runs. The
sign-off command does not merge either: it reads the top's GDS as it is and
holds each hardened macro's cell to that macro's own GDS. Note that the SRAM
cells in the top's GDS hold each of their shapes two to five times over, most
where several SRAM layouts share a cell. Their merged geometry equals the
partition's on all 1,022 cell layers, and a test cell with every shape drawn
twice gave the same ratio as the plain one.

Results
-------

Neither level has a violation. The strict deck gave no marker of any rule,
so no net reached even the kit's 200. The highest ratios are these:

.. list-table::
   :header-rows: 1

   * - Layer
     - eq_feedline
     - eq_top
     - Worst net at the top
   * - Metal1
     - 47.4
     - 47.4
     - an internal node of the coefficient SRAM (u_feedline3)
   * - Metal2
     - 128.9
     - 128.9
     - u_feedline3/_01380_
   * - Metal3
     - 188.9
     - 199.1
     - net5256
   * - Metal4
     - 188.9
     - 199.1
     - net5256
   * - Metal5
     - 195.7
     - 199.1
     - net5256
   * - TopMetal1, TopMetal2
     - 195.7
     - 199.1
     - net5256
   * - Via1
     - 0.5
     - 0.5
     - SRAM internal
   * - Via2
     - 1.1
     - 1.1
     - SRAM internal
   * - Via3
     - 1.4
     - 1.7
     - u_cal_access.sram_din[14]
   * - Via4 to TopVia2
     - 1.6
     - 1.8
     - u_cal_access.sram_din[14]

The kit's unchanged deck, run on the same files, also gave no marker at
either level, so both forms agree on this layout.

Nets near the limit
-------------------

At the top, 55 nets are above 150, the four copies of a partition net
counted once. The closest are top nets that the router had already split
with a short jump to Metal4:

.. code-block:: text

   near: 199.1 on net5256 at (1543.56, 1382.44); gate rebuffer4903/A (sg13g2_buf_1); source load_slew5260/X (sg13g2_buf_1); sinks (1): rebuffer4903/A (sg13g2_buf_1); inside one level
   near: 198.5 on net6385 at (3335.95, 1237.20); gate rebuffer3013/A (sg13g2_buf_2); source load_slew6512/X (sg13g2_buf_1); sinks (1): rebuffer3013/A (sg13g2_buf_2); inside one level
   near: 185.0 on net5591 at (1050.94, 1295.50); gate _18227_/B1 (sg13g2_a22oi_1); source rebuffer5595/Y (sg13g2_inv_2); sinks (4): _18227_/B1 (sg13g2_a22oi_1), partition_antenna_41/A (sg13g2_antennanp), u_feedline0/input766/A (sg13g2_buf_1), u_feedline0/ANTENNA_2/A (sg13g2_antennanp); crosses a partition boundary

net5256 runs 427 um on Metal3 from load_slew5260 to rebuffer4903. The router
lifted it to Metal4 for 2.5 um at 176 um from the gate, so the gate's side
keeps 176 um of Metal3 until Metal4 joins it to the driver's drain. That
gives 199.1. net6385 has 521 um of Metal3 and 3.4 um of Metal4, which points
to the same kind of jump. Both lie within the top alone and pass, but a small
change to either route would break the kit's limit. The fix at the cause is
the router's antenna repair with a ratio margin, so that its jump lands near
the gate, or a diode beside the gate.

net5591 is the closest net across the partition's edge. rebuffer5595 at the
top drives both the top gate _18227_ and the u_feedline0 input cal_amp[11],
whose diode partition_antenna_41 sits beside the partition pin, 340 um away.
The gate sits on about 210 um of Metal3 between two jumps to Metal4, and
neither the driver nor the pin's diode joins it below Metal4, which gives
185.0. It passes. Should it grow, a diode beside _18227_ is the fix, since
the pin's diode cannot protect a gate that far away on a lower layer. Two other crossing nets, the cfg_wdata[8]
inputs of u_feedline1 and u_feedline3, stand at 153.5 and 153.2 on the
partition's side.

Inside the partition, the highest nets are its input buffers (scan_in[2] at
195.7, cal_en at 195.0, env_data[10] at 188.9), measured with the partition
alone. At the top none of these gates comes above 150, because there the net
also reaches the pin's diode and its driver. Of the 216 gates above 150 at
the top (counting each copy), 6 lie on the three crossing nets named above.

Runs
----

All runs read the release 1.2 layout (commit 2815f77) from
``/var/cache/eq-rel-build``, which was not modified. The final DEFs have
sha256 d029d3cd... (top) and cad9f349... (partition), as recorded at the
release, and the GDS files 41b64fda... and 58c2b09a.... The runs used at most
four threads together, and the deck's deep mode kept each on one core for
most of its time.

.. list-table::
   :header-rows: 1

   * - Run (UTC, 2026-12-26)
     - Commit
     - Level
     - Deck time
     - Result
   * - 06:22 to 06:36
     - fcd3505
     - eq_feedline
     - 13.6 min
     - 0 violations, worst 195.7
   * - 06:22 to 06:59
     - fcd3505
     - eq_top
     - 36.3 min
     - 0 violations, worst 199.1
   * - 05:08 to 05:57, make
     - 457042a
     - both
     - 12.4 and 35.4 min
     - the same ratios
   * - 05:28 to 06:19, make
     - 422465b
     - both
     - 13.9 and 36.4 min
     - the same ratios
   * - 05:29 and 05:58, kit's deck
     - unchanged
     - both
     - 12.9 and 26.8 min
     - no marker

For the final runs we started the two commands of this make call side by
side, the top's with ``--threads 2``:

.. code-block:: text

   R=/var/cache/eq-rel-build
   make signoff-antenna FINAL_FEEDLINE_GDS=$R/eq_feedline/final/eq_feedline.gds \
     FINAL_FEEDLINE_DEF=$R/eq_feedline/final/eq_feedline.def \
     FINAL_TOP_GDS=$R/eq_top/final/eq_top.gds FINAL_TOP_DEF=$R/eq_top/final/eq_top.def \
     ANTENNA_THREADS=1 SIGNOFF_OWN=build/antenna/final

The two earlier make calls ran the levels in sequence and gave the same
ratios and nets. At 457042a the script named a worst gate inside an SRAM
"net unknown" and listed no nets near the limit, and at 422465b it counted
each copy of a partition net in that list. The commits after fcd3505 change
only a message, that list and the bad cases. The kit's deck ran from the
kit's own file, as ``klayout -b -r antenna.drc -rd input=GDS -rd
topcell=TOP -rd report=LYRDB -rd threads=1``.

Not checked
-----------

- Gates inside the SRAMs are checked as the kit drew them. Their worst node
  (47.4 on Metal1) is on no pin's net.
- The check holds a gate to its net as built up to each layer. It does not
  model the order of the process steps beyond that, nor charge from the
  substrate side.
- A marker that the deck reports in a placed cell, rather than in the top
  cell, holds for every placement of that cell. The script names the first
  placement that the report gives. No such marker came up in these runs.
