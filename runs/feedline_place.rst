Feedline: placement with scan
=============================

The partition ran from synthesis through detailed placement (``make
ci-flow``) with the functional constraints at the slow corner: 5% derates
early and late, 0.21 ns setup uncertainty, ideal clocks. The flops were
swapped to ``sg13g2_sdfrbpq_1`` after the floorplan and stitched into six
chains of 470 flops after a first global placement, and the clock gates
stayed as instantiated. Area is that of the cells and SRAMs as the layout
tool reports it.

First run
---------

Two groups of paths failed at placement.

.. code-block:: text

   setup_wns_ns -0.481
   setup_tns_ns -25.374
   rst_core_n -> g_section[1].u_section.u1_lane0[4]/RESET_B   recovery  -0.48
   u_coefficients.u_sram.u_sram/B_DOUT[9]
     -> u_coefficients.u_sram.u_collar.b_all_ones/D           setup     -0.40

- Reset recovery. ``rst_core_n`` arrives at half the period, and the
  placer's own repair had driven its 2,820 loads through a chain of 18
  buffers (3.58 ns) instead of a tree. The recovery check of the IIR
  section registers, the farthest from the north edge, failed by 0.48 ns.
- SRAM read into the BIST collar (``eq_sram_collar``). The coefficient SRAM
  gives B_DOUT 5.55 ns after its clock, and the collar reduces the 32-bit
  word to ``all_ones`` and ``any_one`` in the same cycle: a NAND4, a NOR4
  and an AND2 behind five buffers and inverters, 1.45 ns in all.

The fix was a setup repair after detailed placement (hook
``flow/scripts/place_repair.tcl``). Hold is left to the clock tree stage.

Second run
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - With setup repair
   * - setup WNS (ns)
     - -0.481
     - -0.001
   * - setup TNS (ns)
     - -25.374
     - -0.001
   * - worst reset recovery slack (ns)
     - -0.481
     - 0.72
   * - hold WNS (ns)
     - -0.602
     - -0.543
   * - area (um2)
     - 761,328
     - 760,533

The worst path left is the same collar path, ``a_all_ones`` at -0.001 ns,
with ``any_one`` at 0.04 ns. It has no margin for the clock tree, so the
collar should register the read word before it reduces it. The compare is
made two cycles after the read, so the extra stage fits. The datapath's
worst paths (IIR section ``u1_lane0`` and the complex gain output) keep
0.08 to 0.11 ns.

Hold misses are the SRAM data inputs (B_DIN of the coefficient SRAM,
-0.54 ns), which the plan mends with delay cells after the clock tree.

The placed netlist of each run was proved equal to the RTL with ``scan_en`` held low
(``make equivalence-feedline``). The floorplan and scan check passed.

One section
-----------

With the RTL at one IIR section and the outline derived again
(943.68 x 1,183.14 um), the placement met setup with margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Two sections, with setup repair
     - One section, new outline
   * - setup WNS (ns)
     - -0.001
     - 0.207
   * - setup TNS (ns)
     - -0.001
     - 0.000
   * - hold WNS (ns)
     - -0.543
     - -0.599
   * - chains
     - 6 x 470
     - 6 x 382
   * - utilization, floorplan and placed
     - 53.8%, 55.5%
     - 54.0%, 56.0%
   * - area (um2)
     - 760,533
     - 614,955

The collar paths are still the worst (``b_all_ones`` 0.21 ns), ahead of the
phase accumulator and the mixer products (0.33 ns). From a clean build
folder, synthesis to the flow checks took 1 min 30 s on 4 threads, and the
equivalence proof under 2 min.

Not checked here: routing, congestion, the shift and capture modes, and any
corner but the slow one.
