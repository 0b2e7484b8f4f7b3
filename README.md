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

## Release 1.0

Release 1.0 describes commit 98895fe. It is not signed off: the partition is
SIGNOFF PASS, and the top fails one item of the sign-off command (static IR
drop on VSS, 1.23% against 1.1%) and two of the project's own checks
(`clk_core` skew and the top's current density). Both stand in `signoff/pending` with their
figures and causes. The release notes are in `doc/release_notes.rst`.

## Targets and results

Every figure below comes from one `make signoff SIGNOFF_FLAGS=--record` run,
recorded in `runs/release_signoff.rst`. The partition's part ran from a
clean checkout of commit f4e4034 and the top's part on commit 98895fe, whose
only change rebuilt the top (its grid). The partition's inputs are the same
in both commits, and its layout is identical.

| Item | Target | Measured | Run |
|---|---|---|---|
| Tone update interval | at most 4 cycles | 4 cycles | bench, workload run |
| Latency, beat to DAC | at most 32 cycles | 25 cycles, spread 0 | bench, every run, RTL and final netlists |
| Testbench | every run passes, under 40 s together | 10 of 10 at both levels, 11.6 s | bench |
| Testbench on netlists | every run from 4 starts | 20 of 20 items at both levels | gatesim |
| Coverage, lines and branches | 90% | top 99.5% and 99.1%, partition 99.3% and 99.6% | coverage |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | top 28 and 17, partition 26 and 18 | mutants |
| Partition setup, slow corner, func and bist | 0 or better | +0.112 ns (typical +1.038, fast +1.408) | partition slack |
| Partition hold, slow / typical / fast | 0 or better | +0.311 / +0.178 / +0.093 ns | partition slack |
| Top setup, slow corner, func and bist (views) | 0 or better | +0.010 ns (typical +0.664, fast +0.818) | top slack |
| Top setup, shift and capture, slow | 0 or better | +1.288 ns | top slack |
| Top hold, slow / typical / fast | 0 or better | +0.296 / +0.164 / +0.095 ns | top slack |
| Flat setup across the hierarchy, func and bist, slow / typical / fast | 0 or better | +0.009 / +0.503 / +0.710 ns | own flat timing |
| Flat setup, shift and capture, slow | 0 or better | +0.398 ns | own flat timing |
| Flat hold, slow / typical / fast | 0 or better | +0.245 / +0.134 / +0.077 ns | own flat timing |
| `clk_core` skew, slow / typical / fast | at most 0.357 ns (5%) | 0.711 / 0.432 / 0.280 ns (open) | own flat timing |
| `clk_core` insertion, slow | | 1.841 ns at a partition's coefficient SRAM to 2.870 ns at a calibration read register | own flat timing |
| Static IR drop, partition | 0.5% | 0.043% (VDD and VSS) | partition ir |
| Static IR drop, top | 1.1% | VDD 1.09%, VSS 1.23% (open) | top ir |
| Current density, 1.25 times the workload | 70% of the DC limit | partition 24.0% (VSS Metal1); top VSS Metal1 94.4% (open), VDD Metal1 60.1%, others under 20% | own current density |
| Power at the workload, typical | | 35.5 mW per partition, 173.8 mW in all | power |
| Scan chains | 28, within 3% | 28 of 423 to 424 flops, a lockup latch at every clock or level change | own scan and floorplan |
| Four-state reset on the final netlist | no unknown control output | 19 of 19 items | own xprop |
| MBIST on the final netlist | pass, and fail with the first failing address | 35 of 35 items | own mbist |
| Hold buffers and delay cells | under 8% of cell area | partition 0.23%, top 2.64% | own layout |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | 3 of 3 items | own topmetal2 |
| Partition outline | 1,169,926 um2 | 967.20 x 1,209.60 um (1,169,925 um2) | partition goals |
| Top outline | 5,941,072 um2 | 3,929.28 x 1,512.00 um (5,941,071 um2) | top goals |
| Top utilization | | 45.7% of the logic region, under 54% because the strip is held at its 280 um least | floorplan stage |
| Partition cells (estimate 19,000) | synthesis at most 1.5 x the limit file's 38,000 | 33,045 logic cells, 37,050 placed | partition size |
| Top cells (estimate 14,000 of its own) | synthesis at most 1.5 x the limit file's 28,000 | 14,768 logic cells (15,551 synthesized), 22,656 placed | top size |
| DRC, LVS | clean | clean at both levels (top DRC 0 markers) | drc, lvs |
| Sign-off verdict | SIGNOFF PASS | partition SIGNOFF PASS (28 checks); top SIGNOFF FAIL, 28 checks passed, failed: ir | sign-off command |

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
- The partition's whole sign-off: SIGNOFF PASS.
- The top's equivalence and RTL checks, flat timing across the hierarchy in
  every mode and corner, the partition's current density at 1.25 times the
  workload, scan shift, four-state reset, MBIST on the final netlist,
  floorplan, TopMetal2 spacing and hold-buffer area.
- The hand-off views of both levels (`make handoff`), with a manifest.
- CI (`.ci/run`): 15 of 15 steps pass at commit 98895fe in 13 minutes with an
  empty HOME.

Open:

- Static IR drop of the top on VSS: 1.23% against the 1.1% share, at the
  DAC strip's ends under `u_feedline0` and `u_feedline3`. The strip's drop
  there is flat over 400 um, so it comes from the TopMetal2 straps towards
  the die's ends, away from the three taps per edge. The previous grid read
  1.06% but failed current density. Taps nearer the ends, or a TopMetal2
  strap pair over the DAC strip, are the next step.
- Current density of the top: VSS Metal1 at 94.4% of the DC limit at 1.25
  times the workload (75.5% at 1.0), against 70%, on a rail segment beside
  the `clk_core` root in the strip's bottom row. The half-pitch feeders
  brought the earlier hot spot beside the receive FIFO from 88.4% to 61.7%
  (layout of commit 7b3c7aa),
  but the clock root's buffers now load the rail next to them. Spreading the
  root's drivers or a feeder over the root is the next step.
- `clk_core` skew across both levels: 0.711 ns at the slow corner and
  0.432 ns at the typical one, against the derived budget of 0.357 ns. The
  worst pair is a partition's write register into its coefficient SRAM,
  whose clock the partition's tree gives a branch of its own 0.85 ns early.
  A buffer chain at the partition's SRAMs removed that pair, but the next
  one is a tone's clock gate enable at 0.696 ns, and the top rebuilt on
  that partition lost its placement (record of the top's closure runs).
- The top's global route starts detailed routing with 3,899 tracks over the
  adjusted capacity on 2,962 gcell edges, all under the calibration banks
  (`runs/eq_top_congestion.png`). Detailed routing ends with no violation.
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
