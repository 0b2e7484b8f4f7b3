Design review
=============

The plan was reviewed before design work against the requirements alone. Each
finding below was shown with a failing case. The table gives the fix and the
test or run that covers it. Testbench runs are named by their plusargs
(``test=gaps`` is the run started with ``+test=gaps``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A clock-gated NCO accumulator falls behind a running one by an amount
       that changes with every gap (FTW 0x1000_0000, 12-cycle gap: half a
       turn).
     - serious
     - Accumulators are never gated. Only the envelope, sine table and
       mixer registers of an idle tone are.
     - ``test=gaps``: carrier phase after gaps of 1, 2, 3, 7 and 13 frames
       equals the model's free-running phase, word for word.
   * - R2
     - Enable and profile acted at the write side while the samples left D
       frames later. Stale words were replayed after a gap, a reset or
       MBIST.
     - serious
     - Complex gain before the delay line, zeros written for a disabled
       tone, a 64-entry enable ring per tone read at ``pointer - D``, rings
       cleared by reset and after MBIST, delay-change rule for the host.
     - ``test=delay`` (D = 8 pulses, profile change), ``test=resets``,
       ``test=mbist`` (DAC silent after a run).
   * - R3
     - Every configuration beat takes an envelope slot, so reading a bank
       of 512 words stretched every tone by 512 cycles.
     - serious
     - Stated in the interface document: the 4-cycle update holds on
       envelope-only traffic and each configuration beat stretches each
       feedline's next frame by one cycle.
     - ``test=workload`` (``tone_update_interval_cycles``), ``test=config``
       (one-cycle stretch per configuration beat).
   * - R4
     - One blocked configuration read froze every feedline with its tones
       playing.
     - serious
     - 4-entry configuration queue, calibration reads never wait, underrun
       frames after 8 cycles without a beat.
     - ``test=config`` (``rsp_tready`` held low), ``test=calibration``
       (read of the bank being filled), ``test=underrun`` vectors in
       ``test=gaps``.
   * - R5
     - MBIST of one port ran while the datapath kept writing through the
       other.
     - serious
     - All functional SRAM enables held low, stream refused and the
       calibration engine stopped for the whole run.
     - ``test=mbist``: MBIST started in mid-traffic passes.
   * - R6
     - A core reset alone reran MBIST from the TAP's held start bit and wiped
       the reloaded coefficients.
     - serious
     - Self-clearing start, and the core starts only on a rise of start
       seen after its own reset.
     - ``test=mbist``: core reset after a run, coefficients written after it
       are read back.
   * - R7
     - With ``clk_rx`` faster than ``clk_core`` the FIFO overflows and a
       dropped pair misaligns the correlation without notice.
     - serious
     - ``clk_rx`` must be frequency-locked for a sweep. A drop or an empty
       read inside an integration window flags the point.
     - ``test=calibration``: locked clocks give exact sums, a ppm offset
       gives flagged points.
   * - R8
     - The planned datapath needs about twice the estimated cells.
     - serious
     - Lean word widths, look-ahead FIR factored to four products per lane,
       ``IIR_SECTIONS`` chosen from the first synthesis.
     - First-synthesis cell counts in runs/.
   * - R9
     - The top's logic region cannot reach 54% inside a 2.5:1 outline.
     - serious
     - Strip height from the real area, at least keep-out plus 30 um, with
       the measured utilization reported against the target if that binds.
     - Floorplan derivation in runs/ and the floorplan check in CI.
   * - R10
     - The calibration SRAMs covered the north-edge middle planned for the
       clock, TAP and scan pins.
     - minor
     - Those pins and the TAP and MBIST logic move west of the SRAMs.
     - Top floorplan script and the floorplan check.
   * - R11
     - An early SRAM clock did not remove the SRAM input hold fixes.
     - minor
     - SRAM clocks on the ordinary tree, hold fixed with delay cells.
     - Hold-buffer area check after the clock tree (open until routing).
   * - R12
     - The FIFO storage did not fit under the keep-out.
     - minor
     - ADC register and write pointer under the keep-out, storage west of
       it.
     - Top floorplan script.
   * - R13
     - IIR coefficients written one by one left a section running on a mix
       of old and new values.
     - minor
     - Shadow registers and a commit at a frame boundary.
     - ``test=config`` (commit), model scenario ``iir``.
   * - R14
     - A registered ``scan_en`` at the partition edge would shift on the
       capture edge.
     - minor
     - ``scan_en``, ``test_mode`` and ``rst_core_n`` are not registered at
       the partition boundary.
     - Scan shift simulation (open until the chains are stitched).
   * - R15
     - A reset on the SRAM address, data and enable registers could corrupt
       an unrelated word.
     - minor
     - Those registers have no reset.
     - ``test=resets``.
   * - R16
     - 32-bit correlator sums overflow at ordinary integration lengths.
     - minor
     - Truncated products, saturating sums with a flag, length capped at
       32767 pairs.
     - ``test=calibration`` (full-scale DC points), model tests.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A partition-side underrun timer can start an underrun frame while an
       accepted beat is still in the top's three stages, so that beat waits
       3 cycles and the latency is no longer fixed.
     - serious
     - Pacing and underrun timers moved to the top at the acceptance point.
       Underrun frames travel down the same stages as beats.
     - ``test=gaps`` and ``test=workload``: ``latency_spread_cycles`` = 0
       with the stream stopping and restarting. ``test=underrun``: beats
       4 to 12 cycles after a beat frame and 4 to 8 cycles after an
       underrun frame, with other feedlines' beats holding the due
       underrun frame, each on the DAC exactly ``L`` edges after its
       acceptance.
   * - S2
     - Emptying the receive FIFO at every point lets the alignment change by
       one pair between points of a sweep (180 degrees at 70 MHz).
     - serious
     - Align once after reset, overflow or an empty read, then pop every
       cycle through all points. Empty reads flag the point.
     - ``test=calibration``: sums of equal points agree across a sweep,
       also with the ``clk_rx`` edge hopping by 2 to 6 ps across the
       ``clk_core`` edge during a loop-back sweep, and no point is
       flagged.
   * - S3
     - Gating on the newest sample's enable held the mixer's last product at
       the end of a burst, and after reset with D = 1 a stale word entered
       the interpolator.
     - serious
     - A read sample whose own enable bit is 0 is zero. Tone clocks stay on
       while either interpolated sample is enabled.
     - ``test=delay`` and ``test=resets`` (model vectors with f = 8, D = 1
       after reset). ``test=delay``: f = 8 at D = 0 and D = 3, bursts ended
       by disabled beats and by a stopped stream. ``test=resets``: the
       first frame after a core reset is an enabled beat at D = 1 over a
       delay line full of enabled words.
   * - S4
     - Underrun frames had no defined profile, so the delay could change as
       the line drained.
     - serious
     - Underrun frames keep both profile numbers of the last accepted beat
       (profile 0 after reset).
     - ``test=gaps`` (model scenario ``underrun``: profile 5 with D = 20,
       profile 0 with D = 0). ``test=underrun``: a tone on profile 5 plays
       out its last 20 beats after the stream stops, and a tone on profile
       0 replays nothing.
   * - S5
     - An asynchronous reset assertion can catch the SRAM registers (no
       reset) while their drivers clear, and write a wrong coefficient word.
     - serious
     - Functional SRAM enables are held low through unreset registers
       before the internal reset asserts, and the internal reset itself
       comes from a register on ``clk_core``, so its assertion is timed by
       recovery and removal checks like any other path.
     - ``test=resets``: reset asserted during configuration writes, every
       other coefficient word read back unchanged, with ``rst_core_n``
       falling at every edge from 2 before to 12 after the acceptance of
       one write.
   * - S6
     - A core reset during MBIST left the TAP waiting for a done that never
       came.
     - serious
     - If start is high when the core reset ends, the core returns done
       with aborted set, which clears start. A new run needs start low
       first.
     - ``test=mbist``: core reset during a run, then a second run passes.
       Core resets in the lead, both ports, the trail and the tail of a
       run, and a start written while the core is held in reset, each end
       with done and aborted and are followed by a passing run.

Found during design
-------------------

These came from our own runs rather than from a review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With underrun frames every 4 cycles, a round-robin source that
       resumes one cycle after a feedline's underrun frame stalls 3 cycles,
       which pushes the next feedlines into their own underrun frames. The
       stream then runs at a quarter of its rate for as long as the source
       keeps sending (1,200 stalls in 400 beats after reset).
     - serious
     - A due underrun frame waits, for at most 4 cycles, while the stream
       shows a beat for another feedline.
     - Unit bench of the stream input (``make -C tests/unit
       stream_pacing``): no stall in 400 round-robin beats after reset,
       and the pacing model agrees over 20,000 random transfers. It fails
       on the previous stream input. ``test=underrun``: underrun frames held
       by accepted and refused beats of other feedlines, and beats in every
       cycle of the wait.

Release 1.4 change
------------------

Release 1.4 adds the DAC format register of each feedline as an ECO on the
release 1.3 layouts (Cambrian-EQ specification, section "DAC format"). The
table gives the cases in which the change can go wrong, with the fix or the
reason for none. The covering runs are named with what they check, and no
result is recorded here.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The release 1.3 decoder answers status 1 at 0x132 of every feedline
       and drops the write, so the new register can never be reached from
       the stream.
     - serious
     - The top's decoder accepts 0x132 for targets 0 to 3.
     - ``test=config``: write and read-back of 0x132 on every feedline with
       status 0, reset value 0, bits 31:1 read 0 after a write of all ones,
       and the missing-address case moved from 0x132 to 0x133.
   * - E2
     - A format change while a tone plays flips the sign bit of both
       samples from one word on, in the middle of the tone.
     - minor
     - The host changes the format only while the feedline is quiet. The
       interface gives the cycle of the first word in the new format and
       what a change in mid-tone does.
     - ``test=format``: the effect cycle, offset-binary data over a scenario
       against the model's words with both sign bits inverted, and a switch
       back to two's complement.
   * - E3
     - A format taken at a frame start, as an IIR commit is, would make the
       first word in the new format depend on the frame phase, and a write
       in the same cycle as a frame start could land on either frame.
     - minor
     - The format acts on the DAC register alone, at a fixed cycle after
       the write leaves the configuration queue, whatever the frame phase.
     - ``test=format``: a write in the same cycle as a frame start, with the
       first word in the new format at the effect cycle.
   * - E4
     - From a core reset until the first format write the DAC words are
       two's complement zeros, which a serializer set to offset binary plays
       as negative full scale on both samples.
     - serious
     - None in the block, because the partition's pins stay as in release
       1.3 and no strap can set the reset value. The chip holds such a
       serializer's output off until the format is written (Integration
       notes, section "DAC format").
     - ``test=resets``: the words from a core reset to the first format
       write, and the register back at 0 after a core reset that follows a
       write of 1.
   * - E5
     - A quiet word forced after the inversion during MBIST would put
       0x0000_0000 on a feedline in offset binary for the whole run, and a
       register cleared by ``bist_run`` would leave it there after the run.
     - serious
     - The inversion follows the select that forces the MBIST zero, so the
       MBIST window gives 0x8000_8000 in offset binary. Only a core reset
       clears the register.
     - ``test=mbist``: the quiet level through an MBIST run in both
       formats, and the register read back unchanged after the run.
   * - E6
     - Bit 0 of the read value gains an input, and the ECO changes cells,
       clock leaf loads and the partition's views. The paths from the
       partitions' ``cfg_rdata`` across the strip are the top's worst setup
       paths, so a small shift in the partition's output arc or insertion
       delay can fail them.
     - serious
     - The new input joins the read mux ahead of the register that holds
       the read value, which feeds the output register of ``cfg_rdata``, so
       the path from the partition across the strip gains no logic. Every
       other cell stays locked in the ECO.
     - Sign-off timing of the ECO layouts of both levels, with the flat
       timing across both (``make signoff`` of release 1.4).
   * - E7
     - The new flop joins a partition chain between two flops that the ECO
       does not move. A short scan link between leaves of the tree with
       different delays can fail hold in shift, and a wrong link breaks the
       chain.
     - minor
     - The flop is on the core clock's tree and joins one of the six
       chains, which stay within 3%. Its scan links are timed in shift like
       every other path of the ECO layout.
     - Sign-off timing of the ECO layouts in shift, and the project's scan
       shift check on the final netlists (``make signoff`` of release 1.4).
   * - E8
     - The equivalence of the ECO'd partition with its reference stays
       undecided on the complex gain's 32 product registers, whose
       multipliers the change leaves alone: synthesis of the patched RTL
       builds them otherwise than release 1.3, whose cells the layout
       keeps, and the sign-off command cannot prove two unlike multipliers
       equal.
     - serious
     - The reference is built with the record of release 1.3's choices,
       which synthesis follows for 54 of the partition's 58 operators. The
       four that it builds anew, the gain's two rotation sums among them,
       lead to the DAC word that the change alters, so the ECO takes the 32
       product cones whole from the reference into the layout, with the
       release's cells held.
     - ``equiv`` of the partition in the release run of release 1.4
       (``make signoff SIGNOFF_FLAGS=--release``).
