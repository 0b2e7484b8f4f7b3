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

## Release 1.1

Release 1.1 describes commit 298283f. Both levels are SIGNOFF PASS in one
`make signoff` from a clean checkout, but the design is not signed off: the
project's own skew check fails on `clk_core` (0.711 ns at the slow corner
against 0.357 ns), after three attempts that are recorded with their
figures. The miss stands in `signoff/pending`. `signoff run --release`
gives SIGNOFF PASS on both levels as well (29 and 30 checks). The release
notes are in `doc/release_notes.rst`.

## Targets and results

Every figure below comes from one `make signoff SIGNOFF_FLAGS=--record` run
from a clean checkout of commit 298283f with an empty `build/`, recorded in
`runs/release_1_1_signoff.rst`.

| Item | Target | Measured | Run |
|---|---|---|---|
| Tone update interval | at most 4 cycles | 4 cycles | bench, workload run |
| Latency, beat to DAC | at most 32 cycles | 25 cycles, spread 0 | bench, every run, RTL and final netlists |
| Testbench | every run passes, under 40 s together | 10 of 10 at both levels, 10.0 s (partition) and 9.6 s (top) | bench |
| Testbench on netlists | every run from 4 starts | 20 of 20 items at both levels | gatesim |
| Coverage, lines and branches | 90% | top 99.5% and 99.1%, partition 99.3% and 99.6% | coverage |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | top 28 and 17, partition 26 and 18 | mutants |
| Partition setup, slow corner, func and bist | 0 or better | +0.112 ns (typical +1.038, fast +1.408) | partition slack |
| Partition hold, slow / typical / fast | 0 or better | +0.311 / +0.178 / +0.093 ns | partition slack |
| Top setup, slow corner, func and bist (views) | 0 or better | +0.088 ns (typical +0.652, fast +0.814) | top slack |
| Top setup, shift and capture, slow | 0 or better | +1.505 ns | top slack |
| Top hold, slow / typical / fast | 0 or better | +0.311 / +0.169 / +0.089 ns | top slack |
| Flat setup across the hierarchy, func and bist, slow / typical / fast | 0 or better | +0.085 / +0.488 / +0.703 ns | own flat timing |
| Flat setup, shift and capture, slow | 0 or better | +1.505 ns | own flat timing |
| Flat hold, slow / typical / fast | 0 or better | +0.185 / +0.096 / +0.050 ns | own flat timing |
| `clk_core` skew, slow / typical / fast | at most 0.357 ns (5%) | 0.711 / 0.432 / 0.280 ns (open) | own layout |
| `clk_core` insertion, slow | | 1.889 ns at a partition's coefficient SRAM to 2.846 ns at a calibration read register | own layout |
| `clk_rx` and `tck` skew, slow | 0.357 and 2.5 ns | 0.072 and 0.109 ns | own layout |
| Static IR drop, partition | 0.5% | 0.043% (VDD and VSS) | partition ir |
| Static IR drop, top | 1.1% | VDD 0.75% (9.0 mV), VSS 0.69% | top ir |
| Current density, 1.25 times the workload | 70% of the DC limit | partition 17.3% (VSS Metal1); top VSS Metal1 50.2%, VDD Metal1 40.6%, every other layer and via array at most 23.9% | own current density |
| Power at the workload, typical | | 35.5 mW per partition, 173.7 mW in all | power |
| Scan chains | 28, within 3% | 28 of 423 to 424 flops (partition alone 6 of 382), a lockup latch at every clock or level change | own scan and floorplan |
| Four-state reset on the final netlist | no unknown control output | 19 of 19 items | own xprop |
| MBIST on the final netlist | pass, and fail with the first failing address | 35 of 35 items | own mbist |
| Hold buffers and delay cells | under 8% of cell area | partition 0.23%, top 2.27% | own layout |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | 3 of 3 items | own topmetal2 |
| Partition outline | 1,169,926 um2 | 967.20 x 1,209.60 um (1,169,925 um2) | partition goals |
| Top outline | 5,941,072 um2 | 3,929.28 x 1,512.00 um (5,941,071 um2) | top goals |
| Top utilization | | 45.7% of the logic region, under 54% because the strip is held at its 280 um least | floorplan stage |
| Partition cells (estimate 19,000) | synthesis at most 1.5 x the limit file's 38,000 | 33,045 logic cells, 37,050 placed | partition size |
| Top cells (estimate 14,000 of its own) | synthesis at most 1.5 x the limit file's 28,000 | 14,768 logic cells (15,551 synthesized), 22,302 placed | top size |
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
report, a review or a failing test.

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
- The project's own checks, except the skew below: flat timing across the
  hierarchy in every mode and corner, current density at 1.25 times the
  workload on every layer and via array of both levels, scan shift,
  four-state reset, MBIST on the final netlist, floorplan, TopMetal2
  spacing, hold-buffer area and the keep-out. Each was seen to fail on its
  bad input (`make check-signoff-cases`).
- The hand-off views of both levels (`make handoff`), with a manifest.
- CI (`.ci/run`): 15 of 15 steps pass at commit 3f9c119 in 8 minutes with an
  empty HOME.

Open:

- `clk_core` skew across both levels: 0.711 ns at the slow corner and
  0.432 ns at the typical one, against the derived budget of 0.357 ns. The
  worst pair is a partition's write register into its coefficient SRAM,
  whose clock the partition's tree gives a branch of its own 0.85 ns early.
  Three attempts are recorded in the record of the top's closure runs. The
  third split the partition's clock gates into one copy per leaf and chained
  the SRAM ports' clocks: the skew fell to 0.531 ns at the slow corner and
  passed at the typical and fast ones, the worst pair moved to a top
  register into a partition input register, but the top rebuilt on those
  views missed setup by 0.152 ns and routed with three times the overflow,
  so it was not kept.
- The top's global route starts detailed routing with 2,216 tracks over the
  adjusted capacity on 1,870 gcell edges (`runs/eq_top_congestion.png`), in
  two columns under the calibration banks, at bank 0's west edge and at the
  join of the two banks. A run with the partition's north pins spread out
  left the overflow as it was (2,160 tracks), so their grouping is not the
  cause. The strip narrows by the banks' height there, which is the reading
  still to be proven. Detailed routing ends with no violation.
- Six mutants of the BIST collars survive: they only change what MBIST
  reports for a memory that reads back wrong data, and the kit's memory
  models never do. The project's MBIST check on the final netlist, with a
  faulty SRAM model, covers that path. Four more are equivalent, with the
  reasons in the specification's verification section.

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
| `make handoff` | the hand-off views of both levels in `build/handoff/`, with `manifest.csv` |
| `make integration-tables` | the generated tables of the integration notes, from the final layout and its sign-off |
| `make equivalence-feedline` | placed partition netlist proved equal to the RTL |
| `make check-floorplan check-floorplan-top` | floorplan and scan targets of both levels |
| `make check-sim` | scan shift, reset and MBIST simulation checks |
| `make -C tests/unit` | the unit benches |

Every stage is redone when the content of its inputs changes. `build/` holds
all results and can be removed at any time.
