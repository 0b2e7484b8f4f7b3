Feedline: clock tree, routing and GDS
=====================================

The partition ran from its placement to a routed database and GDS (``make
finish-feedline``), then to its views (``make views-feedline``). The clock
tree has leaves of at most eight sinks, the constraints are read again once
the tree is built so that the port delays count from the registers' mean
clock arrival, and setup and hold are repaired at the slow and fast corners
after the tree and at global route. An ECO stage then repairs both on the
extracted wires and routes the nets that it touched. Timing below is from
the extracted layout, with the capacitance scaled by 1.12 at the slow corner
and 0.88 at the fast one, as sign-off scales it.

First route
-----------

Global routing left 153 gcell edges over their adjusted capacity, all of
them with free tracks. The congestion report put them in the north band,
on Metal3, where the port nets run from the pins to their input registers:

.. code-block:: text

   Metal3   148474   50899   34.28%   4 / 0 / 154
   Total    691794  215087   31.09%   6 / 4 / 223
   Tightest area (820.8, 1065.6) (849.6, 1094.4) um: 102% of what detailed routing can fill

Detailed routing still ended without violations, but it took 407 s and
restarted its first passes three times. We eased the Metal3 adjustment from
0.5 to 0.35 in a hook of the global router alone, so that the placement
keeps its own setting. Overflow fell to 35 edges and detailed routing took
17 s.

The first final report extracted the layout without reading the SPEF back,
so it timed the pins alone and showed 0.25 ns of hold missing into the
coefficient SRAM. The report and the ECO now write the SPEF and read it into
each corner. On the extracted wires the routed layout read -0.01 ns of setup
and 0.06 ns of hold, both a few tens of picoseconds from what global routing
had estimated. The ECO added 44 hold buffers and resized 8 cells, and 88
nets were routed again without violations.

Outline for RTL freeze
----------------------

The outline was then derived again from 54% of the routed cell area (the
specification's floorplan section), 967.20 x 1,209.60 um against 943.68 x
1,183.14 um, and the whole partition was run again on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Metal3 eased, ECO
     - New outline
   * - die (um)
     - 943.68 x 1,183.14
     - 943.68 x 1,183.14
     - 967.20 x 1,209.60
   * - gcell edges over adjusted capacity
     - 153
     - 35
     - 24
   * - detailed route (s)
     - 407
     - 17
     - 10
   * - router violations
     - 0
     - 0
     - 0
   * - slow setup WNS / TNS (ns)
     - not extracted
     - 0.054 / 0
     - 0.116 / 0
   * - slow hold WNS (ns)
     - not extracted
     - 0.312
     - 0.318
   * - fast setup / hold WNS (ns)
     - not extracted
     - 1.362 / 0.091
     - 1.378 / 0.096
   * - cells without fill
     - not counted
     - 37,185
     - 37,070
   * - cell area with SRAMs (um2)
     - 623,978 (before fill)
     - 623,925
     - 621,521
   * - utilization of the core
     - 56.6%
     - 56.6%
     - 53.8%

Of the 37,070 cells, 2,292 are scan flops, 814 clock buffers and inverters,
3,739 repair buffers and inverters, and 174 antenna diodes (161 placed at
global route, 13 in detailed routing). Hold repair placed 136 delay cells in
all, well inside the budget.

Clock tree
----------

The tree has 814 cells for 2,300 sinks, a latency of 1.02 to 1.65 ns at the
slow corner and 629 ps of skew, most of it between the clock gates' pins and
the registers. The IIR loop registers (``y_loop`` and ``feedback`` of each
lane) sit on leaves of their own behind the section's gate, six for lane 0
and seven for lane 1, each holding both registers of the loop. The views
carry 0.96 to 1.63 ns of insertion delay at the slow corner, 0.39 to 0.65 ns
at the fast one.

Sign-off
--------

The whole run (``signoff run signoff/eq_feedline.toml``) on the final
layout passed placement, grid, antenna, routing, parasitics, macros,
corners, crossings, equivalence, structure and slack at every mode and
corner. It failed on one pin over its capacitance limit, now on the pending
list:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst output1001/X 302.8 fF (at most 300)

The bench checks failed on the testbench's own runs (``test=resets`` and
the workload's underrun count), which the layout does not change. The run
had not reached drc, lvs and power when this record was written, so those
are unchecked here. An earlier whole run, on the earlier outline, passed
routing, lvs and rtl before it was stopped.

Not checked here: equivalence of the routed netlist with the RTL.
