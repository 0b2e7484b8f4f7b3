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
       ``eq_top_bist.sdc``
   * - scan
     - ``chains.txt``: chain number, scan-in port, scan-out port, length and
       the ordered flops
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
