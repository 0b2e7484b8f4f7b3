Release 1.4: the DAC format ECO
===============================

Release 1.4 adds the DAC format register (0x132 of each feedline) to the
release 1.3 layouts as an ECO. The frozen sources and flow scripts are
unchanged, and ``make`` still rebuilds the release 1.3 final DEFs byte for
byte (partition sha256 cad9f349..., top 0d65b7a7...). The change is three
patches in ``eco/patches/`` (RTL, benches and model, the four-state bench of
the netlist checks), applied to a copy in ``build/eco/src``, and a script on
the release 1.3 databases.

The logic change
----------------

- Partition: the register and its decode, bit 0 of the read value, and an
  XOR on bits 15 and 31 of the DAC register's input.
- Top: the configuration decoder accepts 0x132 for targets 0 to 3. In
  release 1.3 it answered status 1 there and never passed the access on, so
  the top's netlist has to change too.

How the ECO is made
-------------------

The patched copy is synthesized with the release's script and settings
(``eco-synth-*``). The cone search (``eco/cones.py``) simulates the routed
release layout and the new netlist on the same 65,536 patterns, drawn at
eight densities, with free values at every register, macro output and input
port paired by name. Registers and outputs whose input differs are the
changed points. A net of the new netlist whose values equal a net of the
layout is taken from the layout; the rest is copied.

- Partition: five changed points (the new flop's data and reset, the read
  value's bit 0, DAC bits 15 and 31). Their cones take 29 gates from the new
  netlist, and the 11 gates of the old read mux that lose their loads are
  removed. The new flop takes the clock leaf and scan enable of the nearest
  flop and follows it in chain 1 (383 flops, the other five 382).
- Top: the address 0x132 reaches the decoder's registers in about one
  pattern in 65,536, so the counterexamples of a register-by-register
  comparison of the two synthesized tops join the patterns. Of 220 changed
  points none needs its own cone: a few nets of the old decoder hand the
  loads that lead to changed points to nets copied from the new netlist.
  Each proposed patch is written as a netlist and compared with the new
  netlist; its counterexamples join the next attempt.

The layout script (``eco/layout_eco.tcl``) adds the cells at the middle of
the pins that they connect, locks every other cell for the legalizer, routes
again every net whose pins changed (incremental global route, detailed
route), repairs antennas and fills. A repair on the extracted wires follows
(``eco/repair_eco.tcl``): buffers where a net needs them, and sizes for the
ECO's cells and for release cells that still fit where they stand.

Results
-------

From the whole run of commit ae666d0 (``runs/release_1_4_signoff.rst``),
release 1.3 and release 1.4 judged side by side from one clean build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition 1.3
     - Partition 1.4
     - Top 1.3
     - Top 1.4
   * - Cells added / removed / resized / moved (frozen)
     -
     - 33 / 11 / 0 / 0
     -
     - 47 / 2 / 5 / 0
   * - Nets routed again (frozen)
     -
     - 108
     -
     - 127
   * - Placed cells
     - 37,843
     - 37,865
     - 23,456
     - 23,501
   * - Setup, slow / typical / fast (ns)
     - +0.053 / +0.948 / +1.349
     - +0.052 / +0.948 / +1.350
     - +0.112 / +0.643 / +0.807
     - +0.112 / +0.643 / +0.807
   * - Hold, slow / typical / fast (ns)
     - +0.304 / +0.173 / +0.086
     - +0.304 / +0.175 / +0.088
     - +0.251 / +0.140 / +0.074
     - +0.251 / +0.140 / +0.074
   * - Flat timing, setup / hold worst (ns)
     -
     -
     - +0.051 / +0.079
     - +0.050 / +0.079
   * - ``clk_core`` skew, slow (own, ns)
     -
     -
     - 0.324
     - 0.323
   * - Static IR drop
     - 0.047%
     - 0.048%
     - VDD 0.750%, VSS 0.749%
     - VDD 0.750%, VSS 0.750%
   * - Current density, Metal1 at 1.25 times
     - VDD 19.9%, VSS 20.4%
     - VDD 20.0%, VSS 20.4%
     - VDD 17.8%, VSS 17.2%
     - VDD 17.8%, VSS 17.2%
   * - Antennas, worst metal ratio (own)
     - 195.7
     - 195.7
     - 198.7
     - 198.7
   * - Power at the workload (mW)
     - 36.54
     - 36.56
     - 176.57
     - 176.65
   * - Scan chains (own)
     - 6 of 382
     - 5 of 382, 1 of 383
     - 28 of 423 to 424
     - 28 of 423 to 425
   * - Hold buffers and delay cells (own)
     - 0.41%
     - 0.41%
     - 2.98%
     - 3.02%

The frozen check passes at both levels with the cells that the change
removes listed, and the new flop at the partition's clock tree. The ECO's
goals (cells added, removed, resized and moved, nets routed again, and setup
and hold within 0.05 ns of release 1.3) pass at both levels.

Time of each step in that run:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Release 1.3 layouts, rebuilt (``make layout``)
     - 494 s
   * - Patched sources, synthesis of the partition
     - 1 s, 11 s
   * - Partition cones, layout ECO with repair, finish, views
     - 17 s, 28 s, 35 s, 17 s
   * - Synthesis of the top, comparison with release 1.3's
     - 9 s, 9 s
   * - Top cones (two attempts, each proved or refuted)
     - 113 s
   * - Top layout ECO with repair, finish
     - 19 s, 20 s
   * - Hand-off views of release 1.4 (210 checks)
     - 71 s

Decisions
---------

- Patches checked on patterns alone were wrong. The first top patch, four
  decoder nets with new drivers, matched the new netlist on every pattern
  and failed the sign-off command's equivalence on 181 registers. The cone
  search now compares each patch with the new netlist; at the top the
  first attempt is refuted and the second, with the refutation's 16
  counterexamples among the patterns, is proved equal.
- One copied cone for each of the top's 220 changed registers was proved
  equal too, after four attempts, but took 638 cells and left the top
  several nanoseconds short of setup before repair. Two nets with new
  drivers take 22 cells.
- Only the loads that lead to a changed point move to the new net. A repair
  that could not resize release cells left an earlier patch 0.85 ns short
  on the top registers' write enable; the repair now upsizes release cells
  that still fit where they stand. Putting back the cells that the
  legalizer had to move, and repairing again, did not converge (859 buffers
  after four rounds). With the final patch the repair resizes 5 release
  cells and moves none.
- The repair keeps the constraints' own limits. Repeating the release's
  last repair at a slew of 0.7 ns rebuilt 75 nets that the change does not
  touch.
- The partition's patch is not compared in the cone search: the comparison
  of its netlist with the new one did not finish in 10 minutes, because the
  multipliers differ in structure (see the sign-off record). It rests on the
  patterns and on the sign-off's ``rtl`` check and gate-level runs.

Checks that failed once on a bad input: the netlist comparison refuted the
first top patch; the four-state check of release 1.4 fails on the release
1.3 netlists (``make check-signoff-cases``, status 1 at 0x132); each new
testbench check failed on a defect made for it in a scratch copy of the RTL
or bench (13 kinds, recorded with the bench patch's commit).
