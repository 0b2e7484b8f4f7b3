# Cambrian-EQ

Cambrian-EQ is the readout tone equalizer of an 8-qubit controller. Each of
its four feedlines takes envelope beats from the host, applies a complex
gain and a fractional delay per profile, mixes two tones with their own
NCOs, sums them and runs the result through an IIR section to a 32-bit DAC
word every cycle. A calibration engine drives a frequency sweep on one tone
and correlates the ADC samples that come back. The block carries its own
production test: full scan, memory BIST through an IEEE 1149.1 TAP, and
reset synchronizers with a test bypass. It is built in IHP SG13G2 at
140 MHz (`clk_core` and `clk_rx` at 7.142 ns, `tck` at 50 ns), as a top
level `eq_top` with four hardened copies of the partition `eq_feedline`
(`u_feedline0` to `u_feedline3`) and ten SRAMs.

![eq_top, routed](runs/eq_top.png)

The picture shows the routed top: the four partitions in a row on a thin
strip of DAC port buffers, under the strip that holds the stream input,
configuration, calibration engine, TAP and MBIST controller. The keep-out
is the shaded square at the north-east corner.

## Releases

Two releases stand in this repository. Release 1.3 is the frozen base:
`make` rebuilds its final DEFs byte for byte (partition sha256
cad9f349..., top 0d65b7a7...) from the release 1.3 sources, which no later
commit changes. Release 1.4 adds the DAC format register of each feedline
as an ECO on those databases. `make signoff` rebuilds both, then judges
both side by side.

## Release 1.4

Release 1.4 adds `dac_format` (0x132 of each feedline): with bit 0 set,
the sign bit of both samples of every DAC word is inverted, so that a quiet
feedline sits at midscale in offset binary. The partition gains the
register, its decode, bit 0 of the read mux and the two DAC sign-bit
inputs, and the top's configuration decoder learns that 0x132 exists. The
RTL, bench and model changes are patches in `eco/patches/`, applied to a
copy in `build/eco/src`; the layouts are a script on the release 1.3
databases (`eco/`, `mk/eco.mk`). Release 1.3 holds no spare cells, so the
ECO places new cells on the base layers with every other cell locked. The
record of the ECO is `runs/release_1_4_eco.rst`.

The ECO's reference, against which the sign-off command proves the final
netlists, is the patched RTL synthesized with release 1.3's script and
settings and with the record of release 1.3's choices: a step runs the
release's synthesis again, checks that it rebuilds the release's netlist
byte for byte, and writes that record, which the patched build follows for
54 of the partition's 58 operators and all 33 of the top's. The four that
it builds anew are the complex gain's two rotation sums and two mixers'
sums of products, whose results reach the DAC word that the change alters;
the record alone leaves the reference as it was, and 0 of the 32 product
registers' cones match release 1.3's gate for gate. So the partition's ECO
takes those 32 cones whole from the reference (3,620 cells copied, 3,883
release cells removed), spreads them by timing-driven placement and repairs
them with every release cell held. The sign-off command then proves the
partition equal to its reference, which it could not decide before.

Release 1.4 is signed off. One `make signoff SIGNOFF_FLAGS=--release`
at commit 16c1dee, with the specification's lock beside it, gives SIGNOFF
PASS for release 1.3 and release 1.4 at both levels, with nothing pending,
and every own check of both releases passes, the ECO's proof of the
partition against the patched RTL included (`runs/release_1_4_signoff.rst`,
section "Run at the release bars"). Its checkout was cloned clean at commit
1352adf with an empty `build/`, built the layouts and the ECO there, and
was moved to 16c1dee before the sign-off step; that commit adds only the
record run's figures to `runs/signoff.csv`, which no stage reads. The
record run before it, `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout of 1352adf, passed the same way. The four final DEFs were the same
bytes in both runs (release 1.3 cad9f349... and 0d65b7a7..., release 1.4
1a9808a0... and c5191058...).

### Targets and results of release 1.4

The ECO's own targets are goals in its configurations (`signoff/eq_feedline_eco.toml`,
`signoff/eq_top_eco.toml`), set from the change before its sign-off and
restated, with the reason in each file, before the record run of commit
1352adf, once the product cones and the top's new patch were known. The
specification's limits are the same files as release 1.3's, and every one
of them is met as in release 1.3 (figures in `runs/release_1_4_eco.rst`).
The figures below come from the record run of commit 1352adf
(`runs/release_1_4_signoff.rst`); the run at the release bars measured the
same figures but for the partition's control mutants.

| Item | Target | Measured | Run |
|---|---|---|---|
| Release 1.3 databases | rebuilt byte for byte | partition cad9f349..., top 0d65b7a7..., 239 s | `make layout` |
| Release 1.3 netlists from the choices steps | byte for byte | partition and top | `eco-choices-feedline`, `eco-choices-top` |
| Operators that follow release 1.3's record | as many as the change leaves | partition 54 of 58, top 33 of 33 | `eco-synth-feedline`, `eco-synth-top` |
| Product cones like release 1.3's, gate for gate | | 0 of 32 (48 of the reference's 3,444 nets found in release 1.3's netlist) | `eco-cones-feedline` |
| Cells added / removed / moved, partition | at most 4,000 / 4,000 / 0 (first 40 / 15 / 0) | 3,834 / 3,883 / 0, none resized | frozen, goals |
| Cells added / removed / resized / moved, top | at most 100 / 30 / 15 / 0 (first 60 / 5 / 10 / 0) | 78 / 24 / 11 / 0 | frozen, goals |
| Nets routed again, partition / top | at most 8,600 / 270 (first 150 / 200) | 8,216 / 215 | frozen, goals |
| Ports, pins, pin order, outline, clock tree; placement at the top | kept | kept at both levels, the top's removed cells and the new flop's clock leaf listed | frozen |
| Partition setup, slow / typical / fast | within 0.05 ns of +0.053 ns | +0.054 / +0.981 / +1.359 ns | partition slack, goals |
| Partition hold, slow / typical / fast | within 0.05 ns of +0.086 ns | +0.304 / +0.175 / +0.088 ns | partition slack, goals |
| Top setup, slow / typical / fast | within 0.05 ns of +0.112 ns | +0.112 / +0.643 / +0.807 ns | top slack, goals |
| Top hold, slow / typical / fast | within 0.05 ns of +0.074 ns | +0.250 / +0.140 / +0.074 ns | top slack, goals |
| Flat timing across the hierarchy | 0 or better | setup +0.052 ns, hold +0.079 ns, 12 of 12 | own flat timing |
| `clk_core` skew, slow | at most 0.357 ns | 0.326 ns | own layout |
| Static IR drop, partition / top | 0.5% / 1.1% | 0.048% / 0.751% | ir |
| Antennas, merged GDS | ratio at most 220 | 0 violations, worst 198.7 (top), 195.7 (partition) | own antenna |
| Scan chains | within 3% | partition 382 to 383, top 423 to 425, the new flop in chain 1 | own scan |
| Four-state reset | every control output known, `dac_format` 0 | 23 of 23 items | own xprop |
| Testbench | 12 runs | 12 of 12 at both levels, on the RTL and on both netlists (gatesim 24 of 24) | bench, gatesim |
| Effect of a format write | the interface's cycle | 3 edges after the write leaves the queue, checked exactly | bench, `test=format` |
| Coverage, lines and branches | 90% | top 99.8% and 99.3%, partition 100% and 100% | coverage |
| Mutants, all and control | 26 of 30 and 14 of 20 | top 28 and 20, partition 29 and 18 at the release bars (20 in the record run, with the port bench) | mutants |
| Equivalence with the reference | proved | partition 2,293 of 2,293 registers (590 s; 147 s at the release bars), top 2,824 of 2,824 | equiv |
| Partition final netlist against the patched RTL | proved | proved, with the clock gate copies joined | own proof |
| DRC, LVS | clean | clean at both levels | drc, lvs |
| Sign-off verdict | SIGNOFF PASS at the release bars | SIGNOFF PASS at both levels, nothing pending, in the record run and at the release bars (partition 31 and top 32 checks at the release bars) | sign-off command, release-bar run of 16c1dee |
| Hand-off views | every check of the manifest | 210 of 210 (`make eco-handoff`) | own hand-off |

## Release 1.3

Release 1.3 describes commit 4d59993 and is signed off: one `make signoff`
from a clean checkout, with the specification's lock beside it and the
sign-off command's release bars (`SIGNOFF_FLAGS=--release`), gives SIGNOFF
PASS on both levels, and every own check passes, the antenna check on the
merged GDS of both levels included. The release notes are in
`doc/release_notes.rst`. Later commits leave its sources, constraints and
flow as they are; the runs of release 1.4 (record runs of ae666d0 and
1352adf, runs at the release bars of 56cf38e and 16c1dee) rebuilt its
final DEFs byte for byte and passed both levels again with the same
figures, the runs at the release bars at those bars.

### Targets and results of release 1.3

Every figure below comes from that release run, recorded in
`runs/release_1_3_signoff.rst`; the figures that it compares with
(`runs/signoff.csv`) come from a whole run with `--record` of the same
layout at commit 8018ebd. The figures of release 1.2 are in
`runs/release_1_2_signoff.rst`.

| Item | Target | Measured | Run |
|---|---|---|---|
| Tone update interval | at most 4 cycles | 4 cycles | bench, workload run |
| Latency, beat to DAC | at most 32 cycles | 25 cycles, spread 0 | bench, every run, RTL and final netlists |
| Testbench | every run passes, under 40 s together | 12 of 12 at both levels, 8.9 s (partition) and 9.2 s (top) | bench |
| Testbench on netlists | every run from 4 starts | 24 of 24 items at both levels | gatesim |
| Coverage, lines and branches | 90% | top 99.8% and 99.3%, partition 100% and 100% | coverage |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | top 28 and 20, partition 29 and 18 at the release bars (29 and 20 with the partition's port bench) | mutants |
| Partition setup, slow corner, func and bist | 0 or better | +0.053 ns (typical +0.948, fast +1.349) | partition slack |
| Partition hold, slow / typical / fast | 0 or better | +0.304 / +0.173 / +0.086 ns | partition slack |
| Top setup, slow corner, func and bist (views) | 0 or better | +0.112 ns (typical +0.643, fast +0.807) | top slack |
| Top setup, shift and capture, slow | 0 or better | +1.404 ns | top slack |
| Top hold, slow / typical / fast | 0 or better | +0.251 / +0.140 / +0.074 ns | top slack |
| Flat setup across the hierarchy, func and bist, slow / typical / fast | 0 or better | +0.051 / +0.489 / +0.697 ns | own flat timing |
| Flat setup, shift and capture, slow | 0 or better | +1.402 ns | own flat timing |
| Flat hold, slow / typical / fast | 0 or better | +0.261 / +0.150 / +0.079 ns | own flat timing |
| `clk_core` skew, slow / typical / fast | at most 0.357 ns (5%) | 0.324 / 0.215 / 0.176 ns | own layout, skew report |
| `clk_core` insertion, slow | | 2.027 ns at a partition's delay-line SRAM to 2.642 ns at a partition's filter register | own layout |
| `clk_rx` and `tck` skew, slow | 0.357 and 2.5 ns | 0.054 and 0.087 ns | own layout |
| Static IR drop, partition | 0.5% | 0.047% | partition ir |
| Static IR drop, top | 1.1% | VDD 0.750% (9.0 mV), VSS 0.749% | top ir |
| Current density, 1.25 times the workload | 70% of the DC limit | top VDD Metal1 17.8% and VSS Metal1 17.2% (14.2% and 13.7% at 1.0 times), every layer and via array of both levels at most 21.9% | own current density |
| Antennas across the partition boundary, merged GDS | metal ratio at most 220 (the kit's 200 with the strict form's 10%), vias 20 | 0 violations; worst metal ratio top 198.7 (Metal3), partition 195.7, 195.8 across the partition boundary | own antenna |
| Power at the workload, typical | | 36.5 mW per partition, 176.6 mW in all | power |
| Scan chains | 28, within 3% | 28 of 423 to 424 flops (partition alone 6 of 382), a lockup latch at every clock or level change | own scan and floorplan |
| Four-state reset on the final netlist | no unknown control output | 19 of 19 items | own xprop |
| MBIST on the final netlist | pass, and fail with the first failing address | 35 of 35 items | own mbist |
| Hold buffers and delay cells | under 8% of cell area | partition 0.41%, top 2.98% | own layout |
| TopMetal2 spacing | 5 um between lines where one is over 5 um wide, side by side for over 50 um | 3 of 3 items | own topmetal2 |
| Partition outline | 1,169,926 um2 | 967.20 x 1,209.60 um (1,169,925 um2) | partition goals |
| Top outline | 5,941,072 um2 | 3,929.28 x 1,512.00 um (5,941,071 um2) | top goals |
| Top utilization | | 45.6% of the logic region, under 54% because the strip is held at its 280 um least | floorplan stage |
| Top global route into detailed routing | no overflow | 702 tracks over the adjusted capacity (2,156 in release 1.2), every such edge with free tracks | layout, global route |
| Partition cells (estimate 19,000) | synthesis at most 1.5 x the limit file's 38,000 | 33,045 logic cells, 37,843 placed | partition size |
| Top cells (estimate 14,000 of its own) | synthesis at most 1.5 x the limit file's 28,000 | 14,755 logic cells (15,410 synthesized), 23,456 placed | top size |
| DRC, LVS | clean | clean at both levels (0 markers) | drc, lvs |
| Sign-off verdict | SIGNOFF PASS at the release bars | partition SIGNOFF PASS (30 checks), top SIGNOFF PASS (31 checks), both with `--release` | sign-off command |

The cell counts are far over the specification's estimates (partition
19,000, top 14,000 of its own). One IIR section per feedline, the least that
the requirements allow, already gave 33,494 cells per partition at the first
synthesis; the cause and the counts are in the first synthesis record. The
limit files' `cells` bound the synthesized logic cells of each level
(partition and top) and is a ceiling, not the estimate.

## Status

The RTL is frozen at commit aacb3db. Later RTL changes need a reason from a
report, a review or a failing test; none was made for release 1.3. Release
1.4's change is the patch `eco/patches/10_rtl.patch`, applied to a copy.

Closed:

- Specification, interface, arithmetic, integration and production test
  notes in `doc/`, and the review table, each finding with the test or run
  that covers it.
- Bit-exact reference model (`model/`) with its tests and the vectors it
  writes (`tests/cases/`).
- The RTL of both levels and a self-checking testbench whose twelve runs pass
  at both levels, on the RTL and on the synthesized and final netlists.
- The sign-off command's verdict SIGNOFF PASS at both levels, at the release
  bars, in one run from a clean checkout with the lock beside it.
- Every own check of `make signoff` on the release 1.3 layouts: flat timing
  across the hierarchy in every mode and corner, `clk_core` skew, scan
  shift, four-state reset, MBIST on the final netlist, floorplan, TopMetal2
  spacing, hold-buffer area, the keep-out, the top's current density and
  the antennas of the merged GDS. Each was seen to fail on its bad input
  (`make check-signoff-cases`, in the release checkout after its sign-off).
- Memories that read back wrong data: the testbench's SRAM models hold a bit
  stuck on a chosen port and address, and two runs at each level check the
  MBIST result of every kind of SRAM on both ports, with two faults in one
  SRAM. The six collar mutants that survived release 1.2 are caught
  (specification, section "Mutant survivors").
- The partition's outputs through a reset and `cfg_ready` after a read, as
  the interface states them, checked by a bench of the partition alone.
- Antennas across the partition boundary: the kit's deck in a form that
  credits only diodes, on the merged GDS of each level (`runs/antenna_release_1_2.rst`
  for release 1.2, and the release 1.3 record).
- The read data and broadcasts between the partitions' pins and the strip:
  repeaters sized for their wires, worst slack of the class +0.303 ns
  (+0.058 ns in release 1.2) and the top's setup slack +0.112 ns (+0.032 ns)
  (record of the top's closure runs, section "Global-route overflow and the
  strip's read data").
- The hand-off views of release 1.3 (`make handoff`, 210 checks of the views pass), with a
  manifest, and the generated tables of the integration notes.
- Release 1.4 as an ECO: the patched sources, the record of release 1.3's
  choices (each level's release netlist rebuilt byte for byte first) and
  the reference built with it, the cone search with its netlist comparison
  and the product cones taken from the reference, the layout ECO and repair
  at both levels, the frozen comparison with release 1.3 and the ECO's
  goals, every own check of `make signoff` on the ECO's layouts, and the
  hand-off views (record of the ECO and the release 1.4 sign-off record).
  The testbench checks the register, its effect cycle and the quiet level
  in both formats on the RTL and on both netlists. The sign-off command's
  verdict on release 1.4: SIGNOFF PASS at both levels in the record run of
  commit 1352adf and at the release bars at commit 16c1dee, with nothing
  pending (`signoff/pending` is empty).
- Each own check added for release 1.4 was seen to fail on its bad input,
  the choices step at low effort and the count of followed operators on a
  log without it among them (`make check-signoff-cases`, in the record
  checkout after its sign-off, 29.6 s).
- CI (`.ci/run`): 17 of 17 steps pass at commit 1352adf in 25 minutes with
  an empty HOME, beside the record run's sign-off (at fb9143c in 11
  minutes alone); the later commits change `runs/signoff.csv` and
  documents only. Earlier: 15 of 15 at commit 4d59993.

Open:

- The top's global route starts detailed routing with 702 tracks over the
  adjusted capacity (`runs/eq_top_congestion.png`; 2,156 in release 1.2),
  every such edge with free tracks, tightest at 105% beside bank 1, 0.1% of
  the die above 100%. The third attempt found the cause of most of it in the
  strip's supply via stacks; what remains is horizontal, beside the
  feeders, where each four-cut stack still takes about two tracks a layer,
  under the stream input and the response FIFO. Detailed routing ends with
  no violation after 7 passes (9 in release 1.2).
- The partition's port bench is an extra bench, which the release bars do
  not count: there partition mutants 93 and 98 count as survivors. Three
  mutants are equivalent (top 3 and 23, partition 22), with the reasons in
  the specification's verification section.
- Each partition's `cfg_rdata` pins switch in 1.42 ns with no load at the
  slow corner, which is the partition's own wire to its pins; the top
  cannot change it, and the partition's layout is that of release 1.2.
- Two layout scripts ask the timing repair for `-skip_remap`, an option of
  the layout tool that OpenROAD's repair lacks: release 1.3's routed-stage
  repair (frozen with the release) and the ECO's repair on the extracted
  wires. OpenROAD's own help for that command lists no such option; the
  scripts were run only on the layout tool.
- Release 1.4's partition ECO is large for an ECO: 3,834 cells added and
  3,883 removed, nearly all in the complex gain's product cones, because
  synthesis of the patched RTL builds those products otherwise than
  release 1.3 even with its record, and the sign-off command did not
  decide two unlike multipliers equal in 2,106 s. The release's other cells
  stay where they stood and its clock tree is kept.

## Tools

The sign-off command `signoff` is a required tool: only its verdict SIGNOFF
PASS counts as signed off. Synthesis, layout, simulation and equivalence run
through the tools named in `tools/`, whose `README.rst` gives their versions
and the steps each one runs. The layout scripts use the
OpenROAD-flow-scripts (`FLOW_HOME`) and the IHP SG13G2 kit (`PDK_ROOT`).

## Building and testing

The test command is `.ci/run`. It installs what it needs and prints one
line per step and a final count.

| Command | Result |
|---|---|
| `make layout` | both levels from the RTL to their final GDS, the pictures and the congestion map |
| `make signoff` | the layouts of release 1.3 and the ECO of release 1.4, then for each release side by side the sign-off command on the partition and the top with the antenna check beside it and the project's own checks, and the ECO's proof of the partition |
| `make eco-layout` | release 1.4: the patched sources in `build/eco/src`, their synthesis, and the ECO of both levels on the release 1.3 databases |
| `make eco-choices-feedline eco-choices-top` | release 1.3's synthesis run again, checked byte for byte against its netlists, with the record of its choices that the ECO's reference follows |
| `make eco-cones-feedline eco-cones-layout-feedline` | the product cones of the ECO's reference against release 1.3's netlist and against the ECO'd layout, gate for gate |
| `make eco-equivalence-feedline` | the ECO'd partition's final netlist against the patched RTL |
| `make eco-handoff` | the hand-off views of release 1.4 in `build/eco/handoff/` |
| `make check-signoff-cases` | every own check of `make signoff` on its bad input |
| `make report-skew-pairs` | every connected `clk_core` pair at the slow corner, by class, from the sign-off's parasitics |
| `make signoff-antenna` | the kit's antenna deck, in the form that credits only diodes, on the merged GDS of both levels |
| `make congestion-nets` | the top's global-route overflow by layer, the worst gcells and the units that their nets join |
| `make grt-experiment` | the top's global route again on the same placement, as built and with the banks' Metal3 given back |
| `make partition-nets` | the nets between the partitions' pins and the strip, by bus: wire, repeaters, slews and slack |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, with `manifest.csv` |
| `make integration-tables` | the generated tables of the integration notes, from the final layout and its sign-off |
| `make equivalence-feedline` | placed partition netlist proved equal to the RTL |
| `make check-floorplan check-floorplan-top` | floorplan and scan targets of both levels |
| `make check-sim` | scan shift, reset and MBIST simulation checks |
| `make -C tests/unit` | the unit benches |

Every stage is redone when the content of its inputs changes. `build/` holds
all results and can be removed at any time.
