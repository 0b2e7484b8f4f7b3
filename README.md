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
is the empty square at the north-east corner.

## Targets and results

| Item | Target | Measured | Run |
|---|---|---|---|
| Tone update interval | at most 4 cycles | 4 cycles | bench, workload run |
| Latency, beat to DAC | at most 32 cycles | 25 cycles | bench, every run |
| Latency spread | 0 | 0 | bench, every run |
| Testbench | every run passes, under 40 s together | 10 of 10 at both levels, about 9 s | sign-off function groups |
| Coverage, lines and branches | 90% | top 99.5% and 99.1%, partition 99.3% and 99.6% | sign-off coverage |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | top 27 and 16, partition 26 and 17 | sign-off mutants |
| Testbench on netlists | every run from 4 starts | 20 of 20 items at both levels | sign-off gatesim |
| Partition cells (plan 38,000) | at most 1.5 times the plan | 37,050 routed, without fill | feedline-route-4 |
| Top cells outside the partitions (plan 28,000) | at most 1.5 times the plan | 21,734 routed, without fill | top-route-5 |
| Partition setup / hold, slow corner, every mode | 0 or better | +0.112 / +0.311 ns | partition sign-off |
| Partition hold, fast corner | 0 or better | +0.093 ns | partition sign-off |
| Top setup / hold, every mode and corner | 0 or better | +0.003 / +0.072 ns | top sign-off |
| Flat setup across the hierarchy, slow corner | 0 or better | -0.001 ns in func and bist (own check) | make signoff |
| Partition outline | 54% of the routed cell area, about 1.25:1 | 967.20 x 1,209.60 um (1,169,925 um2), 53.8% | feedline-route-4 |
| Top outline | logic region at 54%, or what the keep-out allows | 3,929.28 x 1,512.00 um (5,941,071 um2), strip held at its 280 um least | top-route-5 |
| Static IR drop | 0.5% per partition, 1.1% at the top | 0.043% / 0.042%; 0.93% / 1.06% (VDD / VSS) | both sign-offs |
| DRC, LVS | clean | clean at both levels | both sign-offs |
| Sign-off verdict | SIGNOFF PASS | partition PASS; top OPEN on the three rows below | make signoff |
| Scan chains | 28, within 3% of each other | 28 of 423 to 424 flops, lockup latch at every crossing | floorplan check |

The rows are taken from `runs/table.csv`, `runs/signoff.csv` and the
records in `runs/`. The layout was built at commit 86f2a9f, the whole
sign-off of both levels and the own checks ran at commit 65fd924 on that
layout, and the testbench, coverage, mutant and netlist-simulation figures
come from commit 1b99bc2. The
placed cell count is far over the plan's 90,000 for the whole block: one IIR
section per feedline, the least that the requirements allow, already gave
33,494 cells per partition at the first synthesis, against the plan's
19,000. The cause and the counts are in the first synthesis record.

## Status

The RTL is frozen at commit aacb3db. Later RTL changes need a reason from a
report, a review or a failing test.

Closed:

- Specification, interface, arithmetic and integration notes in `doc/`, and
  the review table, each finding with the test or run that covers it.
- Bit-exact reference model (`model/`) with its tests and the vectors it
  writes (`tests/cases/`).
- The RTL of both levels and a self-checking testbench whose ten runs pass
  at both levels, on the RTL and on the synthesized and final netlists.
- Constraints for the four modes at both levels, and both levels routed to
  GDS on outlines derived from 54% of their routed cell area.
- The partition's whole sign-off: SIGNOFF PASS, 28 checks passed.
- CI (`.ci/run`, about 12 minutes): lock, design, bench, coverage and
  mutants at both levels, the partition's flow through placement with its
  equivalence proof, the top through placement, the early checks of both
  levels, and the floorplan, scan and simulation checks with their bad
  inputs.

Open:

- The top's whole sign-off is SIGNOFF OPEN: every check passes but `equiv`
  and `rtl`, whose three items stand in `signoff/pending` as the sign-off
  command's own limits (reasons starting with `tool:`). The command compares
  a hardened block's inputs at its pins and accepts inserted scan ports only
  at the top, so the 24 partition scan inputs that the stitched chains drive
  count as changed, and the random runs that would settle 95 correlator
  registers stop there. The project's scan shift simulation through every
  chain of the final netlists and the testbench on the final netlist stand
  in; both pass.
- Three of the project's own checks in `make signoff` fail on the final
  layouts: flat setup across the hierarchy misses by 0.001 ns at the slow
  corner in func and bist; `clk_core` skew across the top and its partitions
  is 0.989 ns at the slow corner against the check's 5% of the period; and
  the top's Metal4 supply wires carry up to 109.9% of the technology's DC
  current limit (target 70%) beside the calibration banks. A fourth, the
  keep-out's layer obstructions in the top's final DEF, failed in that run
  and passes since the finish stage writes the DEF from the database; that
  stage was rerun after the sign-off, so the top's GDS in the build is a
  rewrite of the one signed off, from the same database. Figures are in
  `runs/top_signoff.rst`.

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
| `make layout` | both levels from the RTL to their final GDS, and the pictures |
| `make signoff` | the sign-off command on the partition and the top, then the project's own checks |
| `make handoff` | the hand-off views in `build/handoff/` |
| `make equivalence-feedline` | placed partition netlist proved equal to the RTL |
| `make check-floorplan check-floorplan-top` | floorplan and scan targets of both levels |
| `make check-sim` | scan shift, reset and MBIST simulation checks |
| `make -C tests/unit` | the unit benches |

Every stage is redone when the content of its inputs changes. `build/` holds
all results and can be removed at any time.
