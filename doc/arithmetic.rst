Datapath arithmetic
===================

Every operation below is exact integer arithmetic on two's complement
values. ``>>>`` is an arithmetic shift right (rounds toward minus
infinity). ``sat16(x)`` limits ``x`` to -32768 and 32767. The reference
model implements exactly these rules, and the RTL must match it bit for bit.

Sine table
----------

``sine(p)`` takes a 32-bit phase ``p`` (turns times 2^32) and returns a
12-bit signed value.

- ``quadrant = p[31:30]``, ``x = p[29:20]`` (0 to 1023).
- In quadrants 0 and 2, ``q = x``; in quadrants 1 and 3, ``q = 1024 - x``
  (1 to 1024).
- ``k = q >> 4`` (0 to 64), ``r = q & 15``.
- ``T[k] = round(2047 * sin(pi/2 * k / 64))`` for ``k = 0 .. 64`` (round half
  away from zero), with ``T[65] = T[64]``.
- ``m = T[k] + (((T[k+1] - T[k]) * r) >> 4)``.
- ``sine(p) = m`` in quadrants 0 and 1, ``-m`` in quadrants 2 and 3.
- ``cosine(p) = sine(p + 2^30)`` (modulo 2^32).

Complex gain (write side)
-------------------------

For a tone with envelope ``(I, Q)`` and the coefficient word of its own beat
(gain ``g``, phase ``phi``):

- ``c = cosine(phi << 22)``, ``s = sine(phi << 22)``
- ``gc = (g * c) >>> 11``, ``gs = (g * s) >>> 11``
- ``I' = sat16((I * gc - Q * gs) >>> 11)``
- ``Q' = sat16((I * gs + Q * gc) >>> 11)``

The delay line stores ``(I', Q')`` for an enabled tone and ``(0, 0)`` for a
disabled one, with the tone's enable bit in its enable ring.

Delay line and interpolation (read side)
----------------------------------------

Frames of a feedline are numbered ``j`` in the order they start (beats and
underrun frames alike). At frame ``j`` each tone reads the word written at
frame ``j - D``, where ``D`` and ``f`` come from the coefficient word of frame
``j``'s profile for that tone. The read value ``r_j`` is that word if the
enable bit written with it is 1, else ``(0, 0)``. Words older than the last
reset or MBIST run have enable 0.

- ``e_j = ((16 - f) * r_j + f * r_{j-1}) >>> 4``, separately for I and Q,

where ``r_{j-1}`` is the read value of the previous frame of the same feedline
(0 after reset or MBIST).

A tone under calibration drive (``cal_en`` with ``cal_tone`` selecting it)
uses ``e_j = (cal_amp, 0)`` instead, and its FTW is ``cal_ftw``.

NCO and mixer
-------------

Each tone has a 32-bit phase accumulator that advances by ``2 * FTW`` every
cycle and is never stopped. Lane 0 (the earlier sample) uses the phase ``p``,
lane 1 ``p + FTW``. A phase sync sets the accumulator so that the first DAC
word carrying the sync beat's frame has ``p = 0`` in lane 0. A calibration
phase clear sets the driven tone's accumulator so that its lane-0 phase is 0
in a DAC word that leaves the partition at a fixed number of cycles after the
clear; the correlator's reference is cleared for that same cycle.

For each lane with phase ``p`` and the tone's current envelope ``(I, Q) =
e_j`` of the latest frame that has reached the mixer:

- ``m = (I * cosine(p) - Q * sine(p)) >>> 11``

Tone sum: ``x = sat16(m_0 + m_1)`` for tones 0 and 1.

Frame timing
------------

The DAC word that leaves at edge ``a + L`` is the first one computed with the
envelope ``e_j`` of the frame that starts at edge ``a`` (``L`` is the latency
given in the interface). That envelope holds until the next frame's envelope
takes over at its own start plus ``L``. The IIR sections take their latency
out of ``L``, so sample ``n`` in the equations below belongs to the DAC word
in which it leaves. A delay ``D`` only changes which word the frame reads.

When a beat arrives at the edge at which an underrun frame would start, the
beat starts the frame and no underrun frame is counted. After an underrun
frame these are the only edges at which a beat can be accepted.

A phase sync takes effect at the first DAC word of the sync beat's frame.
Earlier words continue the old phase, and from that word on the lane-0 phase
is ``2 * FTW`` times the number of words since it.

IIR section
-----------

Each section takes the two lanes of ``x`` (lane 0 even samples ``n``, lane 1
odd ones) and, with the active coefficients ``b0, b1, a1, a2, a4`` (signed
Q1.14), computes:

- ``u1[n] = sat16(x[n] + ((a1 * x[n-1]) >>> 14))``
- ``u2[n] = sat16(u1[n] + ((a2 * u1[n-2]) >>> 14))``
- ``v[n] = sat16((b0 * u2[n] + b1 * u2[n-1]) >>> 14)``
- ``y[n] = sat16(v[n] + ((a4 * y[n-4]) >>> 14))``

Sample ``n - 1`` of lane 0 is lane 1 of the previous cycle. All state is 0
after reset. A disabled section gives ``y[n] = x[n]``. A commit that disables a
section clears its state, so it restarts from 0 when it is enabled again; a
section that stays enabled keeps its state through a commit. The sample at
which a commit takes over is not fixed to the cycle, so the testbench changes
the active set only while the section's input and state are zero. Sections run in order 0, 1, 2; the DAC word is the last section's output,
lane 0 in bits 15:0.

Because ``>>>`` rounds toward minus infinity and ``a4`` is ``a^4``, never
negative, a section whose output has gone negative does not return to 0 when
its input stops. It settles at a negative value smaller in magnitude than
``1 / (1 - a4 / 2^14)``, which the later sections pass on, so the DAC word is
not zero after the tones stop while a section is enabled (the workload's
droop sections end at -3).

Calibration correlator
----------------------

The receive FIFO gives the core side one pair of 12-bit signed samples
``(z_0, z_1)`` per cycle. The reference NCO has a 32-bit phase ``p`` that is
0 in the cycle in which the tone's DAC word with phase 0 leaves the DAC
register, and
advances by ``2 * FTW`` every cycle; sample ``z_0`` uses ``p`` and ``z_1`` uses
``p + FTW``. During the integration window of a point, for each sample:

- ``I += (z * cosine(p)) >>> 7``
- ``Q += (z * sine(p)) >>> 7``

The reference phase is 0 in the cycle of the phase clear, as seen at the
DAC port, and the integration window starts ``cal_settle`` cycles later, so
the first pair of the window uses ``p = 2 * FTW * cal_settle`` (modulo 2^32).
Both sums start at 0 for each point and saturate at the 32-bit signed
limits, which flags the point. A term is at most 32752 in magnitude
(``z = -2048`` against 2047), so the 65534 samples of the longest window sum
to at most 2,146,369,568 and a valid length cannot saturate. The stored word
of point ``k`` is ``{Q, I}``, with FTW ``start + k * step`` (modulo 2^32).
