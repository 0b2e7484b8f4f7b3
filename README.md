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

## Release 1.3

Release 1.3 describes commit 4d59993 and is signed off: one `make signoff`
from a clean checkout, with the specification's lock beside it and the
sign-off command's release bars (`SIGNOFF_FLAGS=--release`), gives SIGNOFF
PASS on both levels, and every own check passes, the antenna check on the
merged GDS of both levels included. The release notes are in
`doc/release_notes.rst`, and the integration notes in `doc/` describe this
release. Later commits change documents and records only.

## Targets and results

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
| TopMetal2 spacing | 5 um beside lines over 5 um wide | 3 of 3 items | own topmetal2 |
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
report, a review or a failing test; none was made for release 1.3.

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
- CI (`.ci/run`): 15 of 15 steps pass at commit 4d59993 in 13 minutes with an empty HOME, and at commit 4e57dca (10 minutes).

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
| `make signoff` | the layouts, the sign-off command on the partition and the top with the antenna check beside it, then the project's own checks |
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
