Release 1.4: the DAC format ECO
===============================

Release 1.4 adds the DAC format register (0x132 of each feedline) to the
release 1.3 layouts as an ECO. The frozen sources and flow scripts are
unchanged, and ``make`` still rebuilds the release 1.3 final DEFs byte for
byte (partition sha256 cad9f349..., top 0d65b7a7...). The change is three
patches in ``eco/patches/`` (RTL, benches and model, the four-state bench of
the netlist checks), applied to a copy in ``build/eco/src``, and a script on
the release 1.3 databases.

The logic change
----------------

- Partition: the register and its decode, bit 0 of the read value, and an
  XOR on bits 15 and 31 of the DAC register's input.
- Top: the configuration decoder accepts 0x132 for targets 0 to 3. In
  release 1.3 it answered status 1 there and never passed the access on, so
  the top's netlist has to change too.

How the ECO is made
-------------------

The patched copy is synthesized with the release's script and settings and
with the record of release 1.3's choices (``eco-choices-*``,
``eco-synth-*``; section "The reference netlist" below). The cone search
(``eco/cones.py``) simulates the routed
release layout and the new netlist on the same 65,536 patterns, drawn at
eight densities, with free values at every register, macro output and input
port paired by name. Registers and outputs whose input differs are the
changed points. A net of the new netlist whose values equal a net of the
layout is taken from the layout; the rest is copied.

- Partition: five changed points (the new flop's data and reset, the read
  value's bit 0, DAC bits 15 and 31), and the data inputs of the complex
  gain's 32 product registers, whose cones are taken whole from the new
  netlist although they compute what the layout's compute (``--rebuild``,
  section "The product cones"). The cone search copies 3,620 cells; the
  release's 3,883 cells that lose their loads, the old product cones with
  their buffers and the 11 gates of the old read mux, are removed. The new
  flop takes the clock leaf and scan enable of the nearest flop and follows
  it in chain 1 (383 flops, the other five 382).
- Top: the address 0x132 reaches the decoder's registers in about one
  pattern in 65,536, so the counterexamples of a register-by-register
  comparison of the two synthesized tops join the patterns. Of 203 changed
  points none needs its own cone: ten nets of the old decoder hand the
  loads that lead to changed points to nets copied from the new netlist (54
  cells), and 24 cells lose their loads. Each proposed patch is written as
  a netlist and compared with the new netlist; its counterexamples join the
  next attempt, and the third is proved equal.

The layout script (``eco/layout_eco.tcl``) adds the cells, removes those
that lose their loads, places the new ones with every other cell locked,
routes again every net whose pins changed (incremental global route,
detailed route), repairs antennas and fills. A few new cells are legalized
at the middle of the pins that they connect. The partition's 3,620 are
first spread by timing-driven global placement over the room that the
removed cells and the rest of the core leave, at the flow's density of
0.62, and repaired for setup on the placement's wire estimate, aiming
0.7 ns past the clock, with the release's cells held untouched and locked.
A repair on the extracted wires follows (``eco/repair_eco.tcl``): buffers
where a net needs them, and sizes. In the partition it holds the release's
cells too. At the top it may size release cells; one that would no longer
fit its place takes back its size and place and is held, and the repair
runs again, for up to three rounds.

The reference netlist
---------------------

The sign-off command proves the ECO's final netlists equal to the
resynthesized patched RTL, its reference. Release 1.3's synthesis rebuilds
its netlists byte for byte, so the reference is built in two steps, both
with the release's synthesis script and settings unchanged:

1. ``eco-choices-feedline`` and ``eco-choices-top`` run release 1.3's
   synthesis again on its own sources and write the record of how it built
   its operators. Each checks that the netlist it wrote is release 1.3's,
   byte for byte, and fails otherwise; at low effort it does fail
   (``make check-signoff-cases``). In the record run both levels matched
   (6 s and 5 s).
2. ``eco-synth-feedline`` and ``eco-synth-top`` build the patched sources
   with that record. At the partition 54 of 58 operators follow it, at the
   top 33 of 33 (the synthesis log's counts; registers keep their names and
   polarity under the release's register policy, and the log gives no count
   of them).

The partition's reference is byte for byte the netlist that synthesis gave
without the record (the reference of the earlier record and release-bar
runs): the record changes nothing there. The four operators that do not
follow it are the complex gain's two rotation sums (``rotated_i`` and
``rotated_q``, each the sum of two 16 x 13 products, which the product
registers ``out_i`` and ``out_q`` take) and the sums of products of two of
the four mixers. Probes on scratch copies of the patched RTL (working
build, not committed) show what makes them new: the record is followed by
all 58 operators when only the register, its decode and its read value are
added, and when the change only holds DAC bits at 0 or passes the
datapath's values; 54 follow whenever a DAC bit can be 1 where the
datapath does not drive it, as the inverted sign bits are during MBIST,
when the word is 0 before the inversion. The same function written in
another form gives the same netlist.

The project's cone comparison (``eco/cone_compare.py``, step
``eco-cones-feedline``) gives each net of a cone a key from the truth tables
of the cells that drive it, down to registers and ports, so that buffering,
sizes and the order of like pins do not count. The project's netlist
comparison with the equivalence checker cannot serve here: it pairs
registers one to one, and the reference has the new register, so it ends
without an answer. Rows from the record run, but for the first, third and
fourth, run by hand on the working build:

.. list-table::
   :header-rows: 1

   * - Netlists compared (product cones of ``out_i``, ``out_q``)
     - Cones that match gate for gate
     - Cells in the cones
     - Reference nets found in the other
   * - Release 1.3 netlist against itself (check of the comparison)
     - 32 of 32
     - 3,728 and 3,728
     - 3,479 of 3,479
   * - Reference against release 1.3's netlist
     - 0 of 32
     - 3,659 and 3,728 (``out_i[0]``: 1,962 and 1,992)
     - 48 of 3,444
   * - Reference against release 1.3's final layout
     - 0 of 32
     - 3,659 and 3,922
     - 51 of 3,444
   * - Release 1.3's netlist against its own final layout
     - 0 of 32
     - 3,728 and 3,922
     - 1,229 of 3,479
   * - Reference against the ECO'd final layout (``eco-cones-layout-feedline``)
     - 0 of 32
     - 3,659 and 3,787
     - 1,267 of 3,444

The reference's products share with release 1.3's little more than their
inputs. The last two rows measure how much of a netlist's structure its
layout keeps after the timing repairs: the ECO'd layout keeps as much of
the reference as release 1.3's layout keeps of its own netlist.

Three attempts
~~~~~~~~~~~~~~

1. The record, as above. The reference and therefore the ECO are those of
   the release-bar run of commit 56cf38e, byte for byte (partition ECO DEF
   a73a63e3... in that build), where the sign-off command left the 32
   product registers undecided after 2,106 s (release 1.4 sign-off record,
   section "Run at the release bars"). Not run again.
2. The record with the four operators' entries re-keyed: on the working
   build (not committed), the four lines of the record took the keys that
   the patched build gave those operators and kept release 1.3's times,
   prices and forms. All 58 operators then followed, but the rotation sums
   were still planned otherwise (15,145 and 15,138 um2 against release
   1.3's 15,486 and 15,479 um2) and no product cone matched (``out_i[0]``:
   2,004 cells against 1,992). A change that keeps all 58 operators
   following without any re-keying (bits held at 0) also left 0 of 32
   cones matching. Following the record does not fix a product's gates, so
   this attempt was not taken to a layout.
3. The layout takes the reference's product cones, the step in this record.
   The sign-off command's ``equiv`` then passed 6 of 6 items in 13 to 34 s
   on trial layouts of the working build, and in the record run (section
   "Results").

The product cones
-----------------

Trials on the working build led to the placement and repair above:

- Copied cells legalized at the middle of their pins, as for the small
  ECOs, heaped up: the legalizer moved 1,639 of them up to 148 um and the
  incremental global route left 13,967 tracks of overflow. Spread by global
  placement at the flow's density the overflow was 89 tracks and detailed
  routing ended clean.
- Repaired on the extracted wires alone, the copied cones stayed 0.45 to
  0.64 ns short of setup (from 0.80 to 1.24 ns before the repair), the new
  netlist's cells being those of synthesis, sized for its estimate. A
  setup repair on the placement's wire estimate that could touch every
  cell resized 6,612 cells and removed 1,258 buffers across the partition;
  held to the new cells it closed the estimate but left 0.6 ns on the
  routed wires. Timing-driven spreading and a margin of 0.7 ns on the
  estimate leave some 0.15 ns for the repair on the routed wires, which
  closes it.
- Where the copied cones reused the release's buffers behind their input
  registers, the final repair upsized those buffers and the legalizer
  moved them: four buffers and a flop of ``u_gain`` (which sits on the
  clock tree) with the release's cells free, four buffers with its flops
  held. With no release cell reused in the cones and every release cell
  held, the repair closes setup on the ECO's own cells and no release cell
  moves.

Results
-------

From the whole record run of commit 1352adf (release 1.4 sign-off record,
section "Record run with the reference of release 1.3's choices"), release
1.3 and release 1.4 judged side by side from one clean build. Release 1.3's
final DEFs came out byte for byte (partition cad9f349..., top
0d65b7a7...); the ECO's are partition 1a9808a0... and top c5191058....

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition 1.3
     - Partition 1.4
     - Top 1.3
     - Top 1.4
   * - Cells added / removed / resized / moved (frozen)
     -
     - 3,834 / 3,883 / 0 / 0
     -
     - 78 / 24 / 11 / 0
   * - Nets routed again (frozen)
     -
     - 8,216
     -
     - 215
   * - Placed cells
     - 37,843
     - 37,794
     - 23,456
     - 23,510
   * - Setup, slow / typical / fast (ns)
     - +0.053 / +0.948 / +1.349
     - +0.054 / +0.981 / +1.359
     - +0.112 / +0.643 / +0.807
     - +0.112 / +0.643 / +0.807
   * - Hold, slow / typical / fast (ns)
     - +0.304 / +0.173 / +0.086
     - +0.304 / +0.175 / +0.088
     - +0.251 / +0.140 / +0.074
     - +0.250 / +0.140 / +0.074
   * - Flat timing, setup / hold worst (ns)
     -
     -
     - +0.051 / +0.079
     - +0.052 / +0.079
   * - ``clk_core`` skew, slow (own, ns)
     -
     -
     - 0.324
     - 0.326
   * - Static IR drop
     - 0.047%
     - 0.048%
     - VDD 0.750%
     - VDD 0.751%
   * - Current density, Metal1 at 1.25 times
     - VDD 19.9%, VSS 20.4%
     - VDD 19.9%, VSS 20.5%
     - VDD 17.8%, VSS 17.2%
     - VDD 17.8%, VSS 17.2%
   * - Antennas, worst metal ratio (own)
     - 195.7
     - 195.7
     - 198.7
     - 198.7
   * - Power at the workload (mW)
     - 36.54
     - 36.62
     - 176.57
     - 176.88
   * - Scan chains (own)
     - 6 of 382
     - 5 of 382, 1 of 383
     - 28 of 423 to 424
     - 28 of 423 to 425
   * - Hold buffers and delay cells (own)
     - 0.41%
     - 0.41%
     - 2.98%
     - 3.01%
   * - Equivalence with the reference (``equiv``)
     - 2,292 of 2,292 registers
     - 2,293 of 2,293 registers, 590 s
     - 2,824 of 2,824 registers
     - 2,824 of 2,824 registers, 154 s

The frozen check passes at both levels: ports, pins, pin order, outline and
clock tree at both, placement at the top with its 24 removed cells listed,
and the new flop at the partition's clock tree. The ECO's goals, restated
before the run (cells added, removed, resized and moved, nets routed again,
and setup and hold within 0.05 ns of release 1.3), pass at both levels.

Time of each step in that run:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Release 1.3 layouts, rebuilt (``make layout``)
     - 239 s
   * - Patched sources; choices of release 1.3, partition and top
     - 1 s; 6 s, 5 s
   * - Synthesis of the partition with the record, comparison of its
       product cones
     - 8 s, 3 s
   * - Partition cones, layout ECO with repair, finish, views, comparison
       of the layout's cones
     - 13 s, 40 s, 15 s, 11 s, 6 s
   * - Synthesis of the top with the record, comparison with release 1.3's
     - 7 s, 6 s
   * - Top cones (three attempts, each proved or refuted)
     - 181 s
   * - Top layout ECO with repair, finish
     - 28 s, 47 s
   * - Hand-off views of release 1.4 (210 checks)
     - 148 s

Decisions
---------

- Patches checked on patterns alone were wrong. The first top patch, four
  decoder nets with new drivers, matched the new netlist on every pattern
  and failed the sign-off command's equivalence on 181 registers. The cone
  search now compares each patch with the new netlist; at the top the
  first attempt is refuted and the second, with the refutation's 16
  counterexamples among the patterns, is proved equal.
- One copied cone for each of the top's 220 changed registers was proved
  equal too, after four attempts, but took 638 cells and left the top
  several nanoseconds short of setup before repair. In the first release
  1.4 runs two nets with new drivers took 22 cells. The top's reference is
  synthesized against the partition's views, which the rebuilt product
  cones change; its decoder's gates differ with them, and the patch is now
  ten nets with new drivers and 54 cells, proved in the third attempt.
- Only the loads that lead to a changed point move to the new net. A repair
  that could not resize release cells left an earlier patch 0.85 ns short
  on the top registers' write enable; the repair now upsizes release cells
  that still fit where they stand. Putting back the cells that the
  legalizer had to move, and repairing again, did not converge for that
  patch (859 buffers after four rounds), as the repair sized the same cells
  again. A cell put back is now held in the rounds that follow: with the
  final patch one buffer is put back in the first round, the second closes
  setup, and the repair resizes 11 release cells and moves none.
- The repair keeps the constraints' own limits. Repeating the release's
  last repair at a slew of 0.7 ns rebuilt 75 nets that the change does not
  touch.
- The partition's patch is not compared in the cone search: the comparison
  of its netlist with the new one did not finish in 10 minutes when the
  multipliers differed in structure (see the sign-off record). It rests on
  the patterns, the sign-off's ``equiv`` and ``rtl`` checks and the
  gate-level runs.
- The product cones are taken from the reference, not the reference made
  like the layout: the reference is what synthesis builds from the patched
  RTL with the release's record, and the sign-off command compares the
  layout with it. The ECO grows from 33 cells to 3,834 at the partition,
  all in the complex gain and the changed cones, with the release's other
  cells where they stood and its clock tree kept.

Checks that failed once on a bad input: the netlist comparison refuted the
first top patch; the four-state check of release 1.4 fails on the release
1.3 netlists (``make check-signoff-cases``, status 1 at 0x132); each new
testbench check failed on a defect made for it in a scratch copy of the RTL
or bench (13 kinds, recorded with the bench patch's commit). The choices
step fails when release 1.3's synthesis runs at low effort, whose netlist
is not the release's, and the count of operators that follow the record
fails on release 1.3's own synthesis log, which has none (both in ``make
check-signoff-cases``). The cone comparison is a report, not a check; it
finds 32 of 32 cones equal between a netlist and its byte-for-byte rebuild
and 0 of 32 against the reference.
