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

Four releases stand in this repository. Release 1.6 is the design as it
stands: `make` lays out both levels from the sources and `make signoff`
judges them. It changes the TAP's MBIST status path and the MBIST
controller's abort, keeps release 1.5's partition byte for byte and lays
out the top afresh (section "Release 1.6").

Release 1.5 is built and judged at commit 20d2951, where `make layout`
gives its final DEFs (partition 07ad0640..., top 4d25e4ca...).

Releases 1.3 and 1.4 are built and judged at commit fefdc1e, where the
sources are release 1.3's and `make signoff` rebuilds release 1.3 and the
release 1.4 ECO on its databases (partition sha256 cad9f349..., top
0d65b7a7...; ECO 1a9808a0... and c5191058...). The ECO's scripts and
patches (`eco/`), its make steps (`eco/release_1_4.mk`, at that commit
`mk/eco.mk`), its sign-off configurations (`signoff/eq_feedline_eco.toml`,
`signoff/eq_top_eco.toml`) and its tool steps (`tools/`) stay in the tree,
outside the build and CI, and run at that commit.

## Release 1.6

Release 1.6 mends how the TAP shows the MBIST status, with a test of the
testbench that failed on release 1.5's RTL and passes now:

| Fault | Repair | Test |
|---|---|---|
| Done reached an MBIST_STATUS capture up to 5 `tck` cycles after the controller set it, where the production test allows 3, so a capture at the run time's bound read all zeros | The TAP samples the 101 result bits at every `tck` edge through two-flop synchronizers beside done's own, and shows them while the synchronized done is 1 and done was still 1 at the falling edge after the sample. The controller sets aborted a cycle ahead of done on an abort | `test=mbist`, a capture at the first rising `tck` edge at or after 5,147 `clk_core` cycles plus 3 `tck` cycles from the Update-DR of start, at 20 MHz and 3 MHz, and an abort read at 3 MHz |

The partition's sources are unchanged, and its layout is release 1.5's
byte for byte (DEF 07ad0640...). The top is laid out afresh from the
sources, since the change adds 101 registers in the `tck` domain there. Its
first layout missed the flat `clk_core` skew budget (0.380 ns), so the top's
ECO now balances the main branches of the top's clock tree on the extracted
wires, and its chains ahead of the partition clock pins aim 0.035 ns past
their gap (`runs/release_1_6_signoff.rst`). The top's pins keep their edges,
and 154 of the 344 moved along them by up to 80 um against release 1.5.

Release 1.6 is signed off. `make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of commit 05e4ca2 with an empty `build/` and the
specification's lock beside it (18:30 to 19:42, 71 min with the layouts)
gave SIGNOFF PASS for the partition (29 checks) and the top (30), with
nothing in `signoff/pending`, and every own check of `make signoff` passed.
In the same checkout, moved to commit 25b3c5d, which adds the constraints'
new comments and that run's figures and pictures, `make layout` rebuilt
the top to the same DEF, and `make signoff-feedline signoff-top
SIGNOFF_FLAGS=--release` (19:51 to 20:08, with that layout) gave SIGNOFF
PASS at the release bars at both levels (30 and 31 checks, the record check
17 of 17 and 19 of 19). `make handoff` then passed 210 of 210 checks.

### Targets and results of release 1.6

The figures come from the record run of commit 05e4ca2
(`runs/release_1_6_signoff.rst`, section "Record run"), whose final DEFs are
partition 07ad0640... and top 8936a8ae.... The partition's figures are
release 1.5's, since its layout is the same.

| Item | Target | Measured | Run |
|---|---|---|---|
| Tone update interval | at most 4 cycles | 4 cycles | bench, workload run |
| Latency, beat to DAC | at most 32 cycles | 25 cycles, spread 0 | bench |
| MBIST status at the run time's bound | done and the whole status at the first rising `tck` edge at or after 5,147 `clk_core` cycles plus 3 `tck` cycles from start | done 1, every other bit 0, at 20 MHz and 3 MHz | bench, `test=mbist` |
| Testbench | every run passes | top 17 of 17 items, partition 15 of 15 | bench, coverage |
| Testbench on netlists | every run from 4 starts | 24 of 24 items at both levels | gatesim |
| Coverage, lines and branches | 90% | top 99.8% and 99.3%, partition 100% and 100% | coverage |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | top 28 and 20, partition 29 and 20 (18 by the design's own bench, which the release bars count) | mutants |
| Partition setup, slow / typical / fast | 0 or better | +0.041 / +1.149 / +1.469 ns | partition slack |
| Partition hold, slow / typical / fast | 0 or better | +0.252 / +0.150 / +0.086 ns | partition slack |
| Top setup, slow / typical / fast | 0 or better | +0.127 / +0.660 / +0.820 ns | top slack |
| Top setup, shift and capture, slow | 0 or better | +0.776 ns | top slack |
| Top hold, slow / typical / fast | 0 or better | +0.262 / +0.160 / +0.090 ns | top slack |
| Flat timing across the hierarchy | 0 or better | setup +0.031 ns (slow), hold +0.057 ns (fast), 12 of 12 | own flat timing |
| `clk_core` skew, slow / typical / fast | at most 0.357 ns | 0.351 / 0.233 / 0.173 ns; the worst pair is a tone's `keep_count` into its clock gate copies, inside a partition; partition to top 0.328, top to partition 0.308, top to top 0.289 | own layout, skew report |
| `clk_rx` and `tck` skew, slow | 0.357 and 2.5 ns | 0.045 and 0.074 ns | own layout |
| Static IR drop, partition / top | 0.5% / 1.1% | 0.049% / 0.754% | ir |
| Current density, 1.25 times the workload | 70% of the DC limit | 28 of 28 items | own current density |
| Antennas, merged GDS | ratio at most 220 | 0 violations, worst 197.0 (partition) and 197.9 (top), Metal4 | own antenna |
| Power at the workload, typical | | 36.69 mW per partition, 178.5 mW in all | power |
| Scan chains | 28, within 3% | 28 of 427 to 428 flops (partition alone 6 of 382 to 383) | own scan |
| Four-state reset on the final netlist | no unknown control output | 23 of 23 items | own xprop |
| MBIST on the final netlist | pass, and fail with the first failing address | 35 of 35 items | own mbist |
| Hold buffers and delay cells | under 8% of cell area | partition 0.39%, top 3.75% | own layout |
| TopMetal2 spacing | 5 um between lines where one is over 5 um wide, side by side for over 50 um | 0 gaps | own topmetal2 |
| Cells | synthesis at most 1.5 x the limit files' 38,000 and 28,000 | partition 32,821 logic cells (33,427 synthesized), 37,308 placed; top 15,186 (15,892), 24,425 placed | size |
| Top global route into detailed routing | no overflow | 1,589 tracks over the adjusted capacity on 1,353 edges, 12 of them with no free track; detailed routing ends with no violation after 8 passes | layout, global route |
| DRC, LVS | clean | clean at both levels | drc, lvs |
| Own checks on their bad inputs | each fails | every case (12.6 s, at commit 25b3c5d) | `make check-signoff-cases` |
| Sign-off verdict | SIGNOFF PASS at the release bars | SIGNOFF PASS at both levels in the record run (29 and 30 checks) and at the release bars (30 and 31) | sign-off command |
| Hand-off views | every check of the manifest | 210 of 210 | `make handoff` |

## Release 1.5

Release 1.5 mends four faults of the RTL, each with a test of the
testbench that failed on release 1.4's RTL and passes now:

| Fault | Repair | Test |
|---|---|---|
| A write of `cal_control` with feedline, tone and start swept the previous feedline with the new tone | The engine takes feedline and tone from the write that starts the sweep | `test=calibration`, one write of feedline 2, tone 0 and start |
| Writes of the calibration registers during a sweep were lost | The registers take every write, and the engine keeps its own copy of the settings from the start (88 flops) | `test=calibration`, every setting written while a sweep runs |
| At the partition's ports, a coefficient request taken one edge before the SRAM hold was answered with stale data or dropped | The store request issues against the hold that the macro will see | port bench, `test=ports`, requests from 4 edges before the hold to the hold |
| MBIST_STATUS read "done, every SRAM passed" if a core reset came less than two `tck` periods before the capture | The TAP copies the status when it sees done rise and clears it when done falls (102 flops) | `test=mbist` and both `test=mbist_faults` runs, a capture against a core reset at five placements |

It also opens each of the partition's clock gates around a reset, from the
first `clk_core` edge in reset until the first edge after it, through a
register inside the gate (`eq_clock_gate`). A two-state gate-level
simulation whose reset is low from time zero never sees it fall, and
release 1.4's IIR loop registers then kept their start values behind their
closed gate and reached feedline 1's DAC word (the top's synthesized
netlist, from about one random start in fifty), where the silicon's
asynchronous reset acts at its level. The unit run `dirty_start` (`make -C
tests/unit`, also in CI) starts those registers so: it failed on release
1.4's RTL and passes now.

The TopMetal2 spacing check now measures every line against the parts
wider than 5 um, as the rule asks. Releases 1.3, 1.4 and 1.5 pass it, so
the grid is unchanged. The layout's ECO stage repairs a second time on the
re-extracted wires where setup misses or hold keeps less than 0.02 ns, and
in the partition one buffer stage goes ahead of the clock pin of an SRAM
read register that misses setup narrowly (`runs/release_1_5_signoff.rst`).

Release 1.5 is signed off. `make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of commit 7434808 with an empty `build/` and the
specification's lock beside it (14:28 to 16:08, 99 min 58 s with the
layouts) gave SIGNOFF PASS for the partition (29 checks) and the top (30),
with nothing in `signoff/pending`, and every own check of `make signoff`
passed. In the same checkout, moved to commit 6bcfa8a, which adds only that
run's figures to `runs/signoff.csv` and its pictures, `make signoff-feedline
signoff-top SIGNOFF_FLAGS=--release` (16:19 to 16:37) gave SIGNOFF PASS at
the release bars at both levels (30 and 31 checks, the record check 17 of
17 and 19 of 19), and `make handoff` then passed 210 of 210 checks. The
first record run of release 1.5 (commit da0119b, top failing its gate-level
bench, flat skew 0.387 ns) and the three layouts judged between the two
runs are in the run record.

### Targets and results of release 1.5

The figures come from the record run of commit 7434808
(`runs/release_1_5_signoff.rst`, section "Second record run"), whose final
DEFs are partition 07ad0640... and top 4d25e4ca....

| Item | Target | Measured | Run |
|---|---|---|---|
| Tone update interval | at most 4 cycles | 4 cycles | bench, workload run |
| Latency, beat to DAC | at most 32 cycles | 25 cycles, spread 0 | bench |
| Testbench | every run passes | top 17 of 17 items, partition 15 of 15, port bench passes | bench, coverage |
| Testbench on netlists | every run from 4 starts | 24 of 24 items at both levels | gatesim |
| Reset under a start that never sees it fall | the IIR section's outputs as from zero | 200,000 of 200,000 pairs (`dirty_start`) | `make -C tests/unit` |
| Coverage, lines and branches | 90% | top 99.8% and 99.3%, partition 100% and 100% | coverage |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | top 28 and 20, partition 29 and 20 (18 by the design's own bench, which the release bars count) | mutants |
| Partition setup, slow / typical / fast | 0 or better | +0.041 / +1.149 / +1.469 ns | partition slack |
| Partition hold, slow / typical / fast | 0 or better | +0.252 / +0.150 / +0.086 ns | partition slack |
| Top setup, slow / typical / fast | 0 or better | +0.074 / +0.672 / +0.829 ns | top slack |
| Top setup, shift and capture, slow | 0 or better | +1.071 ns | top slack |
| Top hold, slow / typical / fast | 0 or better | +0.249 / +0.152 / +0.093 ns | top slack |
| Flat timing across the hierarchy | 0 or better | setup +0.031 ns (slow), hold +0.027 ns (fast), 12 of 12 | own flat timing |
| `clk_core` skew, slow / typical / fast | at most 0.357 ns | 0.351 / 0.220 / 0.185 ns; the worst pair is a tone's `keep_count` into its clock gate copies, inside a partition | own layout, skew report |
| `clk_rx` and `tck` skew, slow | 0.357 and 2.5 ns | 0.077 and 0.048 ns | own layout |
| Static IR drop, partition / top | 0.5% / 1.1% | 0.049% / 0.753% | ir |
| Current density, 1.25 times the workload | 70% of the DC limit | 28 of 28 items | own current density |
| Antennas, merged GDS | ratio at most 220 | 0 violations, worst 197.0 (Metal4) at both levels | own antenna |
| Power at the workload, typical | | 36.69 mW per partition, 177.9 mW in all | power |
| Scan chains | 28, within 3% | 28 of 427 to 428 flops (partition alone 6 of 382 to 383) | own scan |
| Four-state reset on the final netlist | no unknown control output | 23 of 23 items | own xprop |
| MBIST on the final netlist | pass, and fail with the first failing address | 35 of 35 items | own mbist |
| Hold buffers and delay cells | under 8% of cell area | partition 0.39%, top 3.03% | own layout |
| TopMetal2 spacing | 5 um between lines where one is over 5 um wide, side by side for over 50 um | 0 gaps | own topmetal2 |
| Cells | synthesis at most 1.5 x the limit files' 38,000 and 28,000 | partition 32,821 logic cells (33,427 synthesized), 37,308 placed; top 15,312 (16,037), 23,928 placed | size |
| Top global route into detailed routing | no overflow | 1,363 tracks over the adjusted capacity on 1,235 edges (release 1.3: 702), every such edge with free tracks; detailed routing ends with no violation after 8 passes | layout, global route |
| DRC, LVS | clean | clean at both levels | drc, lvs |
| Own checks on their bad inputs | each fails | every case (19.5 s, at commit 6bcfa8a) | `make check-signoff-cases` |
| Sign-off verdict | SIGNOFF PASS at the release bars | SIGNOFF PASS at both levels in the record run (29 and 30 checks) and at the release bars (30 and 31) | sign-off command |
| Hand-off views | every check of the manifest | 210 of 210 | `make handoff` |

## Release 1.4

Release 1.4 adds `dac_format` (0x132 of each feedline): with bit 0 set,
the sign bit of both samples of every DAC word is inverted, so that a quiet
feedline sits at midscale in offset binary. The partition gains the
register, its decode, bit 0 of the read mux and the two DAC sign-bit
inputs, and the top's configuration decoder learns that 0x132 exists. At
commit fefdc1e the RTL, bench and model changes are patches in
`eco/patches/`, applied to a copy in `build/eco/src`, and the layouts are a
script on the release 1.3 databases (`eco/`, `mk/eco.mk`). Release 1.3 holds no spare cells, so the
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
1a9808a0... and c5191058...). Run from seeds 1 to 130 in release 1.5's work, release
1.4's top netlists fail the gate-level bench from three random starts (41,
94 and 115), where the sign-off's three seeds pass (`runs/release_1_5_signoff.rst`,
section "Gate-level bench from a random start"). Release 1.3's netlists
were not run so.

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
| TopMetal2 spacing | 5 um between lines where one is over 5 um wide, side by side for over 50 um | 0 gaps, as release 1.3 (the check of commit 624881b on the ECO's DEFs rebuilt at fefdc1e) | own topmetal2 |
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
flow as they are up to commit fefdc1e; the runs of release 1.4 (record runs
of ae666d0 and 1352adf, runs at the release bars of 56cf38e and 16c1dee)
rebuilt its final DEFs byte for byte and passed both levels again with the
same figures, the runs at the release bars at those bars. From commit
b9d4450 on, the sources are those of the next releases.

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
| TopMetal2 spacing | 5 um between lines where one is over 5 um wide, side by side for over 50 um | 0 gaps, nearest narrow line 5.6 um from a wide one (the check of commit 624881b on the DEFs rebuilt at fefdc1e, `runs/release_1_5_signoff.rst`) | own topmetal2 |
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

Release 1.6's RTL is that of release 1.5 with the TAP's status path and
the MBIST controller's abort changed for a failing test. Release 1.5's RTL
is that of release 1.4 with four repairs, each made for a failing test, and
the clock gates' reset term, made for a failing gate-level bench. Later RTL
changes need a reason from a report, a review or a failing test.

Closed:

- Specification, interface, arithmetic, integration and production test
  notes in `doc/`, and the review table, each finding with the test or run
  that covers it.
- Bit-exact reference model (`model/`) with its tests and the vectors it
  writes (`tests/cases/`).
- The RTL of both levels and a self-checking testbench whose runs pass at
  both levels, on the RTL and on the synthesized and final netlists from
  every start that the sign-off command draws, with the partition's port
  bench beside them.
- The four repairs of release 1.5 and the clock gates' reset term: each
  test failed on release 1.4's RTL and passes on release 1.5's.
- Release 1.6's status path: the capture at the run-time bound failed on
  release 1.5's RTL at 20 MHz and 3 MHz and passes on release 1.6's, and
  the captures against a core reset still pass.
- The TopMetal2 spacing check against the rule as the kit states it, with
  its new bad case, on the final layouts of releases 1.3 to 1.6.
- Release 1.6's layout from the sources (release 1.5's partition, a new
  top), signed off (section "Release 1.6"), with every own check of `make
  signoff` passing on the final layouts. Each own check was seen to fail on
  its bad input (`make check-signoff-cases`).
- Release 1.5, signed off at commits 7434808 and 6bcfa8a (section "Release
  1.5"), built at commit 20d2951.
- Memories that read back wrong data: the testbench's SRAM models hold a bit
  stuck on a chosen port and address, and two runs at each level check the
  MBIST result of every kind of SRAM on both ports, with two faults in one
  SRAM (specification, section "Mutant survivors").
- The partition's outputs through a reset and `cfg_ready` after a read, as
  the interface states them, checked by a bench of the partition alone.
- Antennas across the partition boundary: the kit's deck in a form that
  credits only diodes, on the merged GDS of each level.
- Releases 1.3 and 1.4, signed off at commits 4d59993, 1352adf and 16c1dee
  (sections "Release 1.3" and "Release 1.4"), rebuilt byte for byte at
  commit fefdc1e.
- CI (`.ci/run`): 16 of 16 steps pass at commit bcdbade in 9 minutes with
  an empty HOME, the unit benches among them (and at 05e4ca2 in 11 minutes,
  beside the record run); the commits after bcdbade change documents only.

Open:

- The flat `clk_core` skew is 0.351 ns against 0.357 ns, 6 ps inside the
  budget, on pairs inside each partition (a tone's `keep_count` into the
  copies of its clock gate), as in release 1.5. The top's tree comes out of
  the tree step balanced on wire estimates, and only the ECO's balance of
  its main branches and of the partition pins on the extracted wires brought
  release 1.6's first layout from 0.380 ns into the budget, so a new layout
  can take a class over it again.
- The top's global route starts detailed routing with 1,589 tracks over the
  adjusted capacity on 1,353 edges (`runs/eq_top_congestion.png`; 1,363 in
  release 1.5, 702 in release 1.3), 12 of them with no free track, and
  detailed routing ends with no violation.
- The partition's port bench is an extra bench, which the release bars do
  not count, and the repair of the store request at the hold is tested
  there, at the partition's ports. Three mutants are equivalent (top 3 and
  24, partition 22), with the reasons in the specification's verification
  section.
- Each partition's `cfg_rdata` and `cfg_ready` pins switch in up to 1.60 ns
  and 0.99 ns at the slow corner in the top's layout (`make partition-nets`
  on release 1.6's layout, the same as the record run's; 0.88 ns at worst
  in the first layout of release 1.5), which is the partition's own wire to
  its pins. The read data's worst slack across the strip is +0.250 ns
  there, and `cfg_ready`'s +0.282 ns.
- The tone gate's share of the reset term has no test of its own; the
  `dirty_start` run covers the IIR section's gate.
- The repair on extracted wires (`flow/scripts/route_eco.tcl`) asks the
  timing repair's first round for `-skip_remap`, an option of the layout
  tool that OpenROAD's repair lacks, and so does release 1.4's ECO repair at
  commit fefdc1e. The script was run only on the layout tool.
- The TAP clears start only when it sees done rise. Where start is written
  during a core reset after a finished run, and done is low for less than a
  `tck` period (about 20 `clk_core` cycles after the shortest core reset, so
  with `tck` below about 7 MHz), the TAP can miss both edges of done. Start
  then stays set after the abort, which MBIST_STATUS shows, and the
  controller waits for it to fall, so the next run needs start written to 0
  first. A probe of the TAP's unit bench at 3 MHz (not committed) showed it
  with a core reset of 27 `clk_core` cycles. Release 1.5 does the same, and
  its status then keeps the finished run's result without the abort.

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
| `make signoff` | the layouts, then the sign-off command on the partition and the top with the antenna check beside it, and the project's own checks |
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

At commit fefdc1e, `make signoff` rebuilds and judges releases 1.3 and 1.4
side by side, and `make eco-layout`, `make eco-handoff` and the ECO's other
steps build release 1.4 on release 1.3's databases.
