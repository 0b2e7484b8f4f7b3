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

Decisions
---------

- The top's first attempt moved the loads of four decoder nets. It matched
  the new netlist on every pattern, counterexamples included, but the
  comparison refuted it. With the refutation's 16 counterexamples added, the
  second attempt moves the loads of two nets to 22 copied cells and is
  proved equal.
- Copying a cone for each of the top's changed registers was proved equal
  too, after four attempts, but took 638 cells and missed setup by 5 ns
  before repair. Moving all loads of the replaced nets put the decoder's new
  logic in front of the top registers' write enable (-0.85 ns after a repair
  that could not resize release cells); only the loads that lead to changed
  points move now.
- A repair that could not resize any release cell left the top at -0.85 ns
  on those paths; upsizing release cells that still fit in place mends them.
  Reverting the cells that the legalizer had to move and repairing again
  did not converge (859 buffers after four rounds), and the final repair
  moves none.
- The repair keeps the constraints' own limits. The release's last repair
  ran at a slew of 0.7 ns, and repeating that here rebuilt 75 nets that the
  change does not touch.
