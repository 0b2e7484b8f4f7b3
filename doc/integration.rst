Integration notes
=================

These notes are for the chip team that places ``eq_top``. Ports, registers
and behaviour are in the interface document; the design itself is in the
specification.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``eq_top.gds`` (the partition's layout merged in)
   * - abstract
     - ``eq_top.lef``
   * - timing
     - ``eq_top_slow.lib``, ``eq_top_typ.lib``, ``eq_top_fast.lib``, each
       written in a session of its own corner
   * - netlist
     - ``eq_top.v`` and ``eq_feedline.v`` (final, with scan)
   * - parasitics
     - ``eq_top_<corner>.spef``, ``eq_feedline_<corner>.spef``
   * - constraints
     - ``eq_top_func.sdc``, ``eq_top_shift.sdc``, ``eq_top_capture.sdc``,
       ``eq_top_bist.sdc``, written back from the final layout with every
       port delay resolved to a fixed value against its reference register
   * - clock insertion
     - ``eq_top_<corner>.insertion``: the mean clock arrival of each clock's
       registers, which the port budgets count from
   * - scan
     - ``chains.txt`` and ``chains_eq_feedline.txt``: chain number, scan-in
       port, scan-out port, length and the ordered flops
   * - test
     - the TAP instructions and the MBIST status layout are in the interface
       document, section "TAP"

Clocks and resets
-----------------

``clk_core`` and ``rst_core_n`` enter at the middle of the north edge of the
strip, ``clk_rx`` and ``rst_rx_n`` on the east edge below the keep-out, and
``tck`` with the other TAP pins on the north edge. The three clocks are
asynchronous to each other in functional use. A calibration sweep needs
``clk_rx`` frequency-locked to ``clk_core`` (one reference, any phase). In
scan shift and capture the tester drives ``clk_core`` and ``clk_rx`` at
25 MHz in phase.

The resets are asynchronous and low-active. Each must be held low for the
minimum length given in the interface document with its clock running.

Power
-----

The block's supply straps are TopMetal2, with three taps per rail on each of
the north and south edges, where the chip grid joins it. The IR-drop budget
of the block is 1.6% at the workload's power (2% at 1.25 times the peak), of
which the block uses 0.5% in each partition and 1.1% in the top.

Keep-out
--------

The 250 x 250 um corner at the north-east of the block holds no cells and no
Metal1 to Metal4 wiring. It is reserved for the chip's process monitor, whose
wiring can use those layers there.

Scan
----

The 28 chains are balanced to within 3% of each other. Chains 0 to 3 belong
to the top and chain ``4 + 6f + c`` runs through partition ``f``. Shift with
``test_mode`` = 1 and ``scan_en`` = 1 at 25 MHz. The TAP is not on the chains
and keeps its state during shift.

Sign-off checks
---------------

``make signoff`` runs the sign-off command on ``eq_feedline`` and then on
``eq_top``, and then the project's own checks below on the final layouts and
netlists of both levels. It prints one line for each step and fails if any
step fails. A step that cannot run, for a missing tool, file or report, a
time-out or an output it cannot read, counts as failed. The own checks read
the parasitics and the current files of the IR-drop analysis that the sign-off
command leaves in its run folders, so they are only meaningful after both
runs of the command.

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - How measured
   * - flat timing
     - setup and hold slack not negative
     - the top netlist with the partition netlist linked into all four
       instances, the top's parasitics and the partition's read once for each
       instance, every mode's constraints at the slow, typical and fast
       corners, one session each with propagated clocks; every driven net
       except tie cells must carry parasitics
   * - scan shift
     - 6 chains in the partition and 28 at the top, measured lengths within
       3% of each other and equal to the chain file
     - a pattern shifted through every chain of the partition netlist alone
       and of the top netlist with its partitions, at zero delay
   * - floorplan and scan structure
     - as for the placed levels: 54% utilization at the floorplan (the top's
       logic region held at its least strip), at most 75% after layout, the
       keep-out empty and blocked on Metal1 to Metal4, every scan link
       unbroken and a lockup latch at each change between ``clk_rx`` and
       ``clk_core`` and at each entry into a partition
     - the final DEF of each level against its floorplan DEF and chain file,
       with the clock of every chain element traced through the clock tree
       to its port
   * - four-state reset
     - no control or DAC output unknown after reset
     - a short run of the top netlist with its partitions from an unknown
       state
   * - MBIST
     - every SRAM passes with the kit's models, and a faulty delay line in
       ``u_feedline2`` reports fail, port B and its first failing address
     - March C- started and read through the TAP on the top netlist
   * - hold buffers
     - under 8% of the standard-cell area of each level
     - cells named by hold repair and every delay cell, against all
       standard cells except fill, decap and antenna cells
   * - keep-out wiring
     - no Metal1 to Metal4 wire or via in the 250 x 250 um corner
     - every segment of the signal and supply wiring in the top's final DEF
   * - clock skew
     - at most 5% of the clock's period in each mode
     - the flat timing's skew between connected registers, uncertainty left
       out, with the insertion delay and the worst clock-pin slew reported
       beside it and held to the SDC's ``set_max_transition`` where one is
       set
   * - current density
     - at most 70% of the technology LEF's ``DCCURRENTDENSITY``
     - every segment of the IR-drop analysis, a wire's current over the width
       of its wire in the DEF and a via's current shared over the cuts of its
       array; a segment on no wire of the DEF (inside an SRAM pin) is taken at
       the layer's least width
   * - TopMetal2 spacing
     - 5 um between lines wider than 5 um that run side by side for more
       than 50 um
     - the supply wires and pins of the top's DEF, merged, with the parts
       wider than 5 um checked edge to edge along their run

``make check-signoff-cases`` runs every own check on a bad input of its own
in ``tests/cases/signoff`` and expects it to fail for the listed reason. The
four-state and MBIST cases are faults written into copies of the final
netlists: a response register without reset behind ``rsp_tlast``, and one
bit of the partition's first failing address tied low, which reports 0xA1 in
place of 0xA5.
