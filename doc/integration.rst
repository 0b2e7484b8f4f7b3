Integration notes
=================

``eq_top`` is a hard block of 3,929.28 x 1,512.00 um that holds four copies
of the partition ``eq_feedline`` in a row above the DAC strip, the stream,
calibration and test logic in the strip above them, and a 250 x 250 um
keep-out at its north-east corner. These notes are for the chip team that
places it. Ports, registers and behaviour are in the interface document
(Cambrian-EQ interface), and the design is in the specification
(Cambrian-EQ specification).

Every layout figure below comes from the final layout of release 1.6, as
built and judged by the record run of its sign-off (record "Release 1.6:
layout and sign-off"). Its top DEF has sha256 ``8936a8ae``, and its
partition ``07ad0640``, which is release 1.5's partition. ``make handoff``
ran in the same checkout after the sign-off, kept every layout stage by its
stamp and wrote its views from those layouts, so the partition's timing
views in the hand-off are the files that the top's sign-off read. Currents
and IR drop come from the IR-drop run of that sign-off. The tables under
"Layout tables" are generated and name their own sources. Release 1.6 keeps
release 1.3's outline, floorplan and power grid, so every pin keeps its
edge, but the pin placer set the positions along each edge afresh: 154 of
the 344 pins moved by up to 80 um against release 1.5, which had moved them
by up to 123 um against releases 1.3 and 1.4 (table "Pin map").

Hand-off views
--------------

``make handoff`` builds both levels from a clean checkout and writes their
views into ``build/handoff/``, one folder per level. The views are never
committed.

.. list-table::
   :header-rows: 1

   * - View
     - ``eq_top/``
     - ``eq_feedline/``
   * - layout
     - ``eq_top.gds``, with the partition and all SRAMs merged in
     - ``eq_feedline.gds``, with its two SRAMs merged in
   * - abstract
     - ``eq_top.lef``
     - ``eq_feedline.lef``
   * - timing
     - ``eq_top_<corner>.lib`` for ``slow``, ``typ`` and ``fast``, each
       written in a session of its own corner
     - ``eq_feedline_<corner>.lib``
   * - clock insertion
     - ``eq_top_<corner>.insertion``
     - ``eq_feedline_<corner>.insertion``
   * - netlist
     - ``eq_top.v``, final, with scan
     - ``eq_feedline.v``, final, with scan
   * - parasitics
     - ``eq_top_<corner>.spef``
     - ``eq_feedline_<corner>.spef``
   * - constraints
     - ``eq_top_<mode>.sdc`` for ``func``, ``shift``, ``capture`` and
       ``bist``
     - ``eq_feedline_<mode>.sdc``
   * - scan
     - ``chains.txt``: chain, scan-in port, scan-out port, length and the
       ordered flops
     - ``chains.txt``

The corners are ``slow`` (1.08 V, 125 C), ``typ`` (1.20 V, 25 C) and
``fast`` (1.32 V, -40 C, the SRAMs at -55 C). The timing views are written
from constraints without the port driving cell, which the model would
otherwise count into every arc. The constraints of each mode are the
project's own, read on the final layout with its slow parasitics and written
back, so that every port delay is a fixed value against a named register
clock pin (the register nearest the mean clock arrival) and no project
procedure is needed to read them.

The partition's abstract, timing views, parasitics and insertion files are
copies of the views that the top was built with and that the top's sign-off
read for its four partitions, and the partition GDS is the one that the
top's GDS merges. ``make handoff`` compares each copy with its source and
with the files that the top's sign-off configuration names, and fails on any
difference.

``build/handoff/manifest.csv`` lists every view with these columns:

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``file``
     - path below ``build/handoff/``
   * - ``bytes``, ``sha256``
     - size and checksum of the file as handed over
   * - ``stage``
     - the make stage that wrote it (``finish-top``, ``views-feedline``,
       ``handoff`` and so on)
   * - ``inputs_hash``
     - the start of the content hash in that stage's stamp, which names the
       run, empty for the hand-off's own views
   * - ``log``
     - the log of the step that wrote it
   * - ``commit``, ``tree``
     - the checkout's commit when the hand-off ran, and ``dirty`` if it held
       uncommitted changes
   * - ``checks``
     - what the hand-off verified on the file

Before the manifest is written, ``make handoff`` checks every view and fails
if one is missing, empty or does not read back. A step that cannot run
counts as failed. Its log is ``build/handoff/work/check.log``.

- Every master that the DEF places is in the GDS with shapes, under one top
  cell of the level's name.
- The abstracts are read by the router with the technology LEF, their size
  equals the die and every pin has a shape.
- Each Liberty file loads in OpenSTA with the level's cell, the corner's
  nominal voltage and one pin for each signal pin of the abstract.
- The netlist, each corner's parasitics and each mode's constraints are read
  together by OpenSTA at every corner and mode (24 sessions) with no message
  other than the parasitics of physical-only cells, and the netlist has as
  many ports as the abstract has signal pins.
- The writing sessions report no error, and the written constraints hold no
  script.

The GDS writer stamps the date into the file, so the GDS checksum changes
with every build. For release 1.1, with the dates left out, the hand-off's
GDS of both levels matched record for record the GDS that the finish stage's
rerun wrote; that comparison was not repeated for releases 1.2 and 1.3. That
GDS was not compared with the copy that the sign-off checked.

Pins
----

Every signal pin sits on the outline, and the pin map under "Layout tables"
gives each port's edge, layer, position and pitch.

- North edge, west of the calibration banks: scan and test pins, then
  ``clk_core`` and ``rst_core_n``, then the TAP, all on Metal2.
- East edge, between the east partition and the keep-out: ``clk_rx``,
  ``rst_rx_n`` and the ADC port on Metal3.
- South edge: the four DAC ports on Metal2, each right under the partition
  that drives it.
- West edge, above feedline 0: the upstream and response streams on Metal3.

Each port has a buffer next to it in the block. The supply pins are the
TopMetal2 taps described under "Power".

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``, ``bist``
     - ``shift``, ``capture``
     - Relation
   * - ``clk_core``
     - 140 MHz (7.142 ns)
     - 25 MHz (40 ns)
     - reference of every core port
   * - ``clk_rx``
     - 140 MHz (7.142 ns)
     - 25 MHz (40 ns), in phase with ``clk_core``
     - asynchronous to ``clk_core`` in functional use, and frequency-locked
       to it for calibration
   * - ``tck``
     - 20 MHz at most (50 ns)
     - 20 MHz at most
     - asynchronous to both

In functional use ``clk_rx`` may run from its own source, and the receive
FIFO carries the samples across. A calibration sweep needs ``clk_rx``
frequency-locked to ``clk_core`` (one reference, any phase). With a
free-running ADC clock the FIFO overflows or runs empty during a sweep, and
the affected points are flagged. In scan shift and capture the tester drives
``clk_core`` and ``clk_rx`` from one source in phase at 25 MHz, and the two
are timed together, so the chip must route both with matched delay to the
block's pins in test.

The port budgets count from the mean clock arrival at the block's own
registers, which the insertion files give for each corner (table "Clock
insertion"). The chip's registers that talk to the block should be balanced
against that arrival. The Liberty models carry the clock's arrival inside
the block in their arcs, with no source latency.

The resets are asynchronous and low-active. Each is asserted asynchronously
and released through a synchronizer in its own domain, and in
``test_mode`` the synchronizers are bypassed so that the tester drives them.
The least low times, with the clocks running, are those of the interface
document (section "Clocks and resets"):

.. list-table::
   :header-rows: 1

   * - Reset
     - Least low time
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
   * - ``rst_rx_n``
     - 16 cycles of ``clk_rx`` and 16 cycles of ``clk_core``
   * - ``trst_n``
     - 4 ``tck`` cycles

DAC format
----------

From release 1.4 each feedline's DAC words are two's complement or offset
binary, set by its own feedline register:

.. list-table::
   :header-rows: 1

   * - Address (targets 0 to 3)
     - Name
     - Access
     - Reset
     - Description
   * - 0x132
     - ``dac_format``
     - RW
     - 0
     - bit 0: 0 = two's complement, 1 = offset binary. Bits 31:1 read 0.
       New in release 1.4.

In offset binary the sign bit of each sample (bits 15 and 31 of
``dacN_data``) is inverted, and a quiet feedline gives 0x8000_8000, which is
midscale on both samples, also through an MBIST run. The register keeps its
value through the run, so MBIST needs no action at the serializer.

No pin or strap sets the format. A core reset clears ``dac_format``, so during every core reset and
from then on until the host writes the register, ``dacN_data`` carries two's
complement words, zeros (0x0000_0000) while no tone plays. A serializer set to offset binary reads that
word as negative full scale on both samples. The chip must therefore hold
the output of such a serializer off from power-up, and again from every core
reset, until the host has written 1 to ``dac_format`` of its feedline and
the first word in offset binary has reached the port (Cambrian-EQ interface,
section "Feedline registers", gives that cycle). A serializer set to two's
complement needs no such hold.

Port budgets
------------

Every budget counts from the mean clock arrival of its clock at the block's
registers. An input's maximum is the time after that edge by which the
chip must have the data at the pin, and its minimum the time after the edge
before which the data must not change. An output's maximum is the time that
the chip's path from the pin to its register needs before the next edge, and
its minimum is the chip's hold requirement at the pin. The block meets its side
with every input driven by an ``sg13g2_buf_4`` and 20 fF on every output,
0.21 ns setup and 0.05 ns hold uncertainty on every clock, and 5% on-chip
variation on cells and wires.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - ``func``, ``bist`` (max / min, ns)
     - ``shift``, ``capture`` (max / min, ns)
   * - upstream stream, response ready
     - ``up_tdata``, ``up_tuser``, ``up_tvalid``, ``up_tlast``,
       ``rsp_tready`` in
     - ``clk_core``
     - 2.9 / 0
     - 16.0 / 0
   * - stream outputs
     - ``up_tready``, ``rsp_tdata``, ``rsp_tvalid``, ``rsp_tlast`` out
     - ``clk_core``
     - 2.9 / 0
     - 16.0 / 0
   * - DAC
     - ``dac0_data`` to ``dac3_data`` out
     - ``clk_core``
     - 3.2 / 0
     - 16.0 / 0
   * - scan and test controls
     - ``scan_in``, ``scan_en``, ``test_mode`` in, ``scan_out`` out
     - ``clk_core``
     - 2.857 / 0 (40% of the period)
     - 16.0 / 0
   * - ADC
     - ``adc_data``, ``adc_valid`` in
     - ``clk_rx``
     - 3.6 / 0
     - 16.0 / 0
   * - TAP
     - ``tms``, ``tdi`` in, ``tdo`` out
     - ``tck``
     - 20.0 / 0
     - 20.0 / 0
   * - resets
     - ``rst_core_n``, ``rst_rx_n``, ``trst_n`` in
     - own domain
     - at most 7.142 from the pin, no hold check
     - the same

The path from ``up_tuser`` to ``up_tready`` passes through the block in a
single multiplexer of registered flags, so the chip must keep to both stream
budgets on it. ``tdo`` changes on the falling edge of ``tck``. The written
constraints of each mode in the hand-off hold these budgets as fixed values.

Power
-----

The chip grid feeds the block at twelve TopMetal2 pins of 10 x 10 um, three
per net on each of the north and south edges, on the outermost full-width
TopMetal2 strap of that net. The straps are 10 um wide and run east to west
over the whole block, VDD and VSS in turn every 30 um, and they join the
partitions' TopMetal1 supply pins and the strip's TopMetal1 feeders below
them. Below the partitions, the DAC strip has a pair of 4 um TopMetal2
straps of its own (VSS at y = 1.5 to 5.5 um, VDD at 8.5 to 12.5 um), which
carry no taps. The table "Supply taps" gives each tap's position and
current.

At the workload (four feedlines with two full-scale tones each and a
calibration sweep) the block draws 178.5 mW at the typical corner in the
release 1.6 sign-off, 31.7 mW in the top's own cells and 36.69 mW in each
partition, about 149 mA per net. The requirement's 1.25 times the peak load
is about 186 mA per net, which the chip grid must deliver to the taps. The
table "Supply taps" gives each tap's share in the release 1.6 sign-off.

The block's IR-drop budget is 1.6% at the workload's power, 0.5% in each
partition and 1.1% in the top, counted from ideal supplies at the taps. The
release 1.6 sign-off measured 0.754% (VDD) and 0.753% (VSS) at the top and
0.049% in the partition's own sign-off. The chip grid's own drop up to the taps is outside this
budget.

Keep-out and routing layers
---------------------------

The keep-out is the 250 x 250 um square from (3,679.28, 1,262.00) to
(3,929.28, 1,512.00) um. It holds no cells, and the DEF blocks Metal1 to
Metal4 in it. No signal wire of the block enters it. Only the block's supply
crosses it, on TopMetal1 (eight 5 um feeders of each net) and TopMetal2 (the straps),
so Metal1 to Metal5 are free there for the chip's process monitor.

Outside the keep-out the block leaves no layer free. Metal1 carries the cell
rails, Metal2 to Metal5 the signal wiring, TopMetal1 the feeders and the
partitions' supply pins, and TopMetal2 the straps over the whole outline
(table "Layers"). Chip wiring must run around the block.

The GDS reaches 0.63 um beyond the north and south edges (the TopMetal1
feeders, with Metal5 to 0.31 um and Metal1 to 0.22 um) and 0.24 um beyond
the west and east edges (NWell and pSD of the edge cells). The chip's
placement must keep its own shapes clear of that margin.

Scan
----

The 28 chains are balanced to within 3% of each other. Chains 0 to 3 belong
to the top and chain ``4 + 6f + c`` runs through partition ``f``. Shift with
``test_mode`` = 1 and ``scan_en`` = 1 at 25 MHz. The TAP is not on the chains
and keeps its state during shift.

Known limits of the views
-------------------------

- The abstracts obstruct every layer over the whole outline, except the
  keep-out. The top's abstract covers Metal1 to TopMetal2, 0.63 um beyond
  the north and south edges. Its Metal1 to Metal4 obstructions are opened
  over the keep-out (the hand-off cuts the layout's layer blockages out of
  them), so a chip router can place and wire the process monitor there on
  those layers. Metal5 stays obstructed in the abstract, although the block
  has no Metal5 wire in the keep-out. The partition's abstract covers Metal1
  to TopMetal1, which leaves TopMetal2 to the top's straps.
- The Liberty models are extracted from the routed layouts and hold only
  the interface arcs. They leave out path exceptions with ``-through`` or
  ``-to``, which can only make them tighter, and they are written without
  the scan enable's case, so the shift arcs are kept and a timer may warn
  that tied ``scan_en`` pins can switch gates inside the model.
- The slow and fast parasitics are the one extraction with its capacitance
  scaled by 1.12 and 0.88. Resistance is not scaled, so they are estimates.
- The netlists leave out the physical-only cells (antenna diodes, fill and
  decap). The parasitics still name the antenna diodes, 1,299 at the top and
  155 in the partition, and OpenSTA warns and skips them.
- The written constraints name the register clock pin nearest the mean
  clock arrival at the slow corner, so they read only with the hand-off's
  netlist.
- The SRAM models are the kit's. At the fast corner they are characterized
  at -55 C beside the standard cells at -40 C.
- The power, the tap currents and the IR drop rest on typical data alone:
  the typical libraries, with the kit's typical SRAM models, at 1.20 V and
  25 C. No slow or fast power analysis was run, and the analysis is static.
- The block's clock tree balances each partition's registers against the
  top's own by the partition's mean insertion delay. Flat timing across both
  levels, with the partitions' own parasitics, passes in every mode and
  corner (setup +0.031 ns at the slow corner, hold +0.057 ns at the fast
  corner). The skew between connected ``clk_core`` registers is 0.351 ns at
  the slow corner, within the budget of 0.357 ns, between a tone's
  ``keep_count`` register and the copies of its clock gate inside a
  partition.
- In a two-state gate-level simulation whose internal core reset is low from
  time zero, the registers behind the partitions' clock gates take the
  reset at its second ``clk_core`` edge (Cambrian-EQ interface, "Clocks and
  resets").
  Hold ``rst_core_n`` low for 6 ``clk_core`` edges before reading the DAC
  ports there.

Sign-off checks
---------------

``make signoff`` runs the sign-off command on ``eq_feedline`` and then on
``eq_top``, and then the project's own checks below on the final layouts and
netlists of both levels. It prints one line for each step and fails if any
step fails. A step that cannot run, for a missing tool, file or report, a
time-out or an output it cannot read, counts as failed. The own checks read
the parasitics and the current files of the IR-drop analysis that the sign-off
command leaves in its run folders, so they are only meaningful after both
runs of the command.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - How measured
   * - flat timing
     - setup and hold slack not negative
     - the top netlist with the partition netlist linked into all four
       instances, the top's parasitics and the partition's read once for each
       instance, every mode's constraints at the slow, typical and fast
       corners, one session each with propagated clocks; every driven net
       except tie cells must carry parasitics
   * - scan shift
     - 6 chains in the partition and 28 at the top, measured lengths within
       3% of each other and equal to the chain file
     - a pattern shifted through every chain of the partition netlist alone
       and of the top netlist with its partitions, at zero delay
   * - floorplan and scan structure
     - as for the placed levels: 54% utilization at the floorplan (the top's
       logic region held at its least strip), at most 75% after layout, the
       keep-out empty and blocked on Metal1 to Metal4, every scan link
       unbroken and a lockup latch at each change between ``clk_rx`` and
       ``clk_core`` and at each entry into a partition
     - the final DEF of each level against its floorplan DEF and chain file,
       with the clock of every chain element traced through the clock tree
       to its port
   * - four-state reset
     - no control or DAC output unknown after reset
     - a short run of the top netlist with its partitions from an unknown
       state
   * - MBIST
     - every SRAM passes with the kit's models, and a faulty delay line in
       ``u_feedline2`` reports fail, port B and its first failing address
     - March C- started and read through the TAP on the top netlist
   * - hold buffers
     - under 8% of the standard-cell area of each level
     - cells named by hold repair and every delay cell, against all
       standard cells except fill, decap and antenna cells
   * - keep-out wiring
     - no Metal1 to Metal4 wire or via in the 250 x 250 um corner
     - every segment of the signal and supply wiring in the top's final DEF
   * - clock skew
     - at most 5% of the clock's period in each mode
     - the flat timing's skew between connected registers, uncertainty left
       out, with the insertion delay and the worst clock-pin slew reported
       beside it and held to the SDC's ``set_max_transition`` where one is
       set
   * - current density
     - at most 70% of the technology LEF's ``DCCURRENTDENSITY``
     - every segment of the IR-drop analysis, a wire's current over the width
       of its wire in the DEF and a via's current shared over the cuts of its
       array; a segment on no wire of the DEF (inside an SRAM pin) is taken at
       the layer's least width
   * - TopMetal2 spacing
     - 5 um between TopMetal2 lines where one of them is wider than 5 um
       and they run side by side for more than 50 um (the kit's TM2.bR)
     - the supply wires and pins of the top's DEF, merged, every line
       measured edge to edge along its run against the parts wider than
       5 um

``make check-signoff-cases`` runs every own check on a bad input of its own
in ``tests/cases/signoff`` and expects it to fail for the listed reason. The
four-state and MBIST cases are faults written into copies of the final
netlists: a response register without reset behind ``rsp_tlast``, and one
bit of the partition's first failing address tied low, which reports 0xA1 in
place of 0xA5.

Layout tables
-------------

.. include:: integration_tables.rst
