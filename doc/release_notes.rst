Release notes
=============

Release 1.6
-----------

Release 1.6 changes how the TAP shows the MBIST status. The partition's
sources and layout are release 1.5's, and the top is a new layout from the
sources, since the change adds 101 registers in the ``tck`` domain there.
The record of the layout and its sign-off is ``runs/release_1_6_signoff.rst``.

Changes since release 1.5:

- The TAP samples the MBIST results at every rising ``tck`` edge through
  two-flop synchronizers beside done's own, and shows them with done while
  the synchronized done is 1 and done was still 1 at the falling edge after
  the sample. Done reaches a status capture within 3 ``tck`` cycles of the
  controller setting it again (5 in release 1.5), and a capture still gives
  the whole status or all zeros across a core reset.
- The MBIST controller sets aborted one ``clk_core`` cycle ahead of done
  when it answers a core reset with an abort.
- The testbench's ``test=mbist`` captures the status at the first rising
  ``tck`` edge at or after 5,147 ``clk_core`` cycles plus 3 ``tck`` cycles
  from the Update-DR of start, at 20 MHz and at 3 MHz, and reads an abort at
  3 MHz. Both captures read all zeros on release 1.5's RTL.
- The top's ECO balances the two main branches of the top's clock tree on
  the extracted wires, and the chains ahead of the partition clock pins aim
  0.035 ns past their gap, with a ``buf_4`` as the last stage where that
  comes nearer.
- The interface and the production test note now say that a start written
  less than 5 ``clk_core`` cycles after ``rst_core_n`` rises can be
  answered with an abort, since such a start can also run.

The top's pins keep their edges, and 154 of the 344 moved along them by up
to 80 um against release 1.5 (Integration notes, table "Pin map").

Known limits of this release:

- The flat ``clk_core`` skew is 0.351 ns at the slow corner against a
  budget of 0.357 ns, on pairs inside each partition (a tone's
  ``keep_count`` into the copies of its clock gate).
- The TAP clears start only when it sees done rise. Where start is written
  during a core reset after a finished run, and done is low for less than a
  ``tck`` period (about 20 ``clk_core`` cycles after the shortest core
  reset, so with ``tck`` below about 7 MHz), the TAP can miss both edges of
  done. Start then stays set after the abort, which MBIST_STATUS shows, and
  the controller waits for start to fall, so the next run needs start
  written to 0 first. A probe of the TAP's unit bench at 3 MHz (not
  committed) showed it with a core reset of 27 ``clk_core`` cycles, and
  release 1.5 behaves the same.
- The tone gate's share of the reset term has no test of its own.
- The top's global route leaves 1,589 tracks of overflow into detailed
  routing, 12 edges with no free track, and detailed routing ends with no
  violation.
- The partition's port bench is an extra bench, which the release bars do
  not count, so two partition control mutants count as survivors there.

Release 1.5
-----------

Release 1.5 is a new layout of both levels from the sources, which hold
release 1.4's DAC format register and four repairs of the RTL. It is not an
ECO: the repairs add 191 registers at the top, which need scan chains and
clock tree leaves, and change the partition's store request logic. The
outline, pin edges, floorplan, power grid and flow settings are those of
release 1.3, and the layout's ECO stage gained steps (below). The record of the
layout and its sign-off is ``runs/release_1_5_signoff.rst``.

Changes since release 1.4:

- A write of ``cal_control`` that sets feedline, tone and start sweeps that
  feedline and tone. Release 1.4 swept the new tone of the previous
  feedline, because the engine took the feedline from the register at the
  edge at which the write loaded it.
- Every calibration register takes a write at any time. The engine copies
  its settings at the start of a sweep (88 flops), so a running sweep keeps
  them and a write acts from the next start. Release 1.4 dropped such
  writes while a sweep ran. A start written during a sweep is still
  ignored.
- The partition issues a coefficient store request only while the
  unregistered ``sram_hold`` is low, since the macro sees the registered
  hold one edge later. A request taken one edge before the hold was
  answered with stale data, or dropped as a write, in release 1.4. The top
  never sends a request at that moment, so this showed only at the
  partition's ports.
- The TAP copies the MBIST status when it sees done rise (102 flops), shows
  the copy from the second ``tck`` edge after that, and clears it when done
  falls. A capture less than two ``tck`` periods after a core reset read
  "done, every SRAM passed" in release 1.4. Done now reaches a status
  capture up to 5 ``tck`` cycles after the controller sets it (3 before).
- The testbench checks each repair, and each check failed on release 1.4's
  RTL (the top's ``test=calibration``, ``test=mbist`` and both
  ``test=mbist_faults`` runs, and the port bench's ``test=ports``).
- The TopMetal2 spacing check measures every line against the parts wider
  than 5 um, as the kit's TM2.bR asks. Releases 1.3 and 1.4 pass it as they
  were drawn, so the grid is unchanged.
- Each clock gate of the partition (the IIR sections' and the tones') is
  also open from the first ``clk_core`` edge in reset until the first edge
  after it, through a register of its own in ``eq_clock_gate``. The
  registers behind a gate then see clock edges during a reset of two cycles
  or more. In a two-state gate-level simulation whose reset is low from
  time zero and never falls, release 1.4's IIR loop registers kept their
  start values behind the closed gate, and the top's synthesized netlist
  put them on feedline 1's DAC word for 26 edges after reset from one random
  start in about fifty. In the silicon that reset acts at its level. The
  unit run ``dirty_start`` (``make -C tests/unit``) starts the loop
  registers with those values under such a reset: it failed on release
  1.4's RTL and passes now. The tone gate's share of the change has no test
  of its own.
- The layout's ECO stage repairs a second time on the wires extracted
  again where its first round leaves a setup miss (the top's read data from
  partition 3 into the response FIFO missed by 0.020 ns without it) or less
  than 0.02 ns of hold; that round may rebuild logic for setup. Ahead of the
  partition's repair, a register on an SRAM's read path that misses setup
  narrowly gets one buffer stage ahead of its clock pin.

The top's pins keep their edges, but the pin placer set their positions
along each edge afresh, so they moved by up to 123 um against releases 1.3
and 1.4 (Integration notes, table "Pin map").

Known limits of this release:

- The flat ``clk_core`` skew is 0.351 ns at the slow corner against a
  budget of 0.357 ns, on pairs inside each partition (a tone's
  ``keep_count`` into the copies of its clock gate).
- The tone gate's share of the reset term has no test of its own.
- Where start is written during a short core reset after a finished run
  and ``tck`` runs below about 7 MHz, the TAP can miss both edges of done:
  start stays set after the abort, and the status keeps the finished run's
  result without the abort, since the copy is not taken again. A probe of
  the TAP's unit bench at 3 MHz (not committed, run for release 1.6) showed
  it with a core reset of 27 ``clk_core`` cycles.
- The top's global route leaves 1,363 tracks of overflow into detailed
  routing (702 in release 1.3), every edge with free tracks, and detailed
  routing ends with no violation.
- The partition's port bench is an extra bench, which the release bars do
  not count, so two partition control mutants count as survivors there.

Release 1.4
-----------

Release 1.4 adds a DAC format select to each feedline (0x132,
``dac_format``, Cambrian-EQ specification, section "DAC format"). It is an
ECO on the release 1.3 layouts: the RTL, benches, model, constraints and
flow of release 1.3 are unchanged, ``make`` still rebuilds its final DEFs
byte for byte, and the change is a set of patches in ``eco/patches/``, a
copy of the sources with them applied, and a script on the release 1.3
databases (record of the ECO, ``runs/release_1_4_eco.rst``).

Changes since release 1.3:

- ``dac_format`` bit 0 selects offset binary: bits 15 and 31 of every DAC
  word, quiet words of idle tones and of MBIST included, are inverted in
  front of the DAC register. A write acts on the DAC word registered 3
  edges after it leaves the configuration queue. A core reset clears it and
  MBIST keeps it.
- The top's configuration decoder accepts 0x132 for targets 0 to 3, where
  release 1.3 answered status 1.
- The new register bit is a scan flop in chain 1 of each partition (383
  flops, the other five chains 382), on the core clock's tree.
- The testbench checks the register, the effect cycle, the quiet level in
  both formats during MBIST and after a reset, and a scenario in offset
  binary; the runs of both levels are still twelve (``test=format`` holds
  the saturation scenario).

The ECO changes the base layers. Release 1.3 holds no spare cells, so a
change of metal layers alone was not possible: new cells are placed among
the release's, which stay locked, and the nets that they join are routed
again.

The reference netlist of the ECO, against which the sign-off command proves
the layouts, is synthesized from the patched sources with the record of
release 1.3's choices, so that operators which the change leaves as they
were are built as the release built them (54 of 58 at the partition, 33 of
33 at the top). The complex gain's products are among the four that it
builds anew, so the partition's ECO takes their 32 cones whole from the
reference, with the release's cells held. The ECO adds 3,834 cells to the
partition and removes 3,883, and adds 78 to the top, removes 24 and
resizes 11; no release cell moves, and 8,216 and 215 nets are routed again.
Setup and hold slack at the slow and fast corners, skew, IR drop, antenna
ratios and power stay within 0.01 ns, hundredths of a percent and tenths of
a milliwatt of release 1.3's, and the partition's typical-corner setup
gains 0.033 ns (record of the ECO, section "Results").

Known limits of this release:

- Sign-off leaves nothing open: the sign-off command gives SIGNOFF PASS at
  both levels at the release bars (run at commit 16c1dee) and in the record
  run of commit 1352adf, with nothing pending (release 1.4 sign-off
  record). The partition's layout differs from release 1.3's in the
  complex gain's product logic, which the ECO takes from its reference.
- The release 1.3 limits below hold for release 1.4 as well.
- From a core reset until the host writes ``dac_format`` the DAC words are
  two's complement, so a serializer set to offset binary must be held off
  until then (Integration notes, section "DAC format").

Release 1.3
-----------

Release 1.3 is the block of commit 4d59993, as laid out and judged by
the release 1.3 sign-off record. ``make signoff`` ran from a clean checkout
with an empty ``build/`` and the specification's lock beside it, with the
sign-off command's release bars on both levels. The partition's layout is
that of release 1.2, byte for byte.

Changes since release 1.2:

- The testbench's SRAM models can hold one bit stuck on one port at a
  chosen address, and two runs at each level check the MBIST result of
  faulty coefficient, delay-line and calibration SRAMs on both ports, with
  two faults in one SRAM. The mutants that only change what MBIST reports
  for a failing memory are now caught.
- A bench of the partition alone checks every partition output through a
  reset and ``cfg_ready`` after a read, as the interface now states them.
- An own check runs the kit's antenna deck, in a form that credits only
  diodes, on the merged GDS of each level, across the partition boundary
  that the router's check cannot see.
- The strip's supply feeders reach their rails in via stacks of four cuts,
  where the feeder's full width blocked routing tracks beside every feeder.
  The calibration banks stand 30 um apart and the top's placement density
  is 0.45. The top's global route leaves 702 tracks of overflow into
  detailed routing (2,156 in release 1.2).
- The top's repairs buffer to a slew of 0.5 ns after the tree and 0.7 ns in
  the ECO, so that the read data and broadcasts cross the strip on repeaters
  sized for their wires. The top's setup slack is +0.112 ns (+0.032 ns in
  release 1.2).
- The ECO adds no partition clock stage for a shortfall under 0.01 ns.

Known limits of this release:

- The top's global route still overflows the adjusted capacity beside the
  strip's feeders, under the stream input and the response FIFO; every edge
  over it has free tracks, and detailed routing ends with no violation.
- The partition's port bench is an extra bench, which the release bars do
  not count, so partition mutants 93 and 98 count as survivors there.

Release 1.2
-----------

Release 1.2 is the block of commit 2815f77, as laid out and judged by the
release 1.2 sign-off record. The whole run started from a clean checkout
with an empty ``build/``. Commit e64a58a merges the two steps that buffer
bare input ports into one procedure, and a rebuild at that commit gave both
final DEFs byte for byte; the other later commits change documents and
records only.
It is signed off: both levels are SIGNOFF PASS and every project check of
``make signoff`` passes.

Changes since release 1.1:

- The calibration banks stand about the die's middle, over the logic that
  reads them, and their clocks need no lead: beside the keep-out, bank 1's
  BIST collar had been placed 1.1 mm from its data pins.
- The ECO's extraction, the final SPEF of each level (which the partition's
  views and the hand-off read) and the global router's estimates take the
  vias at the technology LEF's resistance, which the platform's RC settings
  put at a tenth.
- The top's ECO balances each partition's clock pin again on the routed
  layout's extracted wires and leaves a partition rather late than early.
  ``clk_core`` skew is 0.305 ns at the slow corner (0.711 ns in release
  1.1), within its 0.357 ns budget.
- The channel feeders no longer tap the strip's rails between the
  partitions and the strip's lowest straps. The top's worst supply wire
  carries 33.6% of the DC limit at 1.25 times the workload (50.2% in
  release 1.1).
- The ECO gives an input port its buffer again where an earlier repair took
  it.
- The top's global route leaves 2,184 tracks of overflow (2,216 in release
  1.1).

Known limits of this release:

- The top's global route leaves overflow against the adjusted capacity under
  the calibration banks, tightest in the gap between them; detailed routing
  ends with no violation.
- ``signoff run --release`` was not run.

Release 1.1
-----------

Release 1.1 is the block of commit 298283f, as laid out and judged by the
release 1.1 sign-off record. The whole run started from a clean checkout
with an empty ``build/``. Later commits change documents and records only.

Changes since release 1.0:

- The DAC strip under the partitions has its own pair of 4 um TopMetal2
  straps, joined to its Metal1 rails through TopMetal1 stubs under the
  partitions. The strip's cells sit 490 um from the nearest channel, and
  its rails alone had set the top's VSS drop at 1.23%.
- The current density check reads the standard cells' supply pins and takes
  the solver's short joins from a cell pin to its rail at the narrower of
  the shapes at their ends, no longer at Metal1's least width.

``signoff run --release`` gives SIGNOFF PASS on both levels (29 and 30
checks).

Known limits of this release:

- Not signed off. Both levels are SIGNOFF PASS, but the project's own skew
  check fails on ``clk_core`` (0.711 ns at the slow corner against
  0.357 ns), after three attempts that are recorded with their figures.
- The top's global route leaves overflow against the adjusted capacity under
  the calibration banks, at bank 0's west edge and at the join of the two
  banks; detailed routing ends with no violation.

Release 1.0
-----------

Release 1.0 is the block of commit 98895fe, as laid out and judged by the
release sign-off record. The partition's part of that run started from a
clean checkout, and the top was rebuilt in the same checkout after its grid
changed. Later commits change documents and records only.

Changes since the first full pass:

- The top's functional comparison holds the partitions' scan inputs low,
  which the stitched chains drive. The equivalence and RTL checks of the
  top now pass, and the three rows that blamed the sign-off command for
  them are gone.
- The calibration banks are clocked by a buffer chain that brings them to
  their read registers' arrival, and the top repairs setup to 0.1 ns to
  cover the partition views' optimism. Flat timing across both levels now
  passes in every mode and corner.
- The strip's TopMetal1 feeders stand at half the pitch, so that the Metal1
  rails carry about half the current. The current density check reads macro
  supply pins at their drawn width and holds every layer to 70% of the DC
  limit at 1.25 times the workload.
- The hand-off builds every view of both levels, with a manifest, and the
  top's abstract leaves the keep-out's Metal1 to Metal4 open.
- The production test note describes the scan chains, the TAP and the
  memory BIST.
- The testbench catches three more mutants, and the others are listed in the
  specification with their reasons.

Known limits of this release:

- Not signed off. The partition is SIGNOFF PASS. The top fails its static IR
  drop on VSS (1.23% against 1.1%), so the command's verdict on the top is
  not PASS.
- The project's own checks fail on ``clk_core`` skew (0.711 ns at the slow
  corner against 0.357 ns) and on the top's current density (VSS Metal1 at
  94.4% of the DC limit at 1.25 times the workload, beside the clock root).
- The top's global route leaves overflow against the adjusted capacity under
  the calibration banks; detailed routing ends with no violation.
- ``signoff run --release`` was not run, since items are open.
