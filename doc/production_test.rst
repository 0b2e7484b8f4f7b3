Cambrian-EQ production test
===========================

Cambrian-EQ carries three kinds of test logic. Every flop outside the TAP is
a scan flop on one of 28 chains, one controller runs March C- on the ten
SRAMs through their BIST ports, and an IEEE 1149.1 TAP starts the memory
test and reads its result. Scan has pins of its own. The memory test needs
only ``clk_core`` and the TAP pins. The design is described in the
specification (Cambrian-EQ specification, section "Test") and the ports in
the interface document (Cambrian-EQ interface).

In this note "the sign-off run" is ``make signoff SIGNOFF_FLAGS=--record``
on the final layouts of commit 65fd924, as reported in the top's sign-off
record (Top: whole sign-off, section "Whole run with a verdict"). Its checks
are described in the integration notes (section "Sign-off checks").

Test pins
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Scan shift
     - Scan capture
     - Memory BIST
   * - ``clk_core``
     - 25 MHz
     - 25 MHz
     - 140 MHz
   * - ``clk_rx``
     - 25 MHz, in phase with ``clk_core``
     - 25 MHz, in phase with ``clk_core``
     - not used
   * - ``test_mode``
     - 1
     - 1
     - 0
   * - ``scan_en``
     - 1
     - 0
     - 0
   * - ``scan_in[27:0]``
     - chain data
     - not used
     - not used
   * - ``scan_out[27:0]``
     - chain data
     - not used
     - not used
   * - ``rst_core_n``
     - 1
     - 1, or pulsed by the pattern
     - 1, after a reset of at least 16 cycles
   * - ``rst_rx_n``
     - 1
     - 1, or pulsed by the pattern
     - not used
   * - ``trst_n``
     - 0
     - 0
     - 1, after at least 4 ``tck`` cycles low
   * - ``tck``
     - held low
     - held low
     - 20 MHz at most
   * - ``tms``, ``tdi``, ``tdo``
     - not used
     - not used
     - TAP

``test_mode`` has one job. It bypasses the core reset control (which
asserts the internal core reset 4 edges after ``rst_core_n`` falls and
releases it 3 edges after it rises) and the receive reset synchronizer, so
that ``rst_core_n`` and ``rst_rx_n`` act directly on the asynchronous resets
of the flops. In the partitions the ``test_mode`` pin is not used.

Note that ``scan_en`` is not qualified by ``test_mode``. It drives the scan
enable of every scan flop and of every clock gate directly, so it must be
held low in functional use and during the memory BIST, as the interface
document states.

Scan
----

The flops are swapped for ``sg13g2_sdfrbpq_1`` (rising edge, asynchronous
low reset, scan data on ``SCD``, scan enable on ``SCE``) after the
floorplan, and stitched in placement order after a first global placement.
Each partition has 6 chains of 382 flops, all on ``clk_core``. The top has
2,695 scan flops, 2,260 on ``clk_core`` and 435 on ``clk_rx``. Four chains
are the top's own, and the remaining top flops head the 24 partition
chains, so that every chain at the top's pins holds 423 or 424 flops,
11,863 in all. The 129 flops of the TAP run on ``tck`` and stay off the
chains, so the TAP keeps its state while the chains shift. The clock gates
(``sg13g2_slgcp_1``) have ``SCE`` on ``scan_en`` and are open during shift,
so a gated flop counts as a flop of its source clock.

Chains
~~~~~~

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. Chain ``4 + 6f + c``
passes through chain ``c`` of ``u_feedline<f>``. Every flop on the chains is
rising-edge triggered. The table lists the top's segments from the scan
input, with the number of flops on each clock. Each latch is a lockup latch
on the clock of the segment before it. Chains 4 to 27 enter the partition
chain of the last column after their last latch.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan input
     - Scan output
     - Length
     - Top segments from the scan input
     - Partition chain, length
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 424
     - clk_core 424
     - none
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 424
     - clk_core 424
     - none
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 424
     - clk_core 424
     - none
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 424
     - clk_core 259, latch, clk_rx 165
     - none
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 424
     - clk_core 42, latch
     - ``u_feedline0`` chain 0, 382
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 424
     - clk_core 42, latch
     - ``u_feedline0`` chain 1, 382
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 424
     - clk_core 42, latch
     - ``u_feedline0`` chain 2, 382
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 424
     - clk_core 42, latch
     - ``u_feedline0`` chain 3, 382
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - 424
     - clk_core 42, latch
     - ``u_feedline0`` chain 4, 382
   * - 9
     - ``scan_in[9]``
     - ``scan_out[9]``
     - 424
     - clk_core 42, latch
     - ``u_feedline0`` chain 5, 382
   * - 10
     - ``scan_in[10]``
     - ``scan_out[10]``
     - 424
     - clk_core 42, latch
     - ``u_feedline1`` chain 0, 382
   * - 11
     - ``scan_in[11]``
     - ``scan_out[11]``
     - 424
     - clk_core 42, latch
     - ``u_feedline1`` chain 1, 382
   * - 12
     - ``scan_in[12]``
     - ``scan_out[12]``
     - 424
     - clk_core 42, latch
     - ``u_feedline1`` chain 2, 382
   * - 13
     - ``scan_in[13]``
     - ``scan_out[13]``
     - 424
     - clk_core 42, latch
     - ``u_feedline1`` chain 3, 382
   * - 14
     - ``scan_in[14]``
     - ``scan_out[14]``
     - 424
     - clk_core 42, latch
     - ``u_feedline1`` chain 4, 382
   * - 15
     - ``scan_in[15]``
     - ``scan_out[15]``
     - 424
     - clk_core 42, latch
     - ``u_feedline1`` chain 5, 382
   * - 16
     - ``scan_in[16]``
     - ``scan_out[16]``
     - 424
     - clk_core 42, latch
     - ``u_feedline2`` chain 0, 382
   * - 17
     - ``scan_in[17]``
     - ``scan_out[17]``
     - 424
     - clk_core 42, latch
     - ``u_feedline2`` chain 1, 382
   * - 18
     - ``scan_in[18]``
     - ``scan_out[18]``
     - 424
     - clk_core 42, latch
     - ``u_feedline2`` chain 2, 382
   * - 19
     - ``scan_in[19]``
     - ``scan_out[19]``
     - 423
     - clk_core 41, latch
     - ``u_feedline2`` chain 3, 382
   * - 20
     - ``scan_in[20]``
     - ``scan_out[20]``
     - 423
     - clk_core 29, latch, clk_rx 12, latch
     - ``u_feedline2`` chain 4, 382
   * - 21
     - ``scan_in[21]``
     - ``scan_out[21]``
     - 423
     - clk_rx 41, latch
     - ``u_feedline2`` chain 5, 382
   * - 22
     - ``scan_in[22]``
     - ``scan_out[22]``
     - 423
     - clk_rx 41, latch
     - ``u_feedline3`` chain 0, 382
   * - 23
     - ``scan_in[23]``
     - ``scan_out[23]``
     - 423
     - clk_rx 41, latch
     - ``u_feedline3`` chain 1, 382
   * - 24
     - ``scan_in[24]``
     - ``scan_out[24]``
     - 423
     - clk_rx 41, latch
     - ``u_feedline3`` chain 2, 382
   * - 25
     - ``scan_in[25]``
     - ``scan_out[25]``
     - 423
     - clk_rx 41, latch
     - ``u_feedline3`` chain 3, 382
   * - 26
     - ``scan_in[26]``
     - ``scan_out[26]``
     - 423
     - clk_core 23, latch, clk_rx 18, latch
     - ``u_feedline3`` chain 4, 382
   * - 27
     - ``scan_in[27]``
     - ``scan_out[27]``
     - 423
     - clk_core 6, latch, clk_rx 35, latch
     - ``u_feedline3`` chain 5, 382

The lengths are those of the flow's chain file of the routed top for the
current layout (``build/eq_top/chains.txt``, carried into the hand-off as
``chains.txt``). The chains are ordered by placement, so a new layout can
change every length and every order. The hand-off chain file is then the
authority, and this table is not.

Inside the partition, chain ``c`` runs from the partition pin ``scan_in[c]``
to ``scan_out[c]`` through 382 flops on ``clk_core``, with no latch. A
partition chain's flops are listed in the partition's chain file (hand-off
``chains_eq_feedline.txt``), with instance names relative to the partition.

Lockup latches
~~~~~~~~~~~~~~

The top holds 28 lockup latches (``sg13g2_dllrq_1``, reset tied high) and
the partitions none. Each latch is clocked by the clock of the flop ahead of
it and is transparent while that clock is low. It holds the flop's old value
through the high phase and passes the new one at the falling edge, which
gives the next flop half a shift period of hold margin against skew between
two clock trees. A latch is placed:

- where a chain passes between ``clk_core`` and ``clk_rx`` (chains 3, 20, 26
  and 27, four latches), because the two clocks have separate trees.
- ahead of every partition chain (24 latches), because the partition's
  ``clk_core`` tree is built inside the hardened partition, apart from the
  top's tree. The partition's constraints take its ``scan_in`` as
  launched from the falling edge for this reason.

A latch adds no shift cycle, and the chain lengths count flops only.

Shift and capture
~~~~~~~~~~~~~~~~~

The tester drives ``clk_core`` and ``clk_rx`` at 25 MHz (40 ns) in phase,
and the shift and capture constraints time the two as one clock. Before
scan, the tester sets ``test_mode`` to 1, holds ``rst_core_n`` and
``rst_rx_n`` high, and holds ``trst_n`` low with ``tck`` stopped. The TAP
then stays in Test-Logic-Reset, so its outputs into the core hold still
(MBIST start 0, every SRAM enabled). The functional inputs can be held at
any constant value. The shift simulation drives them to 0.

In shift, ``scan_en`` is 1 and 424 cycles load every chain and unload the
previous capture. The first bit out of ``scan_out[k]`` is the state of the
last flop of chain ``k``. The functional outputs leave from chain flops, so
they toggle during shift and must be masked.

In capture, ``scan_en`` is 0 with ``test_mode`` still 1. The capture
constraints time every functional path at 40 ns, the crossings between
``clk_rx`` and ``clk_core`` included, because both clocks are in phase.

In test mode the synchronizers of ``rst_core_n`` and ``rst_rx_n`` are
bypassed, so both pins reset their flops directly. They must be high
throughout shift. A pattern can pulse them during capture. The constraints
take each reset pin as changing at a rising edge of its clock and bound its
path to every flop to one 140 MHz period (7.142 ns), with no hold check.
The two-flop data synchronizers are ordinary scan flops and are not
bypassed.

The SRAMs have no scan bypass. Their enables and addresses come from chain
flops, so shifting can write them, and the registers behind their read data
capture the macro outputs. Pattern generation must treat those outputs as
unknown unless the pattern writes the macro first. SRAM contents are not
kept through scan.

Tester timing
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Budget in the shift and capture constraints
   * - ``clk_core``, ``clk_rx``
     - 40 ns period, in phase
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - change 0 to 16 ns (40% of the period) after a rising edge of
       ``clk_core``
   * - ``scan_out``
     - valid from 24 ns after a rising edge of ``clk_core`` until the next
       rising edge (output delay 16 ns, hold 0 ns)
   * - ``rst_core_n``, ``rst_rx_n``, ``trst_n``
     - change at a rising edge of their clock, 7.142 ns to every flop
   * - ``tck``
     - 50 ns period
   * - ``tms``, ``tdi``
     - change 0 to 20 ns after a rising edge of ``tck``
   * - ``tdo``
     - valid 20 ns before the next rising edge of ``tck``

The budgets count from the mean arrival of each clock at its registers, not
from the pin. The hand-off's clock insertion files give that arrival for
each corner. At the slow corner it is 2.53 ns for ``clk_core``, 2.62 ns for
``clk_rx`` and 0.93 ns for ``tck``.

In the sign-off run the flat timing (``signoff-flat-timing``) of the top with its four partitions met
the shift and capture modes at every corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - shift and capture
     - slow
     - 0.764 ns
     - 0.249 ns
   * - shift and capture
     - typical
     - 3.242 ns
     - 0.134 ns
   * - shift and capture
     - fast
     - 4.497 ns
     - 0.069 ns

The worst setup path in both modes runs from ``rst_core_n`` through the
reset bypass to the reset pins of flops in ``u_feedline3``, against the
7.142 ns bound above.

Chain file
~~~~~~~~~~

The hand-off carries the chain file of the top (``chains.txt``) and of the
partition (``chains_eq_feedline.txt``), as listed in the integration notes
(section "Hand-off views"). They are the files that the flow writes when it
stitches the chains, copied unchanged. Each line has single spaces between
its fields, and element lines are indented by two spaces:

.. code-block:: text

   # chain index, scan input, scan output, length; then one line per element
   chain <index> <scan input> <scan output> <length>
     flop <instance> <clock>
     lockup <instance> <clock>
     partition <instance> <clock> <partition scan input> <partition scan output> <length>

.. list-table::
   :header-rows: 1

   * - Line
     - Fields
   * - first line
     - a comment. The partition's file says ``flops`` where the top's says
       ``length``.
   * - ``chain``
     - chain index (0 to 27 at the top, 0 to 5 in the partition), scan input
       port, scan output port, and the number of flops on the chain. At the
       top this counts the head flops and the partition chain, and no latch.
   * - ``flop``
     - instance name as in the layout database, with the brackets of a bus
       bit escaped by a backslash, and the clock port that its clock pin
       traces to through buffers, inverters and clock gates (``clk_core`` or
       ``clk_rx``)
   * - ``lockup``
     - latch instance, named ``scan_lockup_<chain>_<position>``, and the
       clock on its ``GATE_N`` pin, which is the clock of the element before
       it
   * - ``partition``
     - top file only. Partition instance, its clock, the partition pins that
       the chain enters and leaves, and the length of that partition chain.
       Its flops are the partition file's chain of the same pin index.

Elements are listed in shift order, from the scan input to the scan output,
so the last element is the first one unloaded. The name
``u_stream_input.bus_data\[14\]$_DFFE_PP0P_`` in the file is the escaped
identifier ``\u_stream_input.bus_data[14]$_DFFE_PP0P_`` in the netlist. Chain
4 at the top begins and ends as follows:

.. code-block:: text

   chain 4 scan_in[4] scan_out[4] 424
     flop u_stream_input.bus_data\[14\]$_DFFE_PP0P_ clk_core
     flop u_response_fifo.entries\[31\]$_DFFE_PP0P_ clk_core

.. code-block:: text

     flop u_response_fifo.entries\[66\]$_DFFE_PP0P_ clk_core
     lockup scan_lockup_4_42 clk_core
     partition u_feedline0 clk_core scan_in[0] scan_out[0] 382

Scan results
~~~~~~~~~~~~

The scan step of the sign-off run (``signoff-scan``) shifts a pseudo-random pattern through
every chain of the final partition netlist alone, and of the final top
netlist with its four partitions, at zero delay. It uses the shift set-up
above (``test_mode`` and ``scan_en`` at 1, both clocks in phase at 40 ns,
resets high, ``trst_n`` low, ``tck`` held) and compares each measured
length with the chain file. Lines from its log:

.. code-block:: text

   pass: measured lengths 382 to 382, spread 0.0% (at most 3%)
   scan: 10 passed, 0 failed
   pass: chain 0 (scan_in[0] to scan_out[0]) length 424, expected 424
   pass: chain 27 (scan_in[27] to scan_out[27]) length 423, expected 423
   pass: measured lengths 423 to 424, spread 0.2% (at most 3%)
   scan: 32 passed, 0 failed

The floorplan check of the same run (``signoff-floorplan``) traced the final layouts against the
chain files. Every scan flop is chained (2,292 in the partition, 2,695 at the
top), no ``tck`` flop is chained, no link is broken, every element is on the
clock that its line names, and every clock change and partition entry has
its latch. In this run the check failed only on the keep-out's layer
obstructions in the top's DEF. The top's sign-off record reports that fault
as fixed and the check passing on the rerun.

Neither check simulates a capture. Capture is covered by the flat timing of
the capture mode alone.

TAP
---

The TAP follows IEEE 1149.1 in its controller, its instruction register and
its bypass and identification registers. The 4-bit instruction register
captures 0001 and holds IDCODE after Test-Logic-Reset, which ``trst_n`` low
or five ``tck`` cycles with ``tms`` high will reach. A new instruction takes
effect on the falling edge of ``tck`` in Update-IR. ``tdo`` changes on the
falling edge and is 0 outside Shift-IR and Shift-DR. All registers shift
bit 0 first, and ``tdi`` enters at the top bit of the selected register.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Length
   * - 0000
     - EXTEST
     - BYPASS
     - 1
   * - 0001
     - IDCODE, selected after reset
     - IDCODE
     - 32
   * - 0010
     - SAMPLE/PRELOAD
     - BYPASS
     - 1
   * - 0100
     - MBIST_CTRL
     - MBIST control
     - 11
   * - 0101
     - MBIST_STATUS
     - MBIST status
     - 102
   * - 0011, 0110 to 1111
     - BYPASS
     - BYPASS
     - 1

.. list-table::
   :header-rows: 1

   * - Data register
     - Capture-DR loads
     - Update-DR
   * - BYPASS
     - 0
     - no effect
   * - IDCODE
     - 0x1EC0_1001
     - no effect
   * - MBIST control
     - the present start bit and mask
     - writes start and mask on the falling edge of ``tck``
   * - MBIST status
     - the status below, all 0 until done
     - no effect

Every scan of MBIST_CTRL ends in Update-DR and writes the register, so a
read must shift in the value to keep.

IDCODE
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:28
     - version
     - 0x1
   * - 27:12
     - part number
     - 0xEC01
   * - 11:1
     - manufacturer identity
     - 0x000
   * - 0
     - fixed
     - 1

The manufacturer field is 0, which JEDEC assigns to no manufacturer. A
chip that reports its identity through this register reports that value.

MBIST control and status
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - MBIST_CTRL bits
     - Field
     - After reset
   * - 0
     - start. Cleared by the TAP when the run's done arrives.
     - 0
   * - ``1 + k``
     - enable of SRAM ``k`` (0 to 9)
     - 1

The register reads 0x7FE after Test-Logic-Reset.

.. list-table::
   :header-rows: 1

   * - MBIST_STATUS bits
     - Field
   * - 0
     - done
   * - 1
     - aborted
   * - ``2 + 10k``
     - SRAM ``k`` failed
   * - ``3 + 10k``
     - port of SRAM ``k``'s first failure (0 = A, 1 = B)
   * - ``11 + 10k`` to ``4 + 10k``
     - first failing address of SRAM ``k``, bit 0 at ``4 + 10k``

The positions for each SRAM are given in the SRAM table of the memory BIST
below.

What belongs to the chip
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part of IEEE 1149.1
     - Where
   * - TAP controller with ``trst_n``
     - block
   * - instruction register capturing ``01`` in its low bits
     - block
   * - BYPASS register and the all-ones code
     - block
   * - IDCODE register, selected after reset
     - block
   * - boundary-scan register and its cells on the pins
     - chip
   * - EXTEST and SAMPLE/PRELOAD on the boundary-scan register
     - chip. In the block both codes select BYPASS.
   * - ``tdo`` at high impedance outside Shift-IR and Shift-DR
     - chip. The block drives ``tdo`` low and has no enable output.
   * - pull-ups on ``tms``, ``tdi`` and ``trst_n``
     - chip pads

The block has no boundary-scan register, because its ports are not chip
pins and boundary cells belong in the pad ring. With this TAP alone a chip
is therefore not compliant with IEEE 1149.1, since EXTEST and SAMPLE/PRELOAD
act as BYPASS and ``tdo`` is never released. The chip team must add the
boundary-scan register, the instructions that use it and the ``tdo``
enable at chip level.

Memory BIST
-----------

One controller on ``clk_core`` runs March C- on all ten SRAMs at once
through the macros' BIST ports. It tests port A of every macro and then
port B of the eight two-port macros. A collar beside each SRAM compares the
read data and keeps pass or fail, and the port and address of the first
failure. The test runs at 140 MHz with ``test_mode`` and ``scan_en`` low.
While it runs the stream is refused, the DAC outputs are zero, the
calibration engine stops and no functional SRAM access is made (interface
document, section "TAP").

March C-
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Element
     - Addresses
     - Operations
     - Cycles per port
   * - M0
     - up, 0 to 255
     - w0
     - 256
   * - M1
     - up
     - r0, w1
     - 512
   * - M2
     - up
     - r1, w0
     - 512
   * - M3
     - down, 255 to 0
     - r0, w1
     - 512
   * - M4
     - down
     - r1, w0
     - 512
   * - M5
     - up
     - r0
     - 256
   * - port total
     -
     - 1,280 writes, 1,280 reads
     - 2,560

One operation is issued every cycle, so a read and the write after it at
the same address take two cycles. The background is solid. The one data
bit drives every bit of the word, and every bit-mask input is set.
The collar registers two flags of each word read (all ones, any one) and
checks them two cycles after the read. A tested SRAM ends the run holding 0
in every word, so the coefficient store must be loaded again afterwards. A
masked SRAM gets no BIST access and keeps its content.

SRAMs
~~~~~

SRAM ``2f`` is the coefficient store of ``u_feedline<f>`` and ``2f + 1`` its
delay line. The macro instances are named as in the final netlists.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Macro instance
     - Macro
     - Ports tested
     - MBIST_CTRL bit
     - Failed, port, address bits
   * - 0
     - ``u_feedline0/u_coefficients.u_sram.u_sram``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - A, B
     - 1
     - 2, 3, 11:4
   * - 1
     - ``u_feedline0/u_delay.u_sram.u_sram``
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - A, B
     - 2
     - 12, 13, 21:14
   * - 2
     - ``u_feedline1/u_coefficients.u_sram.u_sram``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - A, B
     - 3
     - 22, 23, 31:24
   * - 3
     - ``u_feedline1/u_delay.u_sram.u_sram``
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - A, B
     - 4
     - 32, 33, 41:34
   * - 4
     - ``u_feedline2/u_coefficients.u_sram.u_sram``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - A, B
     - 5
     - 42, 43, 51:44
   * - 5
     - ``u_feedline2/u_delay.u_sram.u_sram``
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - A, B
     - 6
     - 52, 53, 61:54
   * - 6
     - ``u_feedline3/u_coefficients.u_sram.u_sram``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - A, B
     - 7
     - 62, 63, 71:64
   * - 7
     - ``u_feedline3/u_delay.u_sram.u_sram``
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - A, B
     - 8
     - 72, 73, 81:74
   * - 8
     - ``u_cal_bank0.u_sram``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - A
     - 9
     - 82, 83, 91:84
   * - 9
     - ``u_cal_bank1.u_sram``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - A
     - 10
     - 92, 93, 101:94

Run time
~~~~~~~~

The ten SRAMs run in parallel, and the two ports of a macro in series. The
single-port calibration banks are tested in the port A half and stay idle
in the port B half, where their collars ignore the checks. Counted in
``clk_core`` cycles from the edge at which the controller takes start to
the edge at which it sets done:

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
   * - lead (``BIST_EN`` rises after 4 cycles, first access 2 cycles later)
     - 5
   * - March C-, port A
     - 2,560
   * - March C-, port B
     - 2,560
   * - drain and trail (``BIST_EN`` falls, then the run window closes)
     - 7
   * - tail (the last results return through the partition registers)
     - 12
   * - total
     - 5,144

At 140 MHz (7.142 ns) a run takes 36.7 us. Start needs up to 3 more
``clk_core`` cycles to reach the controller through its synchronizer, and
done up to 3 ``tck`` cycles to pass the TAP's synchronizer into a status
capture. A tester that does not poll must leave at least 5,147 ``clk_core``
cycles plus 3 ``tck`` cycles between the
Update-DR that writes start and the Capture-DR of the status read, which is
36.9 us at 140 MHz and 20 MHz, plus the margin of its own clock tolerance.
An RTL simulation of the controller alone, run for this note, counted 5,144
cycles from start to done and 5,120 BIST accesses (2,560 writes, 2,560
reads).

Running it from the TAP
~~~~~~~~~~~~~~~~~~~~~~~

The final-netlist simulation (``tests/netlist/mbist_tap_tb.sv``, started by
the MBIST step of ``make signoff``) applies the sequence below. It runs
``clk_core`` at 7.142 ns, ``tck`` at 50 ns and ``clk_rx`` free at 7.150 ns.
The three resets fall together and rise after their minimum lengths (16
``clk_core`` cycles, 16 cycles of both clocks, 4 ``tck`` cycles), and the
bench waits 20 ``clk_core`` cycles more. ``tms`` and ``tdi`` change on the
falling edge of ``tck`` and ``tdo`` is sampled on the rising edge. Every scan
starts and ends in Run-Test/Idle. Bits are listed in the order they are
shifted.

.. list-table::
   :header-rows: 1

   * - Step
     - ``tms``
     - ``tdi`` while shifting
     - ``tdo`` while shifting
   * - TAP reset to Run-Test/Idle
     - 1 1 1 1 1 0
     -
     -
   * - IR scan, MBIST_CTRL (0100)
     - 1 1 0 0, then 0 0 0 1, then 1 0
     - 0 0 1 0
     - 1 0 0 0 (captured 0001)
   * - DR scan, start with every SRAM
     - 1 0 0, then 0 for ten bits and 1 for the last, then 1 0
     - 1, then ten 1
     - 0, then ten 1 (0x7FE)
   * - IR scan, MBIST_STATUS (0101)
     - 1 1 0 0, then 0 0 0 1, then 1 0
     - 1 0 1 0
     - 1 0 0 0
   * - status read, repeated with 20 ``tck`` cycles in Run-Test/Idle
       before each until done is 1
     - 1 0 0, then 0 for 101 bits and 1 for the last, then 1 0
     - 102 zeros
     - status, bit 0 first
   * - IR scan MBIST_CTRL, then DR scan
     - as above
     - 0, then ten 1
     - 0, then ten 1 (start cleared)

Start is written on the falling edge of ``tck`` in Update-DR of the third
step. A status read takes 107 ``tck`` cycles, 5.35 us at 20 MHz. With every
SRAM enabled, a passing device reads 1 in bit 0 and 0 in the other 101 bits.

Status and diagnosis
~~~~~~~~~~~~~~~~~~~~

The status is valid when done is 1, and every bit reads 0 while done is 0.
A run clears every collar at its start and only a failure sets one, so a
passing or masked SRAM reads 0 in all ten of its bits. The first mismatching
read sets failed and records its port and address. Later failures of the
same SRAM change nothing, including every failure of port B after a port A
failure. A calibration bank always reports port 0. The status gives no
failing bit, no failure count and no bitmap. Each port is tested alone, so
faults that need both ports in the same cycle are not covered.

Aborts and resets
~~~~~~~~~~~~~~~~~

A core reset ends any run. When ``rst_core_n`` falls during a run, the
internal core reset acts 4 edges later, stops the accesses and clears the
controller and every collar. The macros still get their idle cycle before
``BIST_EN`` falls. When the reset ends, the controller waits 3 cycles for
its start synchronizer, finds start still high (only done or a TAP reset clears it) and
answers with aborted set and, one cycle later, done. The TAP then clears start. The SRAM bits
of an aborted run read 0 and mean nothing, so the tester must write start
again for a new run.

The same abort is given whenever start is already high when the controller
first looks after a core reset, for example when start was written while
``rst_core_n`` was held low. Start must be written at least 5 ``clk_core``
cycles after ``rst_core_n`` rises; a start written earlier can be answered
with an abort. A start written during a core reset after a finished run
can stay set after its abort where done's low pulse, about 3 ``clk_core``
cycles longer than the reset, is shorter than a ``tck`` period (below about
7 MHz for the shortest reset), because the TAP can miss the pulse (release
notes, release 1.6, "Known limits"). A test program at such a rate must
then write start 0 before the next start.

A core reset after a finished run clears done and every result and starts
nothing, so the status must be read before any core reset.

A TAP reset, by ``trst_n`` or by ``tms``, does not stop a run. It sets start
to 0 and the mask to all ones in the TAP and selects IDCODE, and the run
goes on with the mask it took at its start. Done and the results can be read
after MBIST_STATUS has been loaded again. A mask written during a run has no
effect, and a start written during a run does not queue a second run,
because done clears start when the run ends.

The RTL testbench's ``test=mbist`` run, made for this note on the RTL and
testbench of commit a090e65, checks these cases. It resets the core at five points of a
run from its first cycle to its tail, writes start during a core reset,
resets the TAP during a run, masks two SRAMs and reads back their content,
and reads IDCODE and BYPASS (codes 0000, 0010, 0111 and 1111). It ended with
``run mbist: 97511 cycles, 2497 model words compared (0 mismatches), 0
errors`` and ``BENCH PASS``. The final-netlist simulation does not cover
aborts.

MBIST results
~~~~~~~~~~~~~

The MBIST step of the sign-off run (``signoff-mbist``) simulates the final top netlist with its
four partitions at zero delay, with the kit's SRAM models, through the
sequence above. It runs once with the kit's models and once with the delay
line of ``u_feedline2`` (SRAM 5) replaced by a model that reads bit 3 of
address 165 (0xA5) inverted on port B. Lines from its log:

.. code-block:: text

   eq_top netlist through the TAP, kit SRAM models:
   pass: done after 7 status reads, 46.9 us
   pass: done 1, aborted 0
   pass: SRAM 5: fail 0, port 0, first failing address 00, expected pass
   eq_top netlist through the TAP, faulty SRAM 5:
   pass: faulty model bound at mbist_tap_tb.dut.u_feedline2.u_delay.u_sram.u_sram
   pass: done 1, aborted 0
   pass: SRAM 5: fail 1, port 1, first failing address a5, expected fail 1, port 1, address a5
   mbist: 35 passed, 0 failed

The other nine SRAMs read 0 in all their bits in both runs. The fault run's
102-bit status is 0x2970000000000001 (done, and SRAM 5 failed on port B at
0xA5). The fault is first seen in M1 of port B, the first read of address
0xA5 through that port. The 46.9 us is simulated time from the start of the
bench, resets and TAP scans included.

The fault run now takes the testbench's SRAM models for all three macros
(Cambrian-EQ specification, section "Mutant survivors"), with bit 3 of
address 0xA5 held at 1 on port B of the delay line of ``u_feedline2``. M1
reads 0 there first, as it read the inverted bit before, so the expected
result is the same. We ran the step on the final netlists of the current
layouts at commit bf70f66 (``python3 scripts/mbist.py --level eq_top
--netlist ... --partition ...``, 06:05 UTC on 2026-12-26). It gave the lines
above, but for the binding, which now names the model inside the macro:

.. code-block:: text

   pass: faulty model bound at mbist_tap_tb.dut.u_feedline2.u_delay.u_sram.u_sram.u_array
   pass: SRAM 5: fail 1, port 1, first failing address a5, expected fail 1, port 1, address a5
   mbist: 35 passed, 0 failed

Its bad input, the partition netlist with ``bist_fail_addr[10]`` tied low,
still fails with ``FAIL: SRAM 5: fail 1, port 1, first failing address a1,
expected fail 1, port 1, address a5``.

These runs show the function of the final netlist. They are at zero delay
with behavioural SRAM models, so they say nothing about timing. The flat
timing of the sign-off run covers the ``bist`` mode. It meets setup at the
typical and fast corners (0.485 ns and 0.699 ns) and misses it by 0.001 ns
at the slow corner, on one configuration read path
(``u_feedline0/u_config.cfg_rdata[18]`` to ``u_response_fifo.entries[18]``)
that the memory test does not use. Hold is met at every corner.

What the block does not provide
-------------------------------

- Scan patterns and fault coverage. The project has no pattern generation
  step. Its flow runs synthesis, layout, equivalence and simulation, and its
  scan check only shifts a pseudo-random pattern to measure the chains. We
  therefore give no pattern count, no coverage and no scan test time. The
  chip team must generate patterns from the hand-off netlists, the two chain
  files and the shift and capture constraints. One load and unload takes
  424 shift cycles, 17.0 us at 25 MHz, plus the capture cycles.
- At-speed scan. Capture is timed at 25 MHz only and the block has no
  on-chip clock control, so patterns that capture at 140 MHz are not
  supported.
- Scan compression. Each chain has its own pair of pins.
- Boundary scan, as described under the TAP.
- Memory diagnosis beyond the first failing address and port of each SRAM,
  and memory repair.
- Scan of the TAP. Its 129 ``tck`` flops are off the chains and are
  exercised only through TAP scans (IDCODE, BYPASS and the MBIST registers).
- Simulation with timing. The shift and MBIST simulations run at zero
  delay, and no capture has been simulated.
