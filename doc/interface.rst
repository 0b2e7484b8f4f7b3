Cambrian-EQ interface
=====================

This document defines what is seen at the ports and in the registers of
``eq_top`` and of its feedline partition ``eq_feedline``. A testbench can be
written from it alone. Arithmetic of the datapath is given in the
specification (section "Datapath arithmetic"); this document gives formats,
timing at the ports, the register map and the outcome wherever two requests
meet on one address or resource.

Cycle numbering: a transfer on a stream is *accepted* at the rising edge of
``clk_core`` at which both valid and ready are high. "Cycle t" is the clock
period that ends with edge t.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock, 140 MHz (7.142 ns). 25 MHz in scan shift and capture.
   * - ``rst_core_n``
     - in
     - Core reset, active low. Asserted asynchronously, released
       synchronously to ``clk_core``.
   * - ``clk_rx``
     - in
     - Receive sample clock, 140 MHz, asynchronous to ``clk_core``.
   * - ``rst_rx_n``
     - in
     - Receive reset, active low.
   * - ``tck``
     - in
     - Test clock, 20 MHz at most.
   * - ``trst_n``
     - in
     - TAP reset, active low, asynchronous.

Minimum reset lengths, with the clocks running:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
   * - ``rst_core_n``
     - 16 ``clk_core`` cycles
     - Everything in the ``clk_core`` domain, the core side of the receive
       FIFO and both partitions' logic. SRAM contents are kept. The TAP is
       not reset.
   * - ``rst_rx_n``
     - 16 cycles of ``clk_rx`` and 16 cycles of ``clk_core``
     - The ADC input register and the FIFO write side. The core side of the
       FIFO is emptied as well, and the calibration point that is
       integrating is flagged.
   * - ``trst_n``
     - 4 ``tck`` cycles
     - The TAP controller (Test-Logic-Reset), IR (IDCODE) and the MBIST
       control register. The core side and a running MBIST are not affected.

When ``rst_core_n`` falls, every functional SRAM enable is forced low from
the fourth ``clk_core`` edge, through registers that have no reset (two to
sample the port, one for ``sram_hold`` at the top and one in the partition),
and the internal core reset asserts 4 edges after ``rst_core_n`` falls,
from a register, so that it is synchronous to ``clk_core`` and timed by
recovery and removal checks: no SRAM input register can see some reset bits
cleared and others not. The internal reset is released 3 edges after
``rst_core_n`` rises.

No port accepts a transfer while the logic behind it is in reset.
``up_tready`` and ``rsp_tvalid`` are low from the second edge after
``rst_core_n`` falls (the port is sampled through two registers) until 4
edges after it rises. A beat or configuration packet taken at the first or
second edge after the fall is discarded by the reset, like every other
transfer in flight. ``adc_valid`` is ignored while ``rst_rx_n`` is low and
for 3 ``clk_rx`` edges after.

At power-up the registers hold any value, and the ports of the core domain
are undefined until ``rst_core_n`` has been low for 4 ``clk_core`` edges. A
host must ignore ``rsp_tvalid`` and ``up_tready`` until then. In a
two-state gate-level simulation whose internal core reset is low from time
zero, and so never falls, the registers behind the partitions' clock gates
take the reset at the second ``clk_core`` edge of it, since the gates open
from the first: hold ``rst_core_n`` low for 6 ``clk_core`` edges there
before the DAC ports are read.

In ``test_mode`` the reset synchronizers are bypassed and ``rst_core_n``,
``rst_rx_n`` act directly, and the edges at which the ports close and open
around a reset are free. The rule that no port accepts a transfer while the
logic behind it is in reset stands.

Upstream stream (``up_``, west edge)
------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``up_tdata``
     - 80
     - Envelope beat or configuration packet
   * - ``up_tuser``
     - 4
     - bit 0: 1 = configuration packet. bits 2:1: feedline of an envelope
       beat. bit 3: phase sync (envelope beats only)
   * - ``up_tvalid``, ``up_tready``
     - 1
     - AXI4-Stream handshake
   * - ``up_tlast``
     - 1
     - Not used. Every packet is one beat.

Envelope beat (``up_tuser[0] = 0``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - tone 0 I, signed
   * - 31:16
     - tone 0 Q, signed
   * - 47:32
     - tone 1 I, signed
   * - 63:48
     - tone 1 Q, signed
   * - 70:64
     - tone 0 profile (0 to 127)
   * - 77:71
     - tone 1 profile
   * - 78
     - tone 0 enable
   * - 79
     - tone 1 enable

A beat for feedline ``f`` is accepted only in a cycle in which ``f`` can start
a frame: at least 4 cycles after its previous frame start, no MBIST running and
core reset released. The accepting edge is the frame start. A source that
sends feedlines 0, 1, 2, 3 in turn every cycle is stalled for at most 8 cycles
when it starts or resumes, and never after that.

Underrun frames: an underrun frame of feedline ``f`` is due once ``f`` has not
started a frame for 8 cycles after a beat frame, or for 4 cycles after an
underrun frame. The top starts it in the first cycle, from then on, in which
the stream shows no beat for another feedline (``up_tvalid`` high with
``up_tuser[0]`` low and ``up_tuser[2:1]`` not ``f``, whether accepted or
not), and at the latest 4 cycles after it became due. A beat for ``f``
accepted in such a cycle starts a beat frame instead. An underrun frame
carries a zero envelope with both tones disabled and keeps both profile
numbers of the last accepted beat (profile 0 after reset). It counts in the
feedline's underrun counter. It takes the same path and latency as a beat,
so an accepted beat is never delayed after acceptance. Core reset and MBIST
count as a beat frame of every feedline at the edge on which they end, so
the first underrun frame of each feedline is due 8 cycles later.

The wait for another feedline's beat keeps a resuming source from being
held at a quarter of its rate. Without it, an underrun frame that starts one
cycle before the source reaches its feedline stalls the stream for 3 cycles,
which delays the next feedlines into their own underrun frames, and the
pattern repeats for as long as the source keeps sending.

Phase sync: an envelope beat with ``up_tuser[3] = 1`` clears both tones'
phase accumulators of its feedline so that the first DAC word that carries
this beat (at delay ``D = 0``) has phase 0 in its earlier sample. See
"Datapath arithmetic" in the specification.

Configuration packet (``up_tuser[0] = 1``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - opcode: 1 = write, 2 = read; 0 and 3 are invalid
   * - 7:4
     - target: 0 to 3 = feedline, 4 = top registers, 5 = calibration bank
       0, 6 = calibration bank 1
   * - 23:8
     - address
   * - 55:24
     - write data
   * - 63:56
     - tag, returned with a read response
   * - 79:64, 3:2
     - reserved, write 0

Configuration packets enter a 4-entry queue. ``up_tready`` is high for a
configuration packet whenever the queue has room, so envelope beats behind a
waiting configuration packet keep flowing only once it has been queued.
Each accepted configuration packet takes one stream cycle, so each feedline's
next frame starts one cycle later than it would on envelope-only traffic.
Writes are posted and give no response, except that a write to a target or
address that does not exist is answered with status 1 and data 0 and changes
nothing. A write to a read-only register is ignored and gets no response. A
read leaves the queue only when
the response FIFO has room for its response, and packets leave the queue in
order. No configuration access waits on the calibration engine.

Response stream (``rsp_``, west edge)
-------------------------------------

Each read, each write to a target or address that does not exist and each
packet with an invalid opcode gives one response of two beats, in the order
in which the packets were accepted.

.. list-table::
   :header-rows: 1

   * - Beat
     - ``rsp_tdata``
     - ``rsp_tlast``
   * - 0
     - 31:24 tag, 23:16 status, 15:0 address
     - 0
   * - 1
     - read data (0 on an error)
     - 1

Status: 0 = done, 1 = no such target or address, 2 = invalid opcode. An
invalid opcode gives status 2 whatever its target. Bits that a register's
row does not list read 0 (``iir_enable`` from bit ``IIR_SECTIONS`` up,
``cal_control`` except bits 2:0 and 8). A read of ``iir_commit`` answers
status 0 with data 0. The response FIFO holds 8 beats. While ``rsp_tready`` is low,
responses wait, and reads behind them stay in the configuration queue; once
the queue is full ``up_tready`` falls for configuration packets only.

Feedline registers (targets 0 to 3)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000 to 0x0FF
     - coefficient word
     - RW
     - address = {profile[6:0], tone}. See "Coefficient word".
   * - 0x100
     - ``ftw0``
     - RW
     - tone 0 frequency tuning word, 32 bits, turns per sample times 2^32
   * - 0x101
     - ``ftw1``
     - RW
     - tone 1 frequency tuning word
   * - 0x110 + 8s + k
     - IIR section s, k = 0 to 4
     - RW
     - shadow coefficient b0, b1, a1, a2, a4 of section s (bits 15:0,
       signed Q1.14, bits 31:16 read 0)
   * - 0x130
     - ``iir_enable``
     - RW
     - shadow enable, bit s for section s. A disabled section passes its
       input at the same latency.
   * - 0x131
     - ``iir_commit``
     - WO
     - any write copies every shadow IIR register to the active set at
       the next frame start of this feedline
   * - 0x132
     - ``dac_format``
     - RW
     - bit 0: 0 = two's complement (reset), 1 = offset binary. Bits 31:1
       read 0. New in release 1.4. In release 1.3 the address does not
       exist and gives status 1.

Sections s >= ``IIR_SECTIONS`` do not exist: their addresses give status 1.
A new FTW takes effect in the NCO within 8 cycles of the write leaving the
configuration queue; the accumulator is not cleared.

DAC format (new in release 1.4): with bit 0 of ``dac_format`` set, bits 15
and 31 of every DAC word of the feedline, the sign bit of each sample, are
inverted. This includes the quiet words of idle tones and of the MBIST
window, so a quiet feedline gives 0x8000 per sample in offset binary as it
gives 0x0000 in two's complement. The inversion is made in front of the DAC
register and changes neither the latency ``L`` nor the update interval. A
core reset clears the register, so the DAC words are two's complement from
the reset until the host writes it. An MBIST run leaves it unchanged.

A write to ``dac_format`` that leaves the configuration queue at edge ``w``
acts from the DAC word registered at edge ``w + 3`` on, and
every earlier word keeps the old format. The host must change the format
only while the feedline is quiet. A change in mid-tone takes effect at that
one word boundary all the same: the sign bit of both samples flips from that
word on.

Coefficient word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:20
     - amplitude gain g, unsigned Q1.11 (0 to 4095/2048)
   * - 19:10
     - phase offset phi, turns times 1024
   * - 9:4
     - integer delay D, envelope updates (0 to 63)
   * - 3:0
     - fraction f, sixteenths of an update

Top registers (target 4)
------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x00
     - ``id``
     - RO
     - 0x4551_0001
   * - 0x01 to 0x04
     - ``underrun0`` to ``underrun3``
     - RW
     - underrun frames of feedline 0 to 3, 16 bits, saturating. Any write
       clears. A read counts the underrun frames that started before the
       edge at which it leaves the configuration queue. A clearing write
       drops an underrun frame that starts at the same edge. An underrun
       frame already due can still start, and is counted, in the first
       cycle in which the stream is refused for MBIST.
   * - 0x10
     - ``cal_control``
     - RW
     - bits 1:0 feedline, bit 2 tone, bit 8 start (writing 1 starts a
       sweep, reads 1 while busy), bit 9 abort (write 1). The calibration
       registers can be written at any time. A running sweep keeps the
       settings that it took at its start, and a write acts from the next
       start. A start written while a sweep runs is ignored. An MBIST run
       ends a running sweep as an abort does.
   * - 0x11
     - ``cal_status``
     - RO
     - bit 0 busy, bit 1 bank being filled (or last filled), bits 24:16
       points done (0 to 256)
   * - 0x12
     - ``cal_start_ftw``
     - RW
     - FTW of point 0
   * - 0x13
     - ``cal_step_ftw``
     - RW
     - FTW added per point
   * - 0x14
     - ``cal_points``
     - RW
     - number of points minus 1 (bits 7:0)
   * - 0x15
     - ``cal_settle``
     - RW
     - settle cycles per point (bits 15:0)
   * - 0x16
     - ``cal_length``
     - RW
     - integration length in sample pairs (bits 14:0, 1 to 32767; 0 is
       taken as 1 and reads back as 0)
   * - 0x17
     - ``cal_amplitude``
     - RW
     - tone amplitude (bits 15:0, signed)
   * - 0x18, 0x19
     - ``cal_flags0``, ``cal_flags1``
     - RO
     - bank 0 and bank 1: bits 8:0 number of flagged points, bits 23:16
       first flagged point, bit 31 any point flagged

After a sweep ends or is aborted, the swept tone's phase is undefined until
its next phase sync.

Calibration banks (targets 5 and 6): address {point[7:0], half}, half 0 =
I sum, half 1 = Q sum, read only. A read of the bank being filled returns at
once with the stored word; ``points done`` tells which points are valid.
When a host read and the engine's write of a point meet in one cycle, the
read goes first and the write one cycle later. Sweeps alternate banks: the
first sweep after reset fills bank 0.

Feedline partition ports (``eq_feedline``)
------------------------------------------

All on the north edge except ``dac_data`` on the south edge. Every input
except ``scan_en``, ``test_mode`` and ``rst_core_n`` is registered inside the
partition, and ``sram_hold`` acts unregistered as well (below). Every output
leaves from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``clk_core``, ``rst_core_n``
     - 1
     - in
     - clock and the top's synchronized reset
   * - ``env_valid``
     - 1
     - in
     - a frame starts (beat or underrun frame)
   * - ``env_data``
     - 80
     - in
     - envelope beat as on ``up_tdata``
   * - ``env_sync``
     - 1
     - in
     - phase sync of this frame
   * - ``env_ready``
     - 1
     - out
     - partition out of reset and not under MBIST
   * - ``cfg_req``, ``cfg_write``
     - 1
     - in
     - configuration access, write or read
   * - ``cfg_addr``
     - 10
     - in
     - feedline register address
   * - ``cfg_wdata``
     - 32
     - in
     - write data
   * - ``cfg_ready``
     - 1
     - out
     - access accepted
   * - ``cfg_rvalid``, ``cfg_rdata``
     - 1, 32
     - out
     - read data, in request order
   * - ``cal_en``, ``cal_tone``
     - 1
     - in
     - calibration drive of one tone
   * - ``cal_ftw``
     - 32
     - in
     - FTW of the driven tone
   * - ``cal_amp``
     - 16
     - in
     - constant I envelope of the driven tone, Q = 0
   * - ``cal_phase_clear``
     - 1
     - in
     - clears the driven tone's phase accumulator
   * - ``sram_hold``
     - 1
     - in
     - forces every functional SRAM enable low
   * - ``bist_*``
     - see below
     - in
     - MBIST broadcast
   * - ``bist_fail``, ``bist_fail_port``
     - 2, 2
     - out
     - per SRAM (0 coefficient, 1 delay line): failed, port of the first
       failure
   * - ``bist_fail_addr``
     - 16
     - out
     - first failing address, 8 bits per SRAM
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - 6, 6
     - in, out
     - scan chains 0 to 5
   * - ``dac_data``
     - 32
     - out
     - bits 15:0 the earlier sample, two's complement, or offset binary
       when ``dac_format`` is 1 (release 1.4)

``sram_hold`` (1 bit, in) forces every functional SRAM enable of the
partition low: the top raises it for the MBIST window and while a core reset
is pending.

MBIST broadcast (``bist_`` from the top to every partition and collar):
``bist_run`` (the MBIST window: ``env_ready`` low, DAC at the quiet word of
its format, enable rings cleared when it falls), ``bist_mask[1:0]`` (which
of the partition's two SRAMs are tested), ``bist_en`` (drives the SRAMs'
``BIST_EN``), ``bist_port`` (0 = port A, 1 = port B), ``bist_wen``, ``bist_ren``,
``bist_addr[7:0]``, ``bist_data`` (data background bit, replicated over the
word), ``bist_check`` (compare the read data of the read issued 2 cycles
earlier against ``bist_expect``), ``bist_expect``, ``bist_clear`` (clear the
collars).

The controller drives the broadcast from registers. ``bist_run`` rises 4
cycles before ``bist_en`` and falls 4 cycles after it. The first access comes
2 cycles after ``bist_en`` rises and the last 2 cycles before it falls,
because the macros need an idle cycle on each side of a ``BIST_EN`` change.
``bist_en`` reaches the ``BIST_EN`` pins of every macro whatever the mask, and
the mask acts on the BIST accesses alone, so an untested SRAM keeps its
content. ``bist_clear`` is a single cycle at the start of ``bist_run``. The
partition registers ``bist_en``, ``bist_wen``, ``bist_ren``, ``bist_addr``
and ``bist_data`` without reset, so that a core reset during a run stops the
accesses before ``BIST_EN`` falls. ``done`` rises 17 cycles after the last
``bist_check``, so the broadcast and the results may cross up to 16 register
stages in all between the controller and a collar. A calibration SRAM has
one port: it is tested in the port A phase and its port bit reads 0.

``rst_core_n`` clears every output register of the partition
asynchronously. While it is low every output is 0, from the moment it falls
and not only from the next ``clk_core`` edge, so a read in flight is
discarded together with its ``cfg_rvalid`` and ``cfg_rdata``. ``scan_out`` is
0 until the chains are stitched. After the release:

.. list-table::
   :header-rows: 1

   * - Output
     - After ``rst_core_n`` rises
   * - ``env_ready``
     - 1 from the first ``clk_core`` edge
   * - ``cfg_ready``
     - 1 from the first edge at which the partition's registered
       ``sram_hold`` is low (the first edge if ``sram_hold`` was low through
       the reset)
   * - ``cfg_rvalid``, ``cfg_rdata``
     - 0 until a read answers
   * - ``bist_fail``, ``bist_fail_port``, ``bist_fail_addr``
     - 0 until an MBIST run reports
   * - ``dac_data``
     - 0 until a frame is played or, in release 1.4, until a write of 1 to
       ``dac_format`` takes effect

The partition registers ``sram_hold`` and ``bist_run`` before they act, so
``cfg_ready`` follows both, and ``env_ready`` follows ``bist_run``, at the
second edge after they change. The register of ``bist_run`` leaves the reset
at 0. With ``bist_run`` high at the release, ``env_ready`` and ``cfg_ready``
are therefore 1 for the first cycle and fall at the second edge. In the top
this does not arise, because the MBIST controller drives ``bist_run`` from a
register that the same reset clears.

The macro sees the registered hold one edge after a coefficient store access
is issued, so the partition issues the access only while the unregistered
``sram_hold`` is low. A request taken while ``cfg_ready`` is high is
therefore made before the hold or waits until it ends.

``cfg_ready`` falls at the edge that accepts a read and stays low until the
edge at which that read's ``cfg_rvalid`` rises. Both rise at that edge unless
another hold keeps ``cfg_ready`` low: both entries of the partition's request
queue in use, ``sram_hold`` or ``bist_run``.

Top ports (``eq_top``)
----------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
   * - core clock, reset
     - ``clk_core``, ``rst_core_n``
     - north
   * - upstream stream
     - ``up_tdata[79:0]``, ``up_tuser[3:0]``, ``up_tvalid``, ``up_tready``,
       ``up_tlast``
     - west
   * - response stream
     - ``rsp_tdata[31:0]``, ``rsp_tvalid``, ``rsp_tready``, ``rsp_tlast``
     - west
   * - DAC
     - ``dac0_data[31:0]`` to ``dac3_data[31:0]``
     - south
   * - receive
     - ``clk_rx``, ``rst_rx_n``, ``adc_data[23:0]``, ``adc_valid``
     - east
   * - TAP
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - north
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in[27:0]``, ``scan_out[27:0]``
     - north

``adc_data`` carries two 12-bit signed samples per ``clk_rx`` cycle, bits 11:0
the earlier. It is written into the receive FIFO when ``adc_valid`` is high.

Scan chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 3 are
the top's; chain ``4 + 6f + c`` is chain ``c`` of feedline ``f``. ``scan_en`` is
not gated by ``test_mode``. It reaches the scan enable of every scan flop and
clock gate directly, so it must be held low in functional use. ``tdo`` is driven on the falling edge of
``tck`` and is 0 outside Shift-IR and Shift-DR.

DAC outputs
-----------

``dacN_data`` changes only on ``clk_core`` edges and is a registered output.
It is zero during core reset, in release 1.4 too, because the reset also
clears ``dac_format``. From one cycle before MBIST starts to one cycle after
it ends, and with no tone enabled and every IIR section disabled, it holds
the quiet word of its format: zero in two's complement and, from release
1.4, 0x8000_8000 in offset binary. An enabled IIR section can rest a few
LSB below the quiet word after its input stops, because its loop rounds
toward minus infinity (a DC offset of at most a few LSB).

Latency: an envelope beat accepted at edge ``t`` on a tone with ``D = 0``
first affects ``dacN_data`` at edge ``t + L``, with ``L = 21 + 4 S`` for
``S = IIR_SECTIONS`` of 1 or 2 and ``L = 32`` for ``S = 3``. With the default
``S = 1``, ``L = 25``. ``L`` does not depend on arrival phase, profile, tone
enables, configuration traffic or which IIR sections are enabled. A delay
``D`` adds ``D`` frames of that feedline.

TAP
---

IEEE 1149.1 controller, 4-bit instruction register, captured value 0001.

.. list-table::
   :header-rows: 1

   * - IR
     - Instruction
     - Data register
   * - 0000
     - EXTEST
     - BYPASS (the boundary register belongs to the pad ring)
   * - 0001
     - IDCODE (after reset)
     - 32 bits, 0x1EC0_1001
   * - 0010
     - SAMPLE/PRELOAD
     - BYPASS
   * - 0100
     - MBIST_CTRL
     - 11 bits: bit 0 start, bits 10:1 SRAM enable mask (all ones after
       reset)
   * - 0101
     - MBIST_STATUS
     - 102 bits, read only
   * - others, 1111
     - BYPASS
     - 1 bit

SRAM numbering: SRAM ``2f`` is feedline ``f``'s coefficient store, ``2f + 1``
its delay line, 8 and 9 the calibration banks 0 and 1.

MBIST_STATUS, bit 0 shifted out first: bit 0 done, bit 1 aborted, then for
SRAM k: bit ``2 + 10k`` failed, bit ``3 + 10k`` port of the first failure
(0 = A), bits ``11 + 10k`` to ``4 + 10k`` first failing address. Status is
valid when done is 1, and every bit reads 0 while done is 0. The TAP samples
the results at every rising ``tck`` edge through two-flop synchronizers
beside done's own, and shows them while the synchronized done is 1 and done
was still 1 at the falling edge after the sample. Done therefore reaches a
status capture at the third rising ``tck`` edge after the controller sets
it, and a capture gives the whole status or all zeros, also across a core
reset. Each run clears
every SRAM's bits at its start, and only a failure sets them, so a passing or
disabled SRAM reads 0 in all ten of its bits.

Test-Logic-Reset, reached by ``trst_n`` or by ``tms``, selects IDCODE and
sets MBIST_CTRL to start 0 with every SRAM enabled. Every scan of MBIST_CTRL
ends in Update-DR and writes the register, so a read shifts in the value to
keep.

MBIST run: the tester shifts start = 1 into MBIST_CTRL. The start bit crosses
to ``clk_core`` through a synchronizer. The core side starts a run on a rise
of start that it sees after its own reset. Start must be written at least
5 ``clk_core`` cycles after ``rst_core_n`` rises; a start written earlier can
be answered with an abort. The run takes March C-
(up/down w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up/down r0) over
port A and then port B of every enabled SRAM, all in parallel, and then
sets done. Start clears itself in the TCK domain when the synchronized done
returns, and done stays set until the next start or core reset. A core
reset clears done and the results. If ``rst_core_n`` is
asserted during a run, or start is high when the core reset ends, the core
side returns done with aborted = 1, which clears start; the next run needs
start to be seen low first. From one cycle before the first ``BIST_EN``
rise to one cycle after its last fall, ``up_tready`` is low, the calibration
engine is stopped, the DAC outputs hold the quiet word of their format (see
"DAC outputs") and no functional SRAM access is made. At the end of a run
the tone enable rings are cleared, so no SRAM content of the test is
played. Frames in flight when the MBIST window opens are not played. After
the window each tone plays a zero envelope until its first frame after the
run reaches the DAC, and the run does not clear the IIR sections. The
coefficient store must be loaded again afterwards.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Configuration write and datapath read of one coefficient word in one
       cycle
     - The read returns the old word; the write is made one cycle later.
   * - Coefficient write and the frames that read the word
     - A frame that starts at edge ``t`` reads tone 0's word at edge
       ``t + 5`` and tone 1's at ``t + 6``. A write that leaves the
       configuration queue at edge ``w`` is made at ``w + 3``, one cycle
       later if it meets that read, and later while the feedline still
       holds earlier requests, so a write can reach a frame that started
       one cycle before the write was accepted.
   * - Delay-line write and read of one word
     - Never in one cycle: the read of a frame comes one cycle after its
       write, so ``D = 0`` returns the new sample.
   * - Configuration packet and envelope beat on the stream
     - In stream order. Each configuration packet takes one cycle of the
       stream.
   * - ``rsp_tready`` held low
     - Responses wait. Writes continue until a read reaches the head of the
       queue; envelope beats continue until the queue is full.
   * - Read of the calibration bank being filled
     - Returns at once; see ``points done``.
   * - Host read and engine write on one calibration SRAM
     - The read first, the write one cycle later.
   * - MBIST against functional access
     - MBIST wins: functional access is refused for the whole run.
   * - TAP against core reset
     - Independent. A core reset aborts a run; a TAP reset does not stop it.
   * - Commit and IIR processing
     - The new set acts from the next frame start on, for all sections at
       once: the first DAC word of that frame is the first computed with it.
       Shadow writes that arrive from that frame start until the last
       section has loaded (about ``L + 2`` cycles) wait, so ``cfg_ready`` of
       the partition can be low for that time.
   * - ``dac_format`` write and a frame start in one cycle (release 1.4)
     - Independent. The format acts at the DAC register at the edge given
       under "Feedline registers", whatever the frame phase, so a frame
       whose words are in flight at that edge is split there.
   * - Change of ``D`` while a tone plays
     - The read side uses the current frame's profile, so up to 63 updates
       are repeated or skipped. The host changes a tone to a profile with
       another delay only after it has been disabled for
       ``max(D_old, D_new) + 1`` frames.
