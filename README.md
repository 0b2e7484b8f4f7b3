# Cambrian-EQ

Cambrian-EQ is the readout tone equalizer of an 8-qubit controller. Each of
its four feedlines takes envelope beats from the host, applies a complex
gain and a fractional delay per profile, mixes two tones with their own
NCOs, sums them and runs the result through an IIR cascade to a 32-bit DAC
word every cycle. A calibration engine drives a frequency sweep on one tone
and correlates the ADC samples that come back. The block carries its own
production test: full scan, memory BIST through an IEEE 1149.1 TAP, and
reset synchronizers with a test bypass. It is built in IHP SG13G2 at
140 MHz (`clk_core` and `clk_rx` at 7.142 ns, `tck` at 50 ns), as a top
level `eq_top` with four hardened copies of the partition `eq_feedline`
(`u_feedline0` to `u_feedline3`) and ten SRAMs.

![eq_top, placed](runs/eq_top.png)

The picture shows the placed top: the four partitions in a row above the
strip that holds the stream input, configuration, calibration engine, TAP
and MBIST controller.

## Targets and results

| Item | Target | Measured | Run |
|---|---|---|---|
| Tone update interval | at most 4 cycles | 4 cycles | bench, workload run |
| Latency, beat to DAC | at most 32 cycles | 25 cycles | bench, every vector run |
| Latency spread | 0 | 0 | bench, every run |
| Testbench | every run passes in under 40 s | 10 of 10 pass at both levels, 34 s | sign-off groups lock, design, bench |
| Partition cells (planned 38,000) | at most 1.5 times the plan | 33,619 after scan swap | feedline-place-3 |
| Top cells outside the partitions (planned 28,000) | at most 1.5 times the plan | 15,423 at synthesis | top-synth-2 |
| Partition setup slack, slow corner, placed | within 5% of the period (-0.36 ns) | +0.207 ns, TNS 0 | feedline-place-3 |
| Top setup slack, slow corner, placed | within 5% of the period | +0.212 ns, TNS 0 | top-place-2 |
| Partition outline | 54% utilization, about 1.25:1 | 943.68 x 1183.14 um, 56.0% placed | feedline-place-3 |
| Top logic region | 54%, or what the keep-out allows | 48.7% placed (strip held at its 280 um least) | top-place-2 |
| Scan chains | 28, within 3% of each other | 28 of 423 to 424 flops (0.2%), 29 lockup latches | top-place-2 |

Runs are listed in `runs/table.csv` with their records in `runs/`. The
figures of the layout rows come from commit 034b2d5 and the testbench rows
from commit 2cbf541. Hold at placement (-0.63 ns) is left for the clock
tree stage, and the partition views that the top uses are estimates from
the placed partition.

## Status

Closed:

- Specification, interface, arithmetic and integration notes in `doc/`, and
  the table of review findings with the test or run that covers each.
- Bit-exact reference model (`model/`) with its tests and the vectors it
  writes (`tests/cases/`).
- The whole RTL of both levels, and a self-checking testbench whose ten runs
  pass at both levels in the sign-off command's simulator.
- Constraints for the four modes at both levels, and both levels placed on
  their designed floorplans with timing met at the slow corner.
- CI (`.ci/run`, 12 minutes): lock, design and bench at both levels, the
  partition's flow through placement with its equivalence proof, the top
  through placement, the early checks of both levels, and the floorplan,
  scan and simulation checks with their bad inputs.

Open:

- Mutants: the testbench catches 25 of 30 mutants drawn over all modules at
  each level, one short of the bar of 26 (CI run at commit ca449bc). The
  control-logic draw passes. CI fails on this until the tests improve.

- Clock trees, routing, GDS and the full sign-off of both levels in every
  mode. `make signoff` runs the sign-off command and the project's own
  checks once these exist.
- Coverage of 90% of lines and branches, which the sign-off command judges
  from the RTL freeze on.
- The RTL is not frozen yet.
- `signoff/pending` lists every known miss with its figure.

## Tools

The sign-off command `signoff` is a required tool: only its verdict SIGNOFF
PASS counts as signed off. Synthesis, layout, simulation and equivalence
run through the tools named in `tools/`, whose `README.rst` gives their
versions and the steps each one runs. The layout scripts use the
OpenROAD-flow-scripts (`FLOW_HOME`) and the IHP SG13G2 kit (`PDK_ROOT`).

## Building and testing

The test command is `.ci/run`. It installs what it needs and prints one
line per step and a final count.

| Command | Result |
|---|---|
| `make place-feedline` | partition synthesized, floorplanned, scan-stitched and placed |
| `make views-feedline` | partition abstract and timing views |
| `make place-top` | top synthesized on the partition views, floorplanned and placed |
| `make eqcheck-feedline` | placed partition netlist proved equal to the RTL |
| `make check-floorplan check-floorplan-top` | floorplan and scan targets of both levels |
| `make check-sim` | scan shift, reset and MBIST simulation checks |
| `make pictures` | layout pictures in `runs/` |

Every stage is redone when the content of its inputs changes. `build/` holds
all results and can be removed at any time.
