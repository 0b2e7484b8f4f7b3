Cambrian-EQ specification
=========================

Cambrian-EQ equalizes the readout tones of an 8-qubit controller. Each of its
four feedlines carries two tones. For each tone the block applies a complex
gain (amplitude and phase offset) and a group delay (an integer number of
envelope updates plus an interpolated fraction), mixes the envelope onto the
tone's NCO, sums the two tones and predistorts the sum against cable and
filter droop. Every feedline sends two 16-bit samples per 140 MHz cycle to
its DAC serializer (280 MS/s). The top level feeds the four feedlines from
one 80-bit AXI4-Stream, runs a calibration sweep against the receive ADC and
carries the production test logic: full scan, memory BIST over all ten SRAMs
and an IEEE 1149.1 TAP.

The process is IHP SG13G2 (slow corner 1.08 V, 125 C). The ports, registers,
formats and the outcome of colliding requests are given in the interface
document (Cambrian-EQ interface). The datapath arithmetic is given bit for
bit in Datapath arithmetic.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Memories
   * - partition
     - ``eq_feedline``
     - ``u_feedline0`` to ``u_feedline3``, one hardened layout
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (coefficients),
       ``RM_IHPSG13_2P_256x16_c2_bm_bist`` (delay line)
   * - top
     - ``eq_top``
     - one
     - two ``RM_IHPSG13_1P_256x64_c2_bm_bist`` (calibration banks)

``IIR_SECTIONS`` (1 to 3) sets the number of predistorter sections in
``eq_feedline``. The top instantiates the partition without overrides, so the
RTL default is the built value. The choice and the cell counts that decided
it are recorded in runs/.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 7.142 ns (``func``, ``bist``), 40 ns (``shift``, ``capture``)
     - all logic except below; the partitions have only this clock
   * - ``clk_rx``
     - 7.142 ns (``func``, ``bist``), 40 ns (``shift``, ``capture``)
     - ADC input register and the write side of the receive FIFO
   * - ``tck``
     - 50 ns
     - TAP controller and its registers

``clk_rx`` and ``tck`` are asynchronous to ``clk_core`` in ``func`` and
``bist``. In ``shift`` and ``capture`` the tester drives ``clk_core`` and
``clk_rx`` at 25 MHz in phase and they are timed together. There are no
divided or generated clocks. The 4-cycle envelope frame and the BIST steps
use enables. Uncertainty is 0.21 ns for setup and 0.05 ns for hold on every
clock.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Timed
   * - ``func``
     - 0
     - 0
     - functional paths at 140 MHz, TAP at 20 MHz
   * - ``shift``
     - 1
     - 1
     - scan chains at 25 MHz
   * - ``capture``
     - 1
     - 0
     - functional paths at 25 MHz
   * - ``bist``
     - 0
     - 0
     - functional paths and the SRAM BIST ports at 140 MHz, TAP at 20 MHz

Each domain has its own reset (``rst_core_n``, ``rst_rx_n``, ``trst_n``),
asserted asynchronously and released through a synchronizer in its own
domain. In ``test_mode`` the synchronizers are bypassed so that the tester
controls reset. The partitions receive the top's synchronized core reset.

Feedline pipeline
-----------------

A feedline works in frames of at least 4 cycles. A frame starts when the top
accepts an envelope beat for the feedline, or when the top starts an underrun
frame because no beat came (see the interface document, "Upstream stream").
Frame pacing and the underrun timer sit in the top at the acceptance point,
so an underrun frame can never delay a beat that has been accepted. Every
stage has a fixed length, so the latency from acceptance to the DAC does not
depend on arrival phase, profile, tone enables, configuration traffic or the
enabled IIR sections.

The table counts edges from the edge ``e`` at which the partition's input
register captures a frame (``e = t + 3`` for a beat accepted at edge ``t``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
     - Result registered at
   * - top input, demux, bus register
     - acceptance, pacing, registered ``env_`` bus to the partition
     - ``t``, ``t + 1``, ``t + 2``
   * - partition input
     - north-band register of every input
     - ``e``
   * - coefficient fetch
     - port A of the coefficient SRAM reads ``{profile, tone}``, tone 0 then
       tone 1, DOUT registered with no logic in front
     - ``e + 3`` (tone 0), ``e + 4`` (tone 1)
   * - complex gain
     - one unit serves both tones in turn, ``g e^(j phi)`` of the beat's own
       profile, applied before the delay line so that gain and phase travel
       with their samples
     - ``e + 6`` (tone 0)
   * - delay line
     - port A writes the 4 words of a frame, port B reads ``pointer - D`` one
       cycle after each write
     - writes ``e + 8`` to ``e + 11``, reads ``e + 9`` to ``e + 12``
   * - interpolation
     - ``(16 - f) x[j] + f x[j-1]``, the older read held in a register and
       its product formed while the new word is read
     - ``e + 14``, both tones together
   * - mixer input
     - calibration select (dropped with three sections)
     - ``e + 15``
   * - NCO and mixer
     - two lanes per tone, ``I cos - Q sin``
     - ``e + 16``
   * - tone sum
     - saturated to 16 bits
     - ``e + 17``
   * - IIR predistorter
     - ``IIR_SECTIONS`` sections in four-step look-ahead form, 4 cycles each
     - ``e + 17 + 4 S``
   * - DAC register
     - south edge, with the offset-binary sign inversion in front of it
       (release 1.4)
     - ``e + 18 + 4 S``

The latency from the accepting edge to the DAC edge is ``L = 21 + 4 S`` for
``S`` = 1 or 2 sections (25 or 29 cycles) and 32 for 3 sections, where the
mixer input register is dropped. The requirement is at most 32 cycles,
fixed. The testbench measures it at the DAC port.

The first synthesis gave 33,494 cells at one section, 46,145 at two and
58,845 at three, against the 19,000 cells estimated for the partition. Each
section costs about 12,700 cells, because the library has no adder cells and
a section holds ten 16-bit products, and the complex gain about 5,100. The
design is built with one section (``IIR_SECTIONS`` = 1, ``L`` = 25), which
comes nearest the estimate. The excess is the cost of the multipliers at
the word widths given above.

Each IIR section computes ``y[n] = a^4 y[n-4] + v[n]``, with ``v`` the
look-ahead FIR ``(b0 + b1 z^-1)(1 + a z^-1)(1 + a^2 z^-2)`` of its input.
Lane 0 carries the even samples and lane 1 the odd ones, so ``y[n-4]`` is the
same lane two cycles earlier, and each lane's loop holds exactly one
multiply-add between two registers. The host writes ``a``, ``a^2`` and
``a^4`` as separate coefficients, so no squaring is done in hardware. The
coefficients are written into shadow registers and take effect together at
the next frame start after a commit write.

Word widths are 16 bits for envelopes, DAC samples and IIR coefficients
(signed Q1.14), 12 bits for sine and cosine, 32 bits for phase accumulators
and FTWs.

Tone enable and delay line
~~~~~~~~~~~~~~~~~~~~~~~~~~

A disabled tone writes zeros into the delay line. Each tone keeps a 64-entry
ring of enable bits in flops, written with the sample and read at
``pointer - D``. A read sample whose own enable bit is 0 is taken as zero, so
the interpolator never blends a stale word into the output and the first
frame after a burst still plays its half of the last sample. The rings are
cleared by the core reset and at the end of every MBIST run. The tone's
interpolation, sine table and mixer registers are clock-gated while both
interpolated samples are disabled and zeros have passed the mixer. The phase
accumulators are never gated, so a tone keeps its carrier phase through any
gap.

``D`` and ``f`` act at the read side with the profile of the frame being
read, so a change of delay repeats or skips up to 63 updates. The host
changes a tone to a profile with another delay only after the tone has been
disabled for ``max(D_old, D_new) + 1`` frames. An underrun frame keeps both
profile numbers of the last accepted beat, so a stalled stream drains the
delay line with the delay it was playing.

DAC format
~~~~~~~~~~

Release 1.4 adds a format select for each feedline's DAC samples, the
register ``dac_format`` at address 0x132 (RW, reset 0). With bit 0 at 0 the
samples are two's complement, as in release 1.3, and with bit 0 at 1 they
are offset binary. Bits 31:1 read 0. In offset binary, bits 15 and 31 of
``dac_data`` (the sign bit of each sample) are inverted in every word. The
quiet words of idle tones and of the MBIST window are inverted as well, so a
quiet feedline sits at midscale (0x8000 per sample) in offset binary as it
sits at 0x0000 in two's complement.

The inversion sits in front of the DAC register, after the select that
forces the MBIST zero, so the latency (25 cycles) and the 4-cycle update do
not change. The format acts on the DAC register directly and not at a
frame start, so a write takes effect a fixed number of cycles after it
leaves the configuration queue (Cambrian-EQ interface, section "Feedline
registers"). The host changes the format only while the feedline is quiet,
because a change in mid-tone flips the sign bits from one word on.

A core reset clears the register, so from a reset until the host writes it
the DAC words are two's complement zeros. An MBIST run leaves it as it was.
The partition's pins stay as in release 1.3 and no strap sets the reset
value. What this means for a serializer set to offset binary is given in
Integration notes, section "DAC format".

The top's configuration decoder checks every feedline address before it
forwards an access. In release 1.3 it answers status 1 at 0x132, and from
release 1.4 it accepts that address for targets 0 to 3.

Top level
---------

Stream input
~~~~~~~~~~~~

``up_tuser[0]`` separates configuration packets from envelope beats, and
``up_tuser[2:1]`` selects the feedline of a beat. ``up_tready`` for a beat is
the registered "can start a frame" flag of its feedline, so a source that
sends feedlines 0, 1, 2 and 3 in turn sees no back-pressure and every tone is
updated every 4 cycles. The path from ``up_tuser`` to ``up_tready`` is a
single multiplexer of registered flags, because it must fit in the 1.1 ns
left by the 2.9 ns input and output budgets.

Configuration packets enter a 4-entry queue, so envelope beats keep flowing
behind a configuration packet that waits for its target. Each configuration
packet takes one cycle of the stream, so it stretches each feedline's next
frame by one cycle. The 4-cycle update holds on envelope-only traffic.

Calibration
~~~~~~~~~~~

The calibration engine sweeps one tone of one feedline over up to 256
frequency points. At each point it sets the tone's FTW through the ``cal_``
port, clears the tone's phase and its own reference NCO, waits the settle
time and then correlates the ADC samples against the reference. The I and Q
sums of point ``k`` go to address ``k`` of the active bank. Sweeps alternate
between the two banks, so the host reads one bank while the other fills.
A sweep runs on the feedline and tone of the control write that starts it,
and the engine copies the step FTW, point count, settle time, length and
amplitude at the start, so that the host can write every calibration
register while a sweep runs.

The receive FIFO has 16 entries of one sample pair with 5-bit Gray-coded
pointers (CS-860 Gray Code Report, section 2.2: adjacent codes differ in one
bit, so a pointer sampled during a change is either its old or its new
value). The core side aligns once after reset, an overflow or an empty read:
it waits until 8 pairs have been written and then pops one pair every core
cycle through all points of a sweep. A sweep needs ``clk_rx``
frequency-locked to ``clk_core``. With a free-running ADC clock the FIFO
overflows or runs empty, and a point whose integration window sees a
dropped pair or an empty read is flagged. The crossing leaves an uncertainty
of one sample pair between the swept tone and its reference, which is
constant over a sweep because the FIFO is not emptied between points.

Test
----

Scan
~~~~

All flops except those of the TAP are replaced by ``sg13g2_sdfrbpq_1`` after
the floorplan and stitched by placement after a first global placement. Each
partition has 6 chains and the top 4. Chain ``4 + 6f + c`` is chain ``c`` of
feedline ``f``, and the top flops that do not fit in the top's own chains
head the partition chains, so that all 28 chains are within 3% of each other
in length. The DAC format flop of release 1.4 is on the core clock's tree
and joins one of the partition's six chains, which stay within 3%. A lockup
latch (``sg13g2_dllrq_1``, reset tied high) sits at every change between
``clk_rx`` and ``clk_core`` and at every crossing between a partition and
the top. The ``tck`` flops stay off the chains so that the TAP
keeps its state while the chains shift. Clock gates are ``sg13g2_slgcp_1``
with ``SCE`` on ``scan_en``. Each gate is also open from the first
``clk_core`` edge in reset until the first edge after it, through a
register of its own, so that the registers behind it see clock edges during
a reset of two cycles or more. Their reset is asynchronous and acts at its
level in the silicon; in a two-state simulation that starts with the reset
already low, the reset never falls, and a register behind a closed gate
would keep its start value.

Memory BIST
~~~~~~~~~~~

One controller runs March C- on all ten SRAMs in parallel through their BIST
ports, port A and then port B of each two-port macro. A collar beside each
SRAM compares the read data and keeps pass or fail, the failing port and the
first failing address. The TAP starts a run and reads the result (interface
document, "TAP"). While a run is active the stream is refused, the
calibration engine stops, the DAC outputs hold their quiet word (zero, or
midscale in the offset binary of release 1.4) and no functional SRAM access
is made. The coefficient store must be loaded again afterwards.

Floorplan
---------

Both outlines are derived from 54% utilization of the cell area of the
routed layouts, so that they hold the clock tree, the repair buffers and the
antenna diodes as built. Fill cells are not counted. The derivation below
starts from the first routed run of each level on the earlier outlines
(partition 943.68 x 1,183.14 um, top 3,835.20 x 1,466.64 um).

Release 1.4 keeps both outlines and is built as an ECO on the release 1.3
layouts of both levels. Release 1.3 holds no spare cells, so the change
cannot be made in the metal layers alone. The new and changed cells are
placed with all other cells locked, and the changed nets are then routed
incrementally, which changes the base layers.

Partition
~~~~~~~~~

A tall rectangle of about 1.25:1. The north edge carries every input pin,
grouped by interface, with ``clk_core`` and ``rst_core_n`` at its middle,
over a band of about 60 um that holds the input registers. Below the band
the coefficient SRAM is placed flush west with its pins facing south, then a
channel of at least 40 um, then the delay-line SRAM, also flush west with its
pins facing south. The column east of the SRAMs joins the band to the
datapath. Below the SRAMs, from north to south, lie the complex gain and
interpolation, the NCOs and mixers (tone 0 west, tone 1 east), the tone sum,
the IIR sections in order and the DAC register at the middle of the south
edge, where ``dac_data`` leaves. Signals use Metal1 to Metal5.

We derive the partition outline from its routed cells:

- cells: 470,138 um2 of standard cells (37,185 cells without fill), plus
  153,787 um2 for the two SRAMs, 623,925 um2 in all
- core for 54%: 623,925 / 0.54 = 1,155,417 um2, so 961.4 x 1,201.8 um at
  1.25:1
- on the site grid (0.48 um) and row grid (3.78 um): 961.44 x 1,202.04 um,
  2,003 sites by 318 rows
- die, with 2.88 um and 3.78 um of margin on each side: 967.20 x 1,209.60 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 967.20 x 1,209.60 um (1.25:1), 1,169,925 um2
   * - core
     - 961.44 x 1,202.04 um, 1,155,689 um2
   * - utilization of the core
     - 54.0% by the derivation, 53.8% when routed on this outline

Top
~~~

The four partitions sit in a row above a thin DAC strip along the south
edge, west to east in feedline order, 20 um apart. The strip above them holds, from west to east,
the stream interface, configuration queue, decoder and response FIFO at the
west edge, the clock, reset, TAP, MBIST controller and scan pins on the north
edge west of the calibration SRAMs, the calibration engine with its two
SRAMs on the north edge (pins facing south) about the die's middle, and the
ADC register and FIFO write side at the east edge below the keep-out, with
the FIFO storage west of it. The SRAMs stand over the logic that reads them:
placed beside the keep-out, they left bank 1's BIST collar 1.1 mm west of
its data pins, since the placer centres the calibration logic on the
partitions' ports, and its compare path spent 0.6 ns in buffered wire.
The two SRAMs stand 30 um apart, because the routes that cross over them on
Metal5 come down in that gap. The strip's cells fill about 35% of its free
area, and the placer works to a target density of 0.45; at 0.62 it packed
the central units to 50 to 70% under the SRAMs, where the strip's east-west
traffic also passes, and the global route overflowed there. The read data
and the broadcasts between the partitions' pins and the strip's units run
up to 1.5 mm, so the repair after the clock tree buffers every net to a
slew of 0.5 ns and the ECO on the extracted wires to 0.7 ns. At the flow's
earlier 1 ns the read data crossed the strip on ``buf_1`` and ``buf_2``
stages of 0.8 ns each.
The 250 x 250 um keep-out at the north-east corner holds no cells and
blocks Metal1 to Metal4. The strip height gives the top's
logic region (strip less keep-out) 54% utilization, but it is never less
than the keep-out height plus 30 um, so that the keep-out clears the east
partition.

We derive the top outline from the partition outline and the top's own
routed cells:

- width: four partitions of 967.20 um and three channels of 20.16 um (42
  sites), 3,929.28 um
- cells: 337,397 um2 of the top's own standard cells (21,047 cells without
  fill), plus 186,361 um2 for the two 784.48 x 118.78 um calibration SRAMs
- strip for 54%: (337,397 + 186,361) / 0.54 + 250 x 250 = 1,032,422 um2,
  so 262.75 um over the full width
- least strip: 250 + 30 = 280 um, which binds
- DAC strip: 18.90 um, derived below
- height: 18.90 + 1,209.60 + 280 rounded up to 400 rows of 3.78 um,
  1,512.00 um, so the strip above the partitions is 283.50 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die and core
     - 3,929.28 x 1,512.00 um (2.60:1), 5,941,071 um2
   * - strip height
     - 283.50 um
   * - DAC strip under the partitions
     - 18.90 um (five rows)
   * - logic region (strip less keep-out)
     - 1,051,451 um2
   * - utilization of the logic region
     - 49.8% by the derivation
   * - channels
     - 20.16 um, three

The utilization stays under 54% because the least strip binds. The top's
own cells and the two SRAMs fill 523,758 um2, which would need a strip of
263 um, and the keep-out with its clearance asks for 280 um. The
floorplan's first hook applies the same rule to the netlist's cells, and
with the least strip binding it gives the same outline. The rows of the
channels are kept for the grid feeders and for repair buffers, and soft
blockages keep the placer's logic out of them.

DAC strip
~~~~~~~~~

Every port of the top has a buffer next to it. The 128 DAC ports sit on the
south edge, each right under the partition's ``dac_data`` pin that drives
it, so the partitions stand on a strip that holds one buffer per port. We
move them up by the least height that fits:

- cells: each partition drives 32 ports from Metal2 pins within the middle
  120 um of its south edge. A port buffer (1.92 um), the antenna diode at
  its input (1.44 um) and a hold delay cell (4.32 um) take 7.68 um of row
  for each port, 246 um for a partition, so three rows (11.34 um) leave the
  placer ample room under each partition's 967 um.
- wires: a DAC net runs down Metal2 from the partition pin to its buffer and
  on to the port. The 6 um macro halo between the rows and the partitions
  holds no cells and gives 14 Metal3 tracks for the jogs.
- height: 11.34 + 6 = 17.34 um, rounded up to five rows, 18.90 um.

The strip adds 74,264 um2 to the die (1.3%). Global routing showed no edge
over capacity there. The TopMetal2 straps move up with the partitions, so
that the outermost strap of each rail, where the chip feeds it, still lies
over the partitions. The strip has a pair of 4 um TopMetal2 straps of its
own (section "Power and clock").

Power and clock
---------------

The partition grid has Metal1 rails, Metal5 horizontal straps (also across
the SRAMs' Metal4 supply pins) and TopMetal1 vertical straps, which are the
partition's supply pins. The top adds TopMetal2 horizontal straps with three
taps per rail on each of the north and south edges, TopMetal1 feeders over
the strip, in the channels and at the die edges, and TopVia2 onto the
partitions' TopMetal1 pins. TopMetal2 lines keep 5 um apart where one of
them is wider than 5 um and they run side by side for more than 50 um.

The strip's feeders are 5 um wide at a pitch of 30.9 um (a thirty-second
of the partition pitch, so that one pair lands in each channel). The Metal1
rails carry each row's current to the nearest feeder of their net, so the
rail current grows with the pitch. At 61.7 um the rails beside the receive
FIFO reached 71% of the DC limit at the workload's own power. A feeder
reaches each rail of its net in a via stack of four cuts a via, which
carries a few tenths of a milliampere at most. Stacks the feeder's full
5 um wide blocked ten Metal2 and Metal4 tracks at every rail and a sixth of
the horizontal tracks in each gcell beside a feeder, where two thirds of the
strip's gcell columns lie.

The channel feeders are the only TopMetal1 that joins the strip's straps to
the partitions' straps, so they carry the partitions' share of the north
taps' current. Between the partitions' top edge and the strip's lowest
TopMetal2 strap of their own net they reach no rail, since the drop along
them there drove up to 0.17 mA through the rails that they and the strip's
feeders both tapped, across each channel (80.5% of the DC limit at 1.25
times the workload, beside the channel between partitions 2 and 3). The
strip's feeders on either side tap those rows; the rail pieces over a
channel below the strip's own feeders keep their taps.

The DAC strip's cells sit at each partition's middle, about 490 um from the
nearest channel feeder, and the strip's Metal1 rails alone dropped 6 to
8 mV over that run. The strip therefore has its own TopMetal2 pair, VSS at
1.5 to 5.5 um and VDD at 8.5 to 12.5 um above the die's south edge. The
channel and edge feeders feed it, and TopMetal1 stubs under the partitions
join it to the strip's rails every 15.4 um. The stubs end 2 um short of the
partitions' TopMetal1 blockage. At 4 um the pair is not subject to TM2.bR,
and its VDD strap keeps 6.4 um from the first full strap.

Power and static IR drop are taken in functional mode at the typical corner,
with the activity of the testbench's workload run (four feedlines, two
full-scale tones each, a calibration sweep running). That is the average
load that the supply delivers in use, and the corner at which the sign-off
command takes power. Leakage grows several times at the slow corner, but it
is a small share of this block's power, which the clocks and the datapath
switching set.

The static IR-drop requirement is 2% per rail at 1.25 times the peak load of
the sustained workload. At the workload's own power that is 2% / 1.25 =
1.6%, shared as 0.5% in the partition and 1.1% in the top, since the drops
of the two levels add. The grid is designed for the same case: every wire
and via array of both levels carries at most 70% of the technology LEF's DC
current limit at 1.25 times the workload's currents. Both loads are reported,
since the drop and the currents of the grid scale with the load.

The partition's clock root is at the middle of its north edge. Its tree is
bounded to 0.2 ns of skew, with the tree builder's own buffer distance and a
leaf slew of 0.13 ns at the slow corner (under 0.1 ns at the typical one),
which keeps the insertion delay near 1 ns; unbounded, the builder spent skew
on timing and clocked the SRAMs 0.6 ns ahead of their registers. The SRAM
clock pins sit on the balanced tree. Each of the four clock gates is copied
ahead of the tree once for every four of its registers, so that every copy
drives one leaf, and one buffer ahead of each copy's clock pin shares the
gate's own delay between its enable check and its registers. Hold into the
SRAM inputs is fixed with delay cells, counted in the 8% hold-buffer budget.
On the extracted wires, a register that an SRAM output reaches and that
misses setup by at most 0.4 ns ahead of the ECO's repair, while the paths
that it starts keep 0.3 ns, gets one ``buf_2`` stage (about 0.1 ns) ahead
of its clock pin. The BIST collar's compare of a read word starts with a
``nand4_1``, the kit's only size, and where that gate drove a long wire
neither sizing nor buffering closed the path.

The top's tree is bounded to 0.15 ns in the same way. Each partition's clock
pin gets delay buffers of its own until the partition's registers stand at
the mean of the top's registers, since the tree reaches the four pins up to
0.15 ns apart. That balance rests on the placement's wire estimates, which
count no via, and the extracted layout read the partitions 0.07 to 0.16 ns
early. The ECO on the routed layout therefore balances the clock again on
the extracted wires. It first finds the node of the top's tree that splits
the top's registers into branches of a fifth or more each, and puts
``buf_8`` stages (0.1 ns each) ahead of every such branch that is earlier
than the top's mean by more than 0.03 ns, until the chain covers the gap.
Then it adds stages ahead of each pin whose partition is early. A partition
is rather left late than early: its registers spread 0.24 ns below their
median and 0.17 ns above it at the slow corner, so the worst pair across
the boundary is a top register into an early partition register. Each
partition's chain therefore aims 0.035 ns past its gap, half that
difference, and its last stage is a ``buf_4`` where that comes nearer.

The ECO repairs on the extracted wires, routes the nets that it changed,
extracts again and, where setup misses or hold keeps less than 0.02 ns,
repairs once more: setup with logic rebuilt where that gains, hold to
0.04 ns. The input ports get their buffers back after each round.

The ECO's extraction, the final report's (which gives each level's final
SPEF, and so the partition's views and the hand-off's parasitics) and the
global router's estimates take the vias at the technology LEF's resistance.
The platform's RC settings give them a tenth of it, which read the four partition pins up to 0.07 ns
closer together than sign-off's extraction and the partition's mean
insertion delay 0.06 ns short.

``clk_rx`` and ``tck`` have local trees, and a chain ahead of the ``clk_rx``
tree brings it to the mean of ``clk_core``.

Each calibration bank's clock pins are aimed at the earliest register that
the bank's read data reaches, with no lead. The BIST collar's compare path
(the SRAM's 5.25 to 5.57 ns clock to DOUT at the slow corner and a 64-bit
AND into one register) meets setup with the banks over their logic; beside
the keep-out it needed a lead of 0.25 ns, which the registers that write the
bank saw as up to 0.45 ns of skew.

Skew budget
~~~~~~~~~~~

The setup skew between connected registers of one clock, across both
levels, is held to 5% of the period (0.357 ns for ``clk_core``) at every
corner. We derive it from what the timing of the two levels cannot see:

- The port budgets of both levels count from the mean arrival of their
  registers, and the top takes each partition as a view with one mean
  insertion delay. A register that stands away from its level's mean moves
  its boundary path by that much, and neither level's repair sees it. The
  sign-off command allows such a register up to 300 ps from the mean.
- Hold is repaired on each level with a margin of 0.1 ns over the 0.05 ns
  hold uncertainty. A skew across the boundary beyond what the views show
  comes off that margin first.
- The 300 ps allowance and the 0.05 ns hold uncertainty give 0.35 ns, which
  is 5% of the period. A larger skew on a boundary path is a setup or hold
  loss that no repair accounts for.

The flat timing check reports skew and insertion delay for every clock,
mode and corner, with the earliest and latest sink, and fails a skew over
the budget.

Verification
------------

A bit-exact reference model of the feedline datapath and the correlator
(model/) writes the expected DAC words of each test scenario into
tests/cases/. The self-checking top-level testbench (tb/) drives the
scenarios, compares every DAC word, and covers configuration, calibration,
resets, back-pressure, MBIST through the TAP, the DAC format of release 1.4,
the four repairs of release 1.5 and the review cases. Its workload run (four feedlines, two full-scale tones
each, a calibration sweep running) gives the activity for power and prints
the tone update interval, the latency and the latency spread. The partition
is tested where it stands in the top (``dut.u_feedline0``), and a bench of
the partition alone checks its own ports through resets and reads.

Mutant survivors
~~~~~~~~~~~~~~~~

The sign-off command's mutant check draws 30 mutants over all modules and 20
in control logic at each level. The partition's mutants act on every copy of
``eq_feedline`` in the top's bench, since the mutated module takes the place
of the partition's RTL. At commit 1b99bc2 the check left seven survivors at
the top and seven at the partition. Where the interface defines what a
mutant changes, we sharpened a check:

- ``test=calibration`` runs a stepped sweep of six points, with FTWs that
  wrap past 2^32, against a constant ADC and compares the sums of every point
  with the reference model.
- ``test=mbist`` queues a sweep start behind reads that held responses keep
  in the configuration queue, and lets it out while the stream is refused for
  an MBIST run. The calibration engine is stopped then (Cambrian-EQ
  interface, "TAP"), so the start must leave the status of the last sweep as
  it was. A start taken only after the run must sweep with its own point
  count into the other bank. Any other status fails.
- ``test=iir`` writes a new section 0 set into the shadow registers of
  feedline 0 while it plays, with no commit. The DAC words must not change
  (Cambrian-EQ interface, "Feedline registers").

Each of these checks failed on its mutant in the mutant runs of that round,
and the two checks of the top also in a build of the mutated top made
beforehand.

Six of the remaining survivors changed only what MBIST reports for a memory
that reads back wrong data, and two only the partition's own ports. For them
we added:

- The bench's own SRAM models (``tb/eq_sram_models.sv``), listed among the
  bench's files at both levels, so that they take the place of the kit's
  models in every simulation of the bench. The fault run of the MBIST
  netlist check uses them too (Cambrian-EQ production test, section "MBIST
  results"). They have the macros' pins, read latency, bit masks and BIST
  pins. The plusarg ``+sram_faults`` holds one read bit of one port at one
  address at 0 or 1, in as many SRAMs as it lists. Each fault is written ``PLACE:KIND:PORT:ADDRESS:BIT:VALUE``, where
  ``PLACE`` is a part of the instance path (``u_feedline3``,
  ``u_cal_bank1``) and ``KIND`` is ``coefficient``, ``delay`` or
  ``calibration``, so the same plusarg binds in the RTL and in both
  netlists. The gate-level check passed with both runs at both levels
  (``--only gatesim``, runs ``signoff-verif-top-gatesim`` and
  ``signoff-verif-feedline-gatesim`` at commit 5f06044).
- Two runs of ``test=mbist_faults``, with the faults below. Each runs
  March C- through the TAP and compares the ten result bits of every SRAM
  with the first read of March C- that meets one of its faults. A second
  run with the faulty SRAMs masked must read 0 in all their bits, because
  the start clears the collars.
- A bench of the partition alone (``tb/eq_feedline_ports_tb.sv``, run
  ``test=ports``), which checks the partition's outputs during and after a
  core reset and ``cfg_ready`` after a read (Cambrian-EQ interface, "Feedline
  partition ports"). It resets the partition in the cycle of a read's
  ``cfg_rvalid`` and while a frame plays, and checks every output a sixteenth
  of a period after ``rst_core_n`` falls.

The top's bench may not reach inside the design, and at the top's ports
mutant 93 changes nothing and mutant 98 moves only a time that the interface
leaves open. We therefore made the partition's bench an extra bench of the
partition's sign-off. The sign-off command counts an extra bench for
coverage and mutants but not at a release, so at a release these two
mutants count as survivors.

A stuck 1 is first read by M1 and a stuck 0 by M2, both counting up, and
port A is tested before port B. SRAM 2 therefore reports 0xE0 ahead of the
lower 0x10, and SRAM 7 its port A fault ahead of the port B fault at the
lower address.

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM
     - Faults (port, address, bit, stuck at)
     - Expected result (port, first failing address)
   * - 1
     - 0, ``u_feedline0`` coefficients
     - A, 0x3C, 17, 1
     - A, 0x3C
   * - 1
     - 1, ``u_feedline0`` delay line
     - A, 0xC3, 9, 0
     - A, 0xC3
   * - 1
     - 7, ``u_feedline3`` delay line
     - A, 0xF0, 15, 0 and B, 0x0F, 2, 1
     - A, 0xF0
   * - 1
     - 9, ``u_cal_bank1``
     - A, 0x80, 63, 1
     - A, 0x80
   * - 2
     - 0, ``u_feedline0`` coefficients
     - B, 0x5A, 31, 0
     - B, 0x5A
   * - 2
     - 1, ``u_feedline0`` delay line
     - B, 0xA5, 0, 1
     - B, 0xA5
   * - 2
     - 2, ``u_feedline1`` coefficients
     - B, 0x10, 4, 0 and B, 0xE0, 20, 1
     - B, 0xE0
   * - 2
     - 8, ``u_cal_bank0``
     - A, 0xFF, 40, 0
     - A, 0xFF

Every other SRAM of a run must pass. Each new check failed on its mutants in
the final mutant runs.

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Number
     - Mutant
     - Outcome
   * - top, all
     - 3
     - the sine register of one NCO lane is never reset
     - equivalent, see below
   * - top, all
     - 24
     - the mask is ignored at the BIST enables of feedline 0's delay line
     - equivalent, see below
   * - top, all
     - 32
     - the sweep never steps ``cal_ftw``
     - caught by ``test=calibration``, stepped sweep point 1
   * - top, control
     - 96
     - abort and ``bist_run`` are ignored by ``points_done``
     - caught by ``test=mbist``, sweep start during MBIST
   * - top, control
     - 100
     - the BIST port bit of feedline 3 is inverted
     - caught by ``test=mbist_faults`` run 1, SRAM 7 reports port B, 0x0F
   * - top, control
     - 104
     - the MBIST controller clears the collars in every idle cycle instead
       of at a start
     - caught by ``test=mbist_faults`` run 1, every faulty SRAM reads 0
   * - top, control
     - 109
     - a mismatch never sets ``fail`` in feedline 3's delay-line collar
     - caught by ``test=mbist_faults`` run 1, SRAM 7 reads 0
   * - partition, all
     - 22
     - configuration writes also raise the read enable of the coefficient
       SRAM's port B
     - equivalent, see below
   * - partition, all
     - 26
     - the clear of the coefficient collar is inverted
     - caught by ``test=mbist_faults`` run 2, SRAMs 0 and 2 read failed 0
   * - partition, all
     - 27
     - the port A all-ones flag of the delay-line collar is stuck at 1
     - caught by ``test=mbist_faults`` run 1, SRAM 1 reads failed 0
   * - partition, all
     - 31
     - the port A any-one flag of the coefficient collar is stuck at 0
     - caught by ``test=mbist_faults`` run 1, SRAM 0 reads failed 0
   * - partition, control
     - 93
     - ``cfg_rvalid`` is never reset
     - caught by the partition's bench, ``cfg_rvalid`` high right after
       ``rst_core_n`` falls
   * - partition, control
     - 98
     - ``read_outstanding`` is stuck at 0 in the ready logic
     - caught by the partition's bench, ``cfg_ready`` rises one edge after
       a read, before its ``cfg_rvalid``
   * - partition, control
     - 100
     - ``b0`` of section 0 loads from the shadow register in every cycle
     - caught by ``test=iir``, vector word 327 of feedline 0

Mutant 3 of the top is equivalent. The sine register feeds only the mixer of
its lane, whose Q envelope register is reset as well and changes only at an
edge of the tone clock. The first such edge after a reset still multiplies the
old sine by zero, and it loads the sine of the reset phase, which is 0. This
holds for the built configuration, which has the mixer input register.

Mutant 24 of the top is equivalent. The masked delay line receives the March
C- accesses, but its collar still checks nothing, so only the words in the
SRAM change. They are never played, because the enable rings are held clear
through the MBIST window and an entry is set only by the frame that writes
its words.

Mutant 22 of the partition is equivalent. The macro then copies every written
word into the read register of port B. Only configuration reads use that
register, three edges after the read issues, and a feedline takes no request
while a read is outstanding. No write reaches port B between a read and the
capture of its data.

Mutant 93 of the partition changes nothing at the top's ports. Without its
reset the register loads the output of the read pipeline at the first edge of
a core reset, and that pipeline is reset, so the flag is 0 from then on.
Before that edge the top reads it only while a read is pending, and the
pending flag is cleared by the same reset. Only the partition's own port
shows the flag of a discarded read, in the first cycle of a reset.

Mutant 98 of the partition lets a feedline take the next request one cycle
after a read, before its answer. The top sends one read at a time, so at
the top's ports only the time at which a later write leaves the
configuration queue moves.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Caught at 1b99bc2
     - Caught at 4d03068
     - Caught at 5f06044
     - Bar
   * - top
     - all
     - 27 of 30
     - 28 of 30
     - 28 of 30
     - 26 of 30
   * - top
     - control
     - 16 of 20
     - 17 of 20
     - 20 of 20
     - 14 of 20
   * - partition
     - all
     - 26 of 30
     - 26 of 30
     - 29 of 30
     - 26 of 30
   * - partition
     - control
     - 17 of 20
     - 18 of 20
     - 20 of 20
     - 14 of 20

The first two columns come from the sign-off command's bench and mutant
checks alone (``--only bench,mutants``), run on the working tree at the
commit named. The third comes from the mutant check alone at commit 5f06044,
with ``-j 4``: ``signoff run signoff/eq_top.toml --only mutants --out
build/signoff-verif-top-mutants``, started at 06:12 UTC on 2026-12-26 and
done in 8.4 minutes, and the same for ``signoff/eq_feedline.toml`` into
``build/signoff-verif-feedline-mutants``, started at 06:21 UTC and done in
2.9 minutes. A hung mutant counts as caught. The draw did not move with the
new tests. At the partition, 18 of the 20 control mutants are caught by the
top's bench alone, which is what counts at a release. The twelve bench runs
took 10.3 s together at the top and 10.5 s at the partition in the bench
and coverage runs of the same commit (``--only bench,coverage``, 06:05 and
06:07 UTC), against 10.3 s for the top's ten runs before.
