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

## Release 1.2

Release 1.2 describes commit 2815f77 and is signed off: one `make signoff`
from a clean checkout gives SIGNOFF PASS on both levels and every own check
passes, flat timing across the hierarchy, `clk_core` skew and the top's
current density at 1.25 times the workload included. The release notes are
in `doc/release_notes.rst`, and the integration notes in `doc/` describe this
release. Of the later commits, e64a58a merges the two steps that buffer bare
input ports into one procedure; a rebuild at that commit gave both final
DEFs of the release byte for byte (partition sha256 cad9f349..., top
d029d3cd...), so the release figures hold for the head. The others change
documents and records only.

## Targets and results

Every figure below comes from one `make signoff SIGNOFF_FLAGS=--record` run
from a clean checkout of commit 2815f77 with an empty `build/`, recorded in
`runs/release_1_2_signoff.rst`. The figures of release 1.1 are in
`runs/release_1_1_signoff.rst`.

| Item | Target | Measured | Run |
|---|---|---|---|
| Tone update interval | at most 4 cycles | 4 cycles | bench, workload run |
| Latency, beat to DAC | at most 32 cycles | 25 cycles, spread 0 | bench, every run, RTL and final netlists |
| Testbench | every run passes, under 40 s together | 10 of 10 at both levels, 8.4 s (partition) and 8.5 s (top) | bench |
| Testbench on netlists | every run from 4 starts | 20 of 20 items at both levels | gatesim |
| Coverage, lines and branches | 90% | top 99.5% and 99.1%, partition 99.3% and 99.6% | coverage |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | top 28 and 17, partition 26 and 18 | mutants |
| Partition setup, slow corner, func and bist | 0 or better | +0.053 ns (typical +0.948, fast +1.349) | partition slack |
| Partition hold, slow / typical / fast | 0 or better | +0.304 / +0.173 / +0.086 ns | partition slack |
| Top setup, slow corner, func and bist (views) | 0 or better | +0.032 ns (typical +0.600, fast +0.777) | top slack |
| Top setup, shift and capture, slow | 0 or better | +1.970 ns | top slack |
| Top hold, slow / typical / fast | 0 or better | +0.248 / +0.151 / +0.086 ns | top slack |
| Flat setup across the hierarchy, func and bist, slow / typical / fast | 0 or better | +0.036 / +0.445 / +0.668 ns | own flat timing |
| Flat setup, shift and capture, slow | 0 or better | +1.696 ns | own flat timing |
| Flat hold, slow / typical / fast | 0 or better | +0.248 / +0.140 / +0.029 ns | own flat timing |
| `clk_core` skew, slow / typical / fast | at most 0.357 ns (5%) | 0.305 / 0.237 / 0.221 ns | own layout, skew report |
| `clk_core` insertion, slow | | 2.092 ns at a partition's delay-line SRAM to 2.682 ns at a partition's filter register | own layout |
| `clk_rx` and `tck` skew, slow | 0.357 and 2.5 ns | 0.058 and 0.121 ns | own layout |
| Static IR drop, partition | 0.5% | 0.047% | partition ir |
| Static IR drop, top | 1.1% | VDD 0.77% (9.2 mV), VSS 0.71% | top ir |
| Current density, 1.25 times the workload | 70% of the DC limit | top VDD Metal1 33.6% and VSS Metal1 28.4% (26.8% and 22.8% at 1.0 times), every other layer and via array of both levels at most 22.3% | own current density |
| Power at the workload, typical | | 36.5 mW per partition, 175.9 mW in all | power |
| Scan chains | 28, within 3% | 28 of 423 to 424 flops (partition alone 6 of 382), a lockup latch at every clock or level change | own scan and floorplan |
| Four-state reset on the final netlist | no unknown control output | 19 of 19 items | own xprop |
| MBIST on the final netlist | pass, and fail with the first failing address | 35 of 35 items | own mbist |
| Hold buffers and delay cells | under 8% of cell area | partition 0.41%, top 2.51% | own layout |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | 3 of 3 items | own topmetal2 |
| Partition outline | 1,169,926 um2 | 967.20 x 1,209.60 um (1,169,925 um2) | partition goals |
| Top outline | 5,941,072 um2 | 3,929.28 x 1,512.00 um (5,941,071 um2) | top goals |
| Top utilization | | 45.5% of the logic region, under 54% because the strip is held at its 280 um least | floorplan stage |
| Partition cells (estimate 19,000) | synthesis at most 1.5 x the limit file's 38,000 | 33,045 logic cells, 37,843 placed | partition size |
| Top cells (estimate 14,000 of its own) | synthesis at most 1.5 x the limit file's 28,000 | 14,755 logic cells (15,410 synthesized), 22,004 placed | top size |
| DRC, LVS | clean | clean at both levels (0 markers) | drc, lvs |
| Sign-off verdict | SIGNOFF PASS | partition SIGNOFF PASS (28 checks), top SIGNOFF PASS (29 checks) | sign-off command |

The cell counts are far over the specification's estimates (partition
19,000, top 14,000 of its own). One IIR section per feedline, the least that
the requirements allow, already gave 33,494 cells per partition at the first
synthesis; the cause and the counts are in the first synthesis record. The
limit files' `cells` bound the synthesized logic cells of each level
(partition and top) and is a ceiling, not the estimate.

## Status

The RTL is frozen at commit aacb3db. Later RTL changes need a reason from a
report, a review or a failing test; none was made for release 1.2.

Closed:

- Specification, interface, arithmetic, integration and production test
  notes in `doc/`, and the review table, each finding with the test or run
  that covers it.
- Bit-exact reference model (`model/`) with its tests and the vectors it
  writes (`tests/cases/`).
- The RTL of both levels and a self-checking testbench whose ten runs pass at
  both levels, on the RTL and on the synthesized and final netlists.
- The sign-off command's verdict SIGNOFF PASS at both levels, in one run from
  a clean checkout.
- Every own check of `make signoff` on the release 1.2 layouts: flat timing
  across the hierarchy in every mode and corner, `clk_core` skew, scan
  shift, four-state reset, MBIST on the final netlist, floorplan, TopMetal2
  spacing, hold-buffer area, the keep-out and the top's current density.
  Each was seen to fail on its bad input (`make check-signoff-cases`, in the
  release 1.2 checkout after its sign-off).
- The hand-off views of release 1.2 (`make handoff`, 210 checks of the views
  pass), with a manifest, and the generated tables of the integration notes.
- `clk_core` skew: the calibration banks stand over the logic that reads
  them and need no clock lead; the partition pins are balanced again on the
  routed layout's extracted wires; the ECO's extraction and the final SPEF
  take the vias at the technology LEF's resistance (record of the top's closure runs,
  section "Banks over their logic, the vias' resistance and the channel
  feeders").
- The top's current density: the channel feeders no longer tap the strip's
  rails between the partitions and the strip's lowest straps, where the
  drop along them drove current through the rails (same section).
- CI (`.ci/run`): 15 of 15 steps pass at commit 2815f77 in 12 minutes with
  an empty HOME, and at commit e64a58a (11 minutes).

Open:

- The top's global route starts detailed routing with 2,184 tracks over the
  adjusted capacity (`runs/eq_top_congestion.png`; 6,504 before the banks
  moved, 2,216 in release 1.1), under the calibration banks, tightest at
  115% in the 10 um gap between them; 0.5% of the die is above 100%.
  Detailed routing ends with no violation.
- Six mutants of the BIST collars survive: they only change what MBIST
  reports for a memory that reads back wrong data, and the kit's memory
  models never do. The project's MBIST check on the final netlist, with a
  faulty SRAM model, covers that path. Four more are equivalent, with the
  reasons in the specification's verification section.
- `signoff run --release` was not run for release 1.2.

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
| `make signoff` | the layouts, the sign-off command on the partition and the top, then the project's own checks |
| `make check-signoff-cases` | every own check of `make signoff` on its bad input |
| `make report-skew-pairs` | every connected `clk_core` pair at the slow corner, by class, from the sign-off's parasitics |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, with `manifest.csv` |
| `make integration-tables` | the generated tables of the integration notes, from the final layout and its sign-off |
| `make equivalence-feedline` | placed partition netlist proved equal to the RTL |
| `make check-floorplan check-floorplan-top` | floorplan and scan targets of both levels |
| `make check-sim` | scan shift, reset and MBIST simulation checks |
| `make -C tests/unit` | the unit benches |

Every stage is redone when the content of its inputs changes. `build/` holds
all results and can be removed at any time.
