========================
Kahayan-RBF design plan
========================

Kahayan-RBF is the subaperture receive beamformer of a matrix-array ultrasound
front end, built on ASAP7. The probe's micro-beamformers sum small groups of
elements. One block takes 64 of the resulting subaperture channels from the
link PHY and forms four receive beams by delay-and-sum with dynamic receive
focusing, as described in Section II of "The Delay Multiply and Sum
Beamforming Algorithm in Ultrasound B-Mode Medical Imaging" (Matrone et al.).
The multiply-and-sum variant of that paper is not carried. The ASIC carries two
blocks for a 128-channel probe.

The block, ``kahayan_rbf``, contains four placements of one hardened
partition, ``rbf_part`` (instances ``u_part0`` to ``u_part3`` from west to
east). Each partition serves 16 channels for all four beams. The top adds the
four partial beams, applies a depth gain and buffers the output stream. Ports,
the register ring and the register map are specified in the interface specification.

The partition parameter ``TAPS`` (3, 4 or 5, default 4) sets the taps of each
interpolator. Throughput does not depend on it. The trial synthesis of the
partition gave 57,504 cells at ``TAPS`` 3, 56,281 at ``TAPS`` 4 and 56,235 at
``TAPS`` 5, all about twice the estimate and within 2.3% of each other. The
count therefore does not separate the values, and ``TAPS`` stays 4, which has
the lowest interpolation error at 0.1 of the sample rate (the model's
interpolation test). Those counts were taken before the recursion states
became rotating rings, whose load selects raised the partition to 77,977
cells. Sizes below are the plan's estimates unless a synthesis figure is
given.

.. list-table:: Size
   :header-rows: 1

   * - item
     - estimate
     - synthesis
   * - cells per partition
     - 28,000
     - 77,977 at ``TAPS`` 4
   * - cells at the top
     - 16,000
     - 25,677
   * - placed cells in the block
     - 128,000
     -
   * - SRAM macros
     - 26
     -

.. list-table:: Memories
   :header-rows: 1

   * - macro
     - count
     - where
     - size (um)
     - use
   * - ``fakeram_256x64``
     - 16
     - 4 per partition
     - 16.72 x 42.0
     - sample history
   * - ``fakeram_32x46``
     - 8
     - 2 per partition
     - 6.08 x 11.2
     - filter coefficients
   * - ``fakeram7_2048x39``
     - 1
     - top
     - 20.33 x 166.6
     - line table
   * - ``fakeram_256x128``
     - 1
     - top
     - 16.72 x 84.0
     - output buffer

Every macro has its signal pins on the west edge on M4. The kit gives typical
timing views only, so timing through a macro takes a 10% derate and any figure
that rests on a macro's timing is an estimate. Each macro sits behind a
wrapper in the RTL. The kit's simulation models OR a write into the old word
and start unknown, so our simulations use models of our own with plain writes
under the macros' names.


Data flow and rates
===================

Each lane delivers at most one 10-bit word per 20 cycles of ``clk``, so a
channel carries at most 55 Msample/s. Each output step of a beam advances the
read position by two input samples. We call the processing of one output index
``m`` a frame. A frame takes at least 40 cycles, and at the full input rate a
frame starts every 40 cycles. Each frame gives one output word of four beams.

In one frame a partition forms 64 interpolated samples (16 subapertures times
4 beams). Its two interpolators each serve eight subapertures, so each runs 32
read slots and leaves 8 cycles of every 40 for history writes.

.. list-table:: Slots of a frame, counted from ``frame_start``
   :header-rows: 1

   * - slot ``t``
     - work
   * - 0 to 31
     - beam ``t[4:3]``, subaperture ``8u + t[2:0]`` on interpolator ``u``
       (0 or 1)
   * - 32 to 39
     - no read, history banks free for writes

The slots run beam by beam, so each beam collects eight products from each
interpolator.


Lane words and sample positions
===============================

Samples are 14-bit two's complement, and each lane word carries at most one.

.. list-table:: Lane word codes
   :header-rows: 1

   * - bits 9 to 0
     - meaning
   * - ``0 d8..d0``
     - delta, sample = previous sample + signed ``d``, modulo 2^14 (wraps
       without error)
   * - ``1 0 h7..h0``
     - absolute high, holds ``h`` as bits 13:6 of the next absolute sample, no
       sample
   * - ``1 1 0 x l5..l0``
     - absolute low, sample = ``{h, l}``, valid only directly after an
       absolute high on the same lane
   * - ``1 1 1 0 xxxxxx``
     - line marker, no sample
   * - ``1 1 1 1 xxxxxx``
     - bad word

The previous sample of a lane is 0 after a marker. A bad word, or an absolute
low that does not directly follow an absolute high, counts as a sample equal to
the previous one, which keeps positions aligned, and pulses ``stat_error[0]``.
An absolute high followed by anything other than an absolute low is dropped,
``stat_error[0]`` pulses, and the following word is processed normally.

Each lane keeps a 16-bit running sample position. Line ``k`` starts at
position ``S_k = k * N`` (mod 2^16), where ``N`` is ``LINE_SAMPLES``. ``N`` is
a multiple of 4, so every line starts on a history word. Sample ``i`` of line
``k`` has running position ``S_k + i`` and history slot ``(S_k + i) mod 256``.
Lane skew therefore only delays the frame trigger.

A bad word or marker error is reported in the cycle of the word that shows
it, whatever its kind. For a missing marker that is the sample that would get
the expected line start. Several errors in one cycle of a partition give one
pulse.

Lane start
----------

After a core reset a lane keeps no sample and reports no error until it
starts. It decodes its words from the reset on all the same, and follows its
own line starts:

* every marker opens a line, with position 0 and a previous sample of 0
* while ``N`` is at least 64, a sample that would get position ``N`` with no
  marker before it opens a line as well, and takes position 0
* ``seen`` is set by the first marker
* ``since`` counts the words that would give a sample (delta, absolute low and
  bad words) after the word that opened the latest line, saturating at 32.
  Absolute highs and markers do not count.

A lane is settled when ``seen`` is set and ``since`` has reached 32. Each
partition reports ``stat_settled`` when its 16 lanes are settled. The top
raises ``frame_arm`` once all four partitions report it and ``N`` is not 0,
and holds it until the next core reset. When the arm reaches a lane, the lane
starts on its next line start:

* A settled lane waits. Its next marker starts it, at whatever position, and
  is not checked. When that marker is missing, the sample that would get
  position ``N`` starts the lane with position 0, and ``stat_error[1]`` pulses
  as for any missing marker.
* A lane that is no longer settled has opened a line after the top saw every
  lane settled. It starts on that line at once, with the position it has
  reached.

The start sets the lane's next expected line start ``X`` to ``N``. From the
start on, samples are written and errors reported.

The arm acts on an old view of the lanes. ``frame_arm`` rises at the edge
after the top sees every partition settled, that is 5 edges after the pins
sample the word that settles the last lane, or at the edge after a write that
makes ``N`` non-zero is performed, whichever is later. It reflects the lanes
as they stood after the words sampled at the pins up to 5 edges before it
rises, and the lanes act on it 4 edges after it rises. A lane takes at most
one word in the 8 edges between, so a lane that is no longer settled holds at
most the sample that opened its line, which it writes as a partial word.
Every lane therefore starts on the first of its line starts whose word the
pins sample no earlier than 4 edges before ``frame_arm`` rises. Inside the
partition the arm passes one register more than ``N``, so that a waiting
lane already compares its position with a new ``N`` when the arm arrives.

This puts every lane on the same line. Lane skew is at most 16 samples, so
when the slowest lane is 32 samples into a line, every lane is inside that
same line, and because ``N`` is at least 64, none is near the next line
start. A core reset that ends while the lanes straddle a marker therefore
cannot start them on different lines. The lanes that had passed the marker
before the reset ended see their first marker one line later, and the arm
waits for them. When ``N`` is written while every lane is settled, the arm
follows at once. The leading lane may then have taken the next marker just
before the arm arrives, and it starts on it like the lanes that wait for it.
A lane that misses that marker starts on the same line, at the sample that
would have followed the marker.

Line 0 after a core reset is the acquisition line that begins at the lanes'
start. ``N`` is written after a core reset and before the lanes start. A
later write takes effect at the next advance of each lane's ``X`` and for the
next line start at the top, and does not realign the lanes.

A few cases stay outside these rules:

* A lane that opens a line at a missing marker within the 8 edges between the
  top's view and the arm starts on that line, but the missing marker is not
  reported.
* A lane that lost a marker while ``N`` was 0 can be past ``N`` when ``N`` is
  written. It starts on its next marker, which is the start marker of the
  other lanes, and nothing is reported.
* A second write of ``N`` before every lane has started moves the expected
  start of the lanes that still wait.
* Lane skew above 16 samples or ``N`` below 64 can start lanes on different
  lines. While ``N`` is below 64 the lanes neither open a line at a missing
  marker nor check markers, so a low byte written first does not act alone.

Marker realignment
------------------

After the start every marker realigns its lane. ``P`` is the position that the
next sample would get, ``X`` the next expected line start, and ``D = X - P``
(mod 2^16). ``P <= X`` always holds, because a sample that would get ``X``
advances ``X`` first.

.. list-table:: What a marker does
   :header-rows: 1

   * - case
     - condition
     - action
   * - correct
     - ``D = 0``
     - ``X`` advances by ``N``
   * - early (words were lost)
     - ``0 < D <= N/2``
     - ``stat_error[1]`` pulses. If ``P[1:0]`` is not 0 the gathered word is
       completed with zeros and written like a complete word. Then ``P``
       becomes ``X`` and ``X`` advances by ``N``.
   * - late (extra words)
     - ``D > N/2``
     - ``stat_error[1]`` pulses, the gathered word is dropped and ``P`` moves
       back to ``X - N``, the line start that was already reported missing.
       ``X`` is unchanged, and the samples from ``X - N`` on are written
       again.
   * - missing
     - a sample would get position ``X`` with no marker first
     - ``stat_error[1]`` pulses, ``X`` advances by ``N`` and the sample gets
       position ``X``

After an early marker the positions from the next word up to ``X - 1`` are not
written, and they keep whatever the history held. The model treats them as
unknown, and an output that reads one of them is a don't-care word.

A lane's written count is still the position of its first sample not yet
written. After an early marker it passes the skipped positions with the write
of the zero-completed word, or with the lane's next write. After a late marker
it follows the new position at the lane's next write. Frames of the line that
a late marker moves back into cannot run on the overrun, as long as the
overrun is shorter than that line's first trigger sample ``2*m0 + L``.

Sample history
==============

Each partition holds four ``fakeram_256x64`` banks. ``E0`` and ``O0`` hold
subapertures 0 to 7, ``E1`` and ``O1`` hold 8 to 15. The 256 samples of each
subaperture form a ring indexed by history slot.

* Word index ``w = slot[7:2]``, 64 words per subaperture.
* Bank ``w[0]``, even words in ``E``, odd words in ``O``.
* Address ``{subaperture[2:0], w[5:1]}``.
* Data bits 13:0 hold sample ``4w``, 27:14 sample ``4w+1``, 41:28 sample
  ``4w+2`` and 55:42 sample ``4w+3``. Bits 63:56 are written as zero.

A window of up to five consecutive samples therefore lies in one even and one
odd word, read in the same cycle.

Reads have priority. A bank is free for writes in the eight cycles of each
frame that carry no read, and in every cycle with no frame running. Each bank
has a writer for the eight lanes of its half. A lane asks the bank of its
complete word when one waits. Otherwise it asks the bank of its partly
gathered word when that word has new samples since its last write, and the
word is written with its unfilled samples as zero and written again as it
fills. A lane with a complete word waiting asks for nothing else, so its
written count never passes an unwritten word.

In each free cycle the writer takes the first lane that asks from these
groups, in this order:

* lanes not written since the bank was last idle or read, whose complete word
  holds back newer samples for the other bank
* the other lanes not written since the bank was last idle or read
* lanes already written since then

One round-robin pointer serves the three groups, and each group is searched
from the lane after the last one written. The pointer moves only with a
write, so the lanes of a half keep their order from one window to the next.

A free window therefore writes every lane that waits for the bank when the
window opens before it writes any lane a second time. A lane whose complete
word holds back newer samples needs a write in each bank, the second at
least one cycle after the first, and such a word goes first for that reason.
When nearly every lane of a half needs two writes in the same window, the
other bank takes the newer words one cycle behind the first, and the last of
them can move to the next window (see Latency).

A lane completes a word at most once in 80 cycles, and an early marker's zero
completion waits until the lane's complete word is written. A complete word
is written at the latest in the first window that opens after it completes,
at most 47 cycles later, so no lane has two complete words waiting.

A lane's written count is the position of its first sample not yet written.
The partition reports the minimum over its 16 lanes as ``stat_ready_count``,
comparing counts by their signed 16-bit difference. The minimum takes four
compare stages and two registers on the way to the south pins, so the port
shows the counts as they stood 6 cycles earlier. A line's samples continue
the ring where the last line ended, so lines follow each other without a gap in
the history and the last frames of one line never meet the first writes of the
next on a slot.


Delay recursion
===============

Geometry
--------

For subaperture ``s`` and beam ``b`` the host computes
``a = d_b . X_s`` in samples, with ``d_b`` the unit beam direction and
``X_s`` the subaperture position relative to the block's aperture origin, and
``b2 = |X_s|^2``. It programs the integers ``A = round(32a)`` and
``B = round(1024 * b2)``. The programmed squared receive length in units of (1/32
sample)^2 is then ``S(m) = 1024 m^2 - 64 m A + B``, with the step
``D(m) = S(m+1) - S(m) = 1024(2m + 1) - 64A``, and ``D`` grows by 2048 each
frame. The receive length is ``R = sqrt(S)/32`` samples, and the read
position of frame ``m`` is ``n = m + R``.

State
-----

Each partition keeps 64 states (16 subapertures times 4 beams) in flops, each
behind its own clock gate. The 32 states of each update unit form a rotating
ring. While no frame runs, position ``i`` of unit ``u``'s ring holds the state
of slot ``i``, ``q = {i[4:3], u, i[2:0]}``, and a load writes that position
directly. A state is loaded for the line's first output ``m0`` and updated
once per frame. A core reset opens every state's clock gate and clears the
state. The host programs ``U``, ``K``, ``E`` and
``G``. The partition also stores ``Q`` and ``W``, which follow from ``U`` and
``K``.

.. list-table:: Recursion state, 96 bits
   :header-rows: 1

   * - field
     - width
     - value
   * - ``U``
     - 18, unsigned
     - ``round(sqrt(S(m)))``, about ``32R``
   * - ``K``
     - 7, signed
     - ``U(m) - U(m-1)``, the last step
   * - ``E``
     - 19, signed
     - ``U^2 - S(m)``
   * - ``G``
     - 21, signed
     - ``2KU - D(m)``
   * - ``Q``
     - 11, bits 12:2 of ``K^2``
     - ``K^2``, whose bit 1 is always 0 and bit 0 equals ``K[0]``
   * - ``W``
     - 20, signed
     - ``U + K``

The update must fit in one cycle, and it is the path that binds the
partition's timing. With ``Q`` and ``W`` stored, every threshold of the
correction is a short carry-save sum of stored fields and a constant, followed
by a sign, and no carry-propagate add or square lies in front of the
comparisons. ``W`` has 20 bits so that it equals ``U + K`` for any stored
``U`` and ``K``, which keeps the update bit-exact with the model outside the
stated range as well.

The host loads ``U(m0)``, ``K = U(m0) - U(m0 - 1)``, ``E`` and ``G`` for
``m0``. Within the stated range (``|X| <= 112`` samples, ``m <= 4095``) ``U``
stays below 134,700, ``|K|`` at most 33, ``|E|`` at most ``U`` and ``|G|``
below 2^19, which the widths above hold.

Read position
-------------

Frame ``m`` reads with ``U`` before its update. The integer part of ``n`` is
``m + U[17:5]`` and the filter phase is ``p = U[4:0]``. Tap ``j`` (0 to
``TAPS - 1``) reads history slot
``(frame_offset + U[12:5] + j + j0) mod 256`` with ``frame_offset = (S_k + m)
mod 256``, and ``j0`` is -1 for ``TAPS`` 3 and 4 and -2 for ``TAPS`` 5.

Update
------

In each of slots 0 to 31 the update reads the head of its unit's ring
(position 0), computes the next state and writes it into the tail (position
31) in one cycle (stage S0), while every other state moves one place toward
the head. The head therefore holds the state of slot ``t`` when slot ``t`` is
in S0, and after the 32 slots of a frame every state is back in its own
position. No select lies between the stored state and the update. With ``W = U + K`` and ``T = E + G + Q``, a correction
``c`` gives

* ``U' = W + c``
* ``K' = K + c``
* ``E' = T + 2cW + c^2``
* ``G' = G + 2cU + 2(K + c)^2 - 2048``
* ``Q' = Q + 2cK + c^2``
* ``W' = U' + K'``

These follow from expanding ``(U + K + c)^2 - S(m) - D(m)`` and
``2K'U' - D(m+1)``. Where ``K + c`` leaves the 7 bits of ``K``, ``K'`` wraps
and ``Q'`` is the square of the wrapped value, while ``G'`` takes the
unwrapped ``K + c``. The five candidate states are
formed in parallel with the comparisons, and the correction selects one.

``U'`` is the nearest integer to ``sqrt(S(m+1))`` exactly when
``(U' - 1/2)^2 <= S(m+1) < (U' + 1/2)^2``, which in integers is
``-U' <= E' <= U' - 1``. Both limits move with ``U'``, so the choice compares
``E'`` against plus and minus ``U'``. The sign of ``E'`` alone would only
choose between the root's floor and ceiling and leave an error of up to one
unit (1/32 sample).

We call ``c`` too big when ``E' >= U'``, that is when
``T + (2c - 1)W + c^2 - c >= 0``. Because ``W`` is large, a ``c`` above a too
big one is too big as well. The correction ``c*`` is the largest ``c`` in -2
to +2 that is not too big, and -2 if even -2 is too big. The largest ``c``
that is not too big meets the lower limit, because ``c + 1`` is too big.

The choice needs the signs of ``T - 3W + 2``, ``T - W``, ``T + W`` and
``T + 3W + 2`` (``c`` from -1 to 2). The range check needs two more,
``T - 5W + 6`` (-2 too big) and ``T + 5W + 6`` (3 not too big). Within the
stated range every one of these sums fits in 22 bits signed. The partition
forms them modulo 2^23, which holds them exactly for any stored fields.

Bound and range
---------------

The correction is the second difference of ``U``. The second difference of
``32R`` is below ``32h^2/R^3 <= 32/R``, with ``h`` the subaperture's distance
from the beam axis, so it is below 1 wherever ``R >= 33`` samples. Rounding
each of the three terms adds at most 2, and the correction is an integer, so
it stays within -2 to +2. Within that range the update is exact nearest
rounding and ``|U - 32R| <= 1/2``, that is 1/64 sample against the programmed
geometry. The host's rounding of ``a`` to 1/32 sample adds up to
``m / (64R)`` samples against the true geometry, which is 1/64 sample where
``R`` is close to ``m``.

``R >= 33`` holds along the whole line when ``m0 >= |X| + 33``. The model's
recursion test runs 3,000 random geometries with ``|X| <= 112`` samples and
``m0 >= |X| + 33`` up to ``m = 4095``. It gives ``|U - sqrt(S)| <= 0.5`` unit
at every step, so the 1/64-sample bound holds against the programmed
(rounded) geometry. Against the unrounded geometry the error reaches 1.376
units (0.043 sample), within the half unit plus the share of the rounding of
``A`` given above.

Outside this range the needed correction can fall outside -2 to +2. A step
is out of range when ``T - 5W + 6 >= 0`` or ``T + 5W + 6 < 0``. The block
then still applies ``c*`` (-2 or +2) and pulses ``stat_error[2]``, which sets
the ``RANGE`` bit in ``STATUS`` and counts in ``ERR_RANGE``. The outputs of
that line no longer meet the bound.

Line table
----------

The line table (``fakeram7_2048x39``) holds two line records of 1024 words,
record ``r`` at words ``1024r`` to ``1024r + 1023``, so the host fills one
record while the other runs. Within a record, word ``j = 4(64p + q) + w``
belongs to partition ``p``, state ``q = {beam[1:0], subaperture[3:0]}`` (the
partition's own subaperture, global subaperture ``16p + subaperture``) and
word ``w``.

.. list-table:: Line table words of one state
   :header-rows: 1

   * - ``w``
     - contents
   * - 0
     - bits 17:0 ``U``, bits 24:18 ``K``
   * - 1
     - bits 18:0 ``E``
   * - 2
     - bits 20:0 ``G``
   * - 3
     - not used, loaded and ignored

Bits above a word's fields are ignored.

The loader sends word ``j`` to partition ``j[9:8]`` with ``prm_addr = j[7:0]``,
one word a cycle, with ``prm_valid`` high only at that partition. The four
words of a state therefore arrive on consecutive cycles in order, and the
partition relies on this. It gathers words 0 to 2, computes ``Q`` and ``W``
from word 0, and writes the whole state when word 3 arrives. The start depth,
output count and lag are registers, given in the interface specification.


Interpolation and accumulation
==============================

Two ``fakeram_32x46`` macros per partition, one for each interpolator, hold
identical coefficients. Word ``p`` holds the signed taps of phase ``p``.

.. list-table:: Coefficient word formats
   :header-rows: 1

   * - ``TAPS``
     - fields
     - fraction bits
     - interpolated sample ``y``
   * - 3
     - ``c0`` [14:0], ``c1`` [30:15], ``c2`` [45:31]
     - 14
     - ``sat17((sum + 2^11) >>> 12)``
   * - 4
     - ``c0`` [10:0], ``c1`` [22:11], ``c2`` [34:23], ``c3`` [45:35]
     - 10
     - ``sat17((sum + 2^7) >>> 8)``
   * - 5
     - ``c_j`` [9j+8:9j], bit 45 unused
     - 7
     - ``sat17((sum + 2^4) >>> 5)``

``sum`` is the sum of ``c_j x_j`` over the taps, with ``x_j`` the sample at
the tap's slot given under Read position. ``>>>`` is an arithmetic shift, so
rounding is half up. ``y`` is 17-bit signed with two fraction bits. The
crossbar orders the even and odd words and picks the ``TAPS`` samples at
offset ``n mod 4`` out of the eight.

The default coefficients are the Lagrange polynomial through the ``TAPS``
points at fraction ``p/32``, rounded to the format half away from zero. For
example ``TAPS`` 4 at phase 16 gives (-64, 576, 576, -64), with 1.0 as 1024.
The model's interpolation test gives the error of each ``TAPS`` value on a
sine of amplitude 8000 over all 32 phases (worst case, dBFS):

.. list-table:: Interpolation error
   :header-rows: 1

   * - ``TAPS``
     - 0.1 fs
     - 0.2 fs
     - 0.3 fs
   * - 3
     - -36.5
     - -18.9
     - -9.6
   * - 4
     - -47.9
     - -26.0
     - -13.6
   * - 5
     - -42.4
     - -29.8
     - -15.2

With 9-bit coefficients, ``TAPS`` 5 is limited by coefficient rounding at
0.1 fs (-60.1 dBFS with exact weights).

Each interpolator has ``TAPS`` multipliers of 14 by up to 16 bits and an adder
tree. A full-scale alternating input overshoots. At phase 16 with four taps the
samples 8191, -8192, -8192 and 8191 give -10240, outside the 16-bit range of a
sample with two fraction bits, so ``y`` has 17 bits and saturates. A beam's
partial sum over the 16 subapertures needs 21 bits and does not saturate. The
top's sum over four partitions needs 23 bits.


Line sequencing
===============

Writing ``LINE_GO`` queues one line for a record. Lines bind to consecutive
acquisition lines, so the ``k``-th line accepted since reset runs line ``k``
with start ``S_k``. A line with an output count of 0 is loaded like any
other, issues no frames and keeps its place in the sequence, which lets the
host skip an acquisition line.

A queued line starts its load when no line is running, or when the running
line's last frame was issued 40 cycles ago, so that the last frame has updated
every state. It also waits while its start lies more than 65,536 samples
ahead of any partition's count (see Line start distance). The load sends the
record's 1024 words over ``prm_``, and no frame runs during it. Frames
``m = m0`` to ``m0 + M - 1`` follow. The frame condition of frame ``m``
holds when, for every partition, the count as a running position exceeds
``S_k + 2m + L``, that is when sample ``2m + L`` is written in every lane.
``L`` is the line's lag in samples, the programmed focusing delay.

* A line's first frame is issued 56 cycles after its condition first holds.
  The count starts in the first cycle in which the frame could be issued,
  with its samples written and the load ended.
* Every later frame is issued when its condition holds and 40 cycles have
  passed since the previous ``frame_start``.

``frame_start`` reaches the four partitions in the same cycle.

Each record has its own depth gain curve. When a load ends the top notes the
record of the line just loaded, and the depth gain uses that record's segments
from then on. A line's outputs therefore use its own record's curve, because
the previous line's last output leaves the gain stage about 50 cycles after
its ``frame_start``, while the next load ends at least 1,064 cycles after it.

The first frame waits because history writes happen only in the free cycles
of running frames. Once frames run, a sample waits up to 52 cycles for its
write (see Latency), against as little as none before the first frame.
Without the wait the later frames of a line would fall behind their first by
that much, one frame at a time, and the output interval over a line would
exceed 40 cycles. With it, frames at the full rate follow each other at
exactly 40 cycles, with 4 cycles to spare.

Line start distance
-------------------

The top compares counts and line starts as 24-bit running positions, which
are all 0 after a core reset. It keeps each line start as a 24-bit position
and extends each partition's 16-bit ``stat_ready_count`` by counting its
wraps. The sign of a count's 16-bit step between two cycles tells a wrap from
a step back, so a count must move by less than 32,768 in a cycle. Only a
marker moves a count that far, by at most ``N/2`` and the few samples still
unwritten in its lane. The minimum tree of a partition relies on the same
limit between its lanes. Both hold except for an early marker that skips
almost half of a line with ``N`` near 65,532.

The difference of two positions is exact while it lies within 2^23 samples
either way.

* A line's load is held until its start lies at most 65,536 samples ahead of
  every count. After that a late marker can move a count back by less than
  32,768 samples, and ``2m + L`` is below 2^14, so a trigger always lies less
  than 114,688 samples ahead of a count, however many lines are skipped.
* In normal running each line is queued behind one whose start the lanes
  have reached, and since ``N`` is at most 65,532 the hold does not act. It
  delays no frame in any case. When it ends, the line's first trigger is
  more than 65,536 samples (1.3 million cycles at the full rate) away, and
  the load ends 1,028 cycles after it starts. Only ``STATE`` and
  ``LINE_COUNT`` show the later load.
* On the lane side the difference leaves the range only for a line queued
  after the lanes have passed its start by 2^23 samples, about 0.15 s at the
  full rate. That line is taken for one not yet reached, and its frames wait
  up to 2^23 samples more in place of running late.

Minimum start
-------------

The new line's first frame condition must not hold before its load has
ended. We count from the cycle in which the old line's last trigger sample is
on the lane pins.

.. list-table:: From the old line's last trigger sample to the new line's
   :header-rows: 1

   * - step
     - cycles
   * - old line's last ``frame_start``, at most (see Latency)
     - 76
   * - last frame updates every state, then the load starts
     - 40
   * - loader, one word a cycle
     - 1,024
   * - table read and end of load
     - 4
   * - less the new trigger sample's fastest path to the frame condition
     - -12
   * - total
     - 1,132

The new line's first trigger sample comes at least ``2*m0 + L + 1`` samples
after the old line's last, and at the full rate a lane delivers a sample every
20 cycles. 1,132 cycles are 56.6 sample times, so with lines back to back at the
full rate we require ``2*m0 + L >= 56`` (1,140 cycles, 8 cycles of margin), or
an idle gap in the lanes that makes up the difference. A second copy of the
6,144 state flops would remove the limit and is not used.

A load that waits for its start to come within 65,536 samples of the counts
begins more than 65,536 samples ahead of the line's first trigger, so this
budget does not bind it.

When the load ends and the first frame's condition already holds, the line is
late. ``STATUS`` bit 3 is set and ``ERR_LINE_LATE`` counts, and the frames
still run. A late line can read history that has already been overwritten.

Host rules
----------

.. list-table:: Rules the host keeps
   :header-rows: 1

   * - rule
     - reason
   * - ``N`` a multiple of 4 (bits 1:0 of ``LINE_SAMPLES`` read 0 and ignore
       writes)
     - line starts on a history word, zero completion of early markers
   * - ``N >= 64``
     - every lane starts on the same marker
   * - ``N`` written after a core reset, before the lanes start
     - no lane starts while ``N`` is 0, and realignment uses ``N``
   * - an ``N`` of 256 or more written, both bytes, within 1,280 ``clk``
       cycles after ``rst_n`` rises
     - the lanes take ``N`` as it stands at their start marker, which can
       follow the first byte that makes ``N`` non-zero and comes at least
       one line of 64 sample words after their first marker
   * - a record's gain segments written only while no line of that record is
       queued or running
     - otherwise the line's outputs depend on when the write lands
   * - ``2(m0 + M - 1) + L <= N - 1``
     - the last frame's trigger lies in the line
   * - every tap of frame ``m`` lies in ``[2m + L - 228, 2m + L]``
     - history depth
   * - ``2*m0 + L >= 56``, or an equal idle gap
     - state load between lines
   * - ``m0 + M - 1 <= 4095``
     - state widths
   * - ``m0 >= |X| + 33``, ``|X| <= 112`` samples
     - recursion bound
   * - lane skew at most 16 samples
     - history depth


History depth
=============

A frame reads from the lowest tap of its earliest subaperture up to sample
``2m + L``. Meanwhile the fastest lane may already write ahead. The oldest tap
of frame ``m`` is safe until a lane writes position ``2m + L + 28``.

.. list-table:: History depth budget
   :header-rows: 1

   * - item
     - samples
   * - delay spread of the read positions (224) and the tap span of five taps
     - 229
   * - lane skew tolerance
     - 16
   * - frame in flight, up to 111 cycles from the trigger sample to the
       frame's last read
     - 5
   * - rest of the fastest lane's gathered word, written as zero
     - 3
   * - total
     - 253 of 256

A frame at the full rate can start up to 76 cycles after its trigger sample
is on the lane pins, the first frame's figure under Latency, because the
first frame's 56-cycle wait carries along the line. Its last read follows 35
cycles after ``frame_start``. In those 111 cycles a lane at the full rate
delivers at most 5 samples after the trigger. A late line (``LINE_LATE``) is
outside this budget.


Top datapath
============

The beam summer adds the four partial sums of each beam in two pipeline stages.
The depth gain is an unsigned Q4.12 factor ``g`` (4096 is 1.0), linear in depth
in up to eight programmed segments held in flops. Each record has its own eight
segments, and the gain uses those of the record whose load ended last (see Line
sequencing). For output ``m`` the active segment ``k`` is the highest with
``START_k <= m``, and with no active segment ``g`` is 0. Then

* ``g(m) = clamp(GAIN_k + ((SLOPE_k * (m - START_k)) >>> 8), 0, 65535)``
* ``out_b = sat24((sum_b * g + 2^11) >>> 12)``

Four 23 by 16 bit multipliers apply the gain in three pipeline stages. One output word of
the four ``out_b`` leaves per frame, in frame order, laid out as given in
the interface specification.

The output buffer is one ``fakeram_256x128`` used as a FIFO with a small flop
prefetch buffer, so ``out_valid`` and ``out_ready`` run at one word a cycle.
It holds 256 words in all.

When the receiver holds ``out_ready`` low too long the buffer drops words but
keeps the count of each line. It keeps ``owed``, a 16-bit count of dropped
words that saturates at 65535.

* A word that arrives while 256 words are held, or while ``owed`` is not 0, is
  dropped. ``STATUS`` bit 4 is set, ``ERR_OVERFLOW`` counts and ``owed`` grows
  by one.
* While ``owed`` is not 0 and the buffer has room, a zero word (all 96 bits 0)
  is written in place of the oldest dropped word and ``owed`` falls by one, at
  most one a cycle and ahead of any newer word. A word that arrives in a cycle
  that writes a zero word is dropped and owed, so ``owed`` stays.

The receiver therefore gets exactly one word per frame, with a zero word in
place of each dropped one. A core reset clears ``owed``.


Latency
=======

The block must offer output ``m`` on ``out_valid`` within 192 cycles of the
cycle in which the last lane delivers sample ``2m + L``, with ``out_ready``
high since the output buffer was last empty, at every lane rate up to the
maximum and at the end of a line followed by a pause.

.. list-table:: Latency budget
   :header-rows: 1

   * - step
     - first frame of a line
     - later frame
   * - lane pin register and decode
     - 3
     - 3
   * - wait for a write cycle of the bank
     - 7
     - 52
   * - written count to ``stat_ready_count`` (minimum tree and port
       register)
     - 6
     - 6
   * - ``stat_ready_count`` to ``frame_start`` at the partition pins
     - 60
     - 4
   * - ``frame_start`` to ``psum_valid`` at the partition pins
     - 41
     - 41
   * - ``psum_valid`` to ``out_valid`` (strip register, beam summer, depth
       gain, output buffer empty)
     - 7
     - 7
   * - total
     - 124
     - 113

The wait runs from the first cycle in which a decoded sample could be written
to the cycle of its write. Eight lanes share a bank. Before a line's first
frame no frame runs, so every cycle is free for writes, and a lane waits at
most 7 cycles, behind the other seven lanes of its half. Once frames run, a
bank has eight free cycles in each frame. A sample decoded after its lane's
write in one window is written in the next window, which writes every lane
that waits when it opens (see Sample history), so it waits at most 46
cycles.

The longest wait comes from the exception named under Sample history. All
eight lanes of a half complete a word in one window, each in a cycle at or
after its own write there, and each decodes its next sample 20 cycles later,
at most 13 cycles before the next window. That window writes the eight
complete words in the order of the previous one, and the other bank takes
the next samples one cycle behind, so the last lane's sample moves to the
window after. It is written in that window's first cycle, because the other
bank's pointer stands at that lane, 53 cycles after its decode, a wait of 52
cycles. Because partly gathered words are written, the wait does not depend
on the lane rate, and a line that ends part way through a word completes its
frames.

The top registers the four ready counts, extends each to a position while it
compares the low half with the trigger position, finishes the compare with
the high half and registers ``frame_start``, which reaches the partition pins
4 cycles after the count. The first frame of a line adds its 56-cycle wait, so
it is issued 60 cycles after the count shows its condition.

A later frame is issued either on its own condition, which the second column
bounds, or 40 cycles after the previous frame. A lane delivers the trigger
samples of consecutive frames at least 40 cycles apart, so in the second case
the frame is no further behind its trigger sample than the frame before it.
No frame of a line is therefore later than the first, and the first frame's
column bounds the latency, with 68 cycles of margin. At a line change the
minimum start keeps the state load out of this budget.

In the sign-off run of ``kahayan_rbf`` the bench measures a largest latency
of 123 cycles (``bench_latency_cycles``), one under the budget, and a mean output interval of 40
cycles (``bench_output_interval_cycles``, limit 40). ``skew_interval``
measures the interval with skewed lanes and finds every interval between
frames of a line at the full rate to be exactly 40 cycles.


Partition pipeline
==================

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - S0
     - delay update from the head of each ring into its tail, one cycle
   * - S1
     - history and coefficient addresses to the SRAMs
   * - S2
     - SRAM access (218 ps), wire and bank swap into the window register
   * - S3
     - crossbar rotation into the tap register
   * - S4, S5
     - multiply
   * - S6
     - adder tree and rounding
   * - S7
     - beam accumulate

Slot 0 enters S0 two cycles after ``frame_start`` is high at the pin (pin
register and slot register), so the rings rotate from the second to the 33rd
cycle after ``frame_start``. The last slot leaves S7 31 slots and seven stages
later, and the port register raises ``psum_valid`` 41 cycles after
``frame_start``. A state load writes its state in the cycle after word 3
stands in the ``prm_`` pin registers, so the first word of a load may come 30
cycles after ``frame_start`` at the earliest, and word 3 of its last state in
the cycle of the next ``frame_start`` at the latest. The top keeps both with
room to spare, because it starts a load 40 cycles after the last frame and a
line's first frame 56 cycles after the load. A core reset in mid-frame can
leave the rings part-rotated, but it clears every state, and every line loads
all 64 states into their own positions before its first frame. A coefficient write is held until a cycle with no coefficient read (slots 32 to
39, or no frame), so a frame running during the write uses the old or the new
word of that phase.


Clocks, resets and modes
========================

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - frequency
     - drives
   * - ``clk``
     - 1.1 GHz (period 0.909 ns)
     - partitions and every top unit except the ring interface
   * - ``ring_clk``
     - 100 MHz at most, asynchronous to ``clk``
     - ring interface

``clk`` enters on the south edge under the partition row. The top's tree
drives the four partitions' ``clk`` pins and its own flops, and is balanced
against each partition's insertion delay from its abstract. ``ring_clk``
enters on the south edge under the east strip and drives only the ring
interface. Clock gates are the kit's ICG behind the ``rbf_clock_gate``
wrapper, and each recursion state has its own.

The ring crosses to the core by a toggle handshake with held address and data,
and read data come back the same way. Each toggle passes a two-flop
synchronizer. The held data carry a bounded delay of one core period, never a
false path.

Resets are active low. Each reset synchronizer has a catch flop, which the raw
reset clears asynchronously, followed by two plain flops on the synchronizer's
clock. The catch flop sees even a pulse shorter than a clock period, and the
plain flops give it a cycle to settle when it changes close to an edge. The
synchronized reset therefore asserts and releases only at rising edges of its
clock, and every register behind it takes both at the same edge, however long
its reset tree. ``scan_mode`` bypasses every synchronizer.

``rst_n`` passes one synchronizer on ``clk``. The partitions take the
synchronized reset and register it once at the pin, so each edge of a core
reset reaches them one cycle after the top's registers.

.. list-table:: Core reset from the pin
   :header-rows: 1

   * - registers
     - cleared at
     - running again from
   * - top
     - the third rising ``clk`` edge at which ``rst_n`` is low
     - the fourth rising ``clk`` edge at which ``rst_n`` is high
   * - partitions
     - the fourth rising ``clk`` edge at which ``rst_n`` is low
     - the fifth rising ``clk`` edge at which ``rst_n`` is high

The synchronized reset reaches some 3,000 top registers through a buffer tree
of about 700 ps at SS. It is timed as an ordinary ``clk`` path from the last
synchronizer flop, and the synchronizer's flops are clocked from a branch of
the register tree about 50 ps ahead of the leaves (the top's timing ECO, run
record "Top timing ECO on the signed-off partition"). ``ring_rst_n`` passes its
own synchronizer on ``ring_clk``. ``ring_out`` is 0x00 from the second rising
``ring_clk`` edge at which ``ring_rst_n`` is low, and the ring interface's
registers are cleared at the third.

Each side of the ring crossing holds its handshake state in reset while either
domain is in reset.

* The ring side holds it while ``ring_rst_n`` or ``rst_n`` is seen on
  ``ring_clk``. Both pins reach one synchronizer through an AND, and its catch
  flop still sees a core reset of a few ``clk`` cycles between two
  ``ring_clk`` edges.
* The core side holds it while the core or the ring is in reset, and then
  until it has seen, through a two-flop synchronizer on ``clk``, the ring
  side's handshake reset assert and release. The ring side asserts that reset
  at the second rising ``ring_clk`` edge after a reset begins, when a short
  core reset may already have ended, and the core would otherwise take the old
  request toggle for a new request. By the time the ring side leaves that
  reset, its request toggle is cleared.
* No register access starts at the ``clk`` edge at which the core side's
  handshake reset asserts.

The kit's scan flops have no asynchronous reset, so every flop except the
synchronizers' catch flops has a synchronous reset. What each reset clears is
given in the interface specification.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``
     - ``scan_mode``
   * - ``func``
     - 1.1 GHz
     - 100 MHz
     - 0
     - 0
   * - ``shift``
     - 100 MHz
     - 100 MHz
     - 1
     - 1

Timing is signed off at SS, 0.63 V and 100 C with 5% OCV, and hold also at
FF. Setup uncertainty is 27 ps and hold uncertainty 8 ps in both modes. We
expect these paths to bind:

* the delay update (carry-save threshold sums, six signs and a five-way select
  from the head of a ring to its tail in one cycle). The layout clocks each
  tail's clock gate at least 35 ps late, which the tail's one-place shift
  into position 30 can spare.
* the history read (218 ps plus the 10% derate, the wire to the window
  register and the bank swap)
* the crossbar rotation, the multipliers and adder trees
* the four partial-sum buses
* ``out_ready``, which drives only the prefetch buffer's pop

Flops and clock buffers are LVT. Other cells may be RVT or SLVT, and SLVT
stays at most 25% of the cells.


Partition port budgets
======================

Every partition port is registered next to its pin. An input has 300 ps inside
the partition, from the pin to the first flop, and an output has 200 ps, from
the last flop to the pin. The rest of the period, less the uncertainty,
belongs to the top's wire. The partition constraints therefore put 609 ps of
external delay on every input and 709 ps on every output. No path runs from
one partition straight to another.

The first routed partition had 200 ps on its inputs as well and no credited
minimum delay. Its port registers then had a window of about 130 ps for setup
against about 45 ps asked for hold, and the hold buffers that the repairs put
in front of them cost 73 ps of setup (run record "Partition routed on the
frozen outline"). The inputs that the top drives from its own registers (``frame_``, ``prm_``,
``coef_`` and ``rst_n``) now credit 50 ps of minimum delay for the top
register's clock-to-output and wire, so their hold is closed at the top, where
the wire is long. The lanes come from the top's port buffers a few microns away
and get no credit.

At the top this leaves about 580 ps for a single wire with repeaters from a top
register to a partition input, and about 680 ps from a partition output to the
capturing flop. The longest such wire runs from the east strip to ``u_part0``
along the south strip, about 300 um (estimate). The lanes have 320 ps of input
delay at the block edge, which leaves about 260 ps for the top's port buffer
and the few microns to the partition pin.


Partition timing views
======================

The top times each placement of ``rbf_part`` by a Liberty view per corner,
written from the routed partition in a session of its own. The stock writer
gives each output one clock-to-output table over load and each input scalar
setup and hold arcs. Against flat timing (both netlists with their extracted
parasitics) this made the top read the partitions too kindly in three ways
(run record "Partition views against flat timing"):

* A derate at the top scales delay arcs only. The inputs' setup and hold arcs
  left out the partition's own 5%, about 15 ps on a lane input at FF.
* The input arcs are read at sharp edges, while the top brought 140 to 960 ps
  of slew at SS to the coefficient and frame inputs, whose pins had no limit.
* Each output's arc is the late arrival. At FF the early arrival at
  ``psum_data[27]`` comes 11 ps sooner, because the kit gives pin
  capacitance as a range.

The view session therefore computes the inputs' arcs again from the
partition's own timing with the 5% derate. Hold is read with sharp edges, which
is the safe side, and setup at a slew budget of 40 ps on the lanes and 100 ps
on every other input. The budget goes into the view as each input's
``max_transition``, so that the top's repair holds its wires to it. The fast
view's outputs take their early arrivals, and every arc is read at the slew
that the top's tree brings to the clock pins (25 ps at FF, 32 ps at SS). The
slow view keeps the late outputs for setup, so that hold at SS reads up to
31 ps too well at the partitions' outputs at the top. Flat timing judges hold
at SS as well, and found its worst SS hold inside a partition (+3.1 ps, run
top-21).

What remains is sized into the top's timing ECO. Flat timing takes the port
budgets from the mean clock arrival of every register in the block, and the
top from its own registers only, which at FF puts the flat reference 8.7 ps
(``func``) and 10.7 ps (``shift``) earlier. The worst residual, the top's slack
less the flat one, with the new views on the routed top of run top-21 is:

.. list-table:: Hold at FF, view against flat timing
   :header-rows: 1

   * - ports
     - residual
     - top ECO
   * - lanes
     - 7.5 ps (``shift``)
     - 8 ps hold margin
   * - partition scan inputs
     - 5.7 ps (``shift``)
     - 6 ps hold margin
   * - ``psum_`` and ``stat_`` outputs
     - 5.4 ps
     - early derate 0.925 on the partitions' arcs (0.95 less 5.4 ps over 240 ps)
   * - frame, state-load and coefficient inputs
     - none (the view reads 0.1 ps or more worse)
     - none

After every wire has been routed again, the slew patch repairs hold once more
on the extracted routes, with 10 ps on the lanes, because flat timing still
read two lanes 0.4 ps short on the top of run clean-6. The same top read the
path from ``out_ready`` to ``prefetch_read[1]`` 19.9 ps worse in flat timing
than at the top, so the patch gives each D pin that ``out_ready`` reaches
buffers of its own until it has 3 ps over an 18 ps margin (run top-27).

The patch gives the partitions' scan inputs 12 ps in place of the ECO's 6 ps.
On the top of run top-28, whose tree and hold buffers differ from top-21's,
flat timing read ``scan_in[2]`` and ``scan_in[0]`` of ``u_part0`` at -0.6
and -0.2 ps at FF in ``shift``, where the top read +4.3 and +4.8 ps with
6 ps of margin: a residual of 10.9 and 11.0 ps. The 12 ps and the repair's
3 ps target were sized to leave flat timing about 4 ps there. On the top of
run clean-8, which repeated clean-7, no scan input is among the worst flat
hold paths at FF in ``shift``: the worst is +1.1 ps at ``lane_data[601]``
into ``u_part3``, under the lanes' 10 ps margin. Under the kit release the
same lanes keep +0.3 to +0.4 ps (``lane_data[29]`` and ``lane_valid[12]`` of
``u_part0``, ``lane_data[601]``), the thinnest flat figure of release 1.0.


Floorplan
=========

Block
-----

The lanes come in on the north edge in lane order, so the partitions stand in
one row along it, ``u_part0`` at the west, all in R0, each under its own 176
lane pins. The link PLL keep-out takes the north-east corner, a square one
fifth of the block width, with no cells and no metal on any layer. The row
fills the western four fifths of the width.

* A strip about 5 um high along the north edge holds the top's lane port
  buffers.
* Channels between partitions are 5 um wide, with no rows, and carry only the
  power grid.
* The east strip lies under the keep-out. The line table, 166.6 um high and
  not turnable because its pins are on M4, stands on the east edge in R0 with
  its pins facing west. The output buffer stands in MY on the strip's west
  side with its pins facing east. The logic between them holds the beam
  summer, the depth gain, the output control, the line and frame control, the
  register file and the ring interface.
* A south strip 30 um high under the partitions carries the four partial-sum
  buses and the ready counts eastward, with one register stage on each
  partial-sum bus, and the ``prm_``, ``coef_`` and ``frame_`` buses westward.
* The output stream, the ring, ``ring_clk`` and ``ring_rst_n`` leave on the
  south edge under the east strip. ``clk``, ``rst_n`` and the scan pins lie on
  the south edge under the partition row.

.. list-table:: Block floorplan, frozen with the RTL
   :header-rows: 1

   * - object
     - lower left (um)
     - size (um)
     - orientation
   * - block
     - 0, 0
     - 457.056 x 336.96
     -
   * - ``u_part0`` to ``u_part3``
     - 0.864, 93.312, 185.76, 278.208 at y 30.24
     - 87.264 x 300.24 each
     - R0
   * - keep-out
     - 365.644, 245.548
     - 91.412 x 91.412
     -
   * - east strip
     - 365.472, 0
     - 91.584 x 245.548
     -
   * - line table
     - on the east edge
     - 20.33 x 166.6
     - R0
   * - output buffer
     - on the east strip's west side
     - 16.72 x 84.0
     - MY
   * - south strip
     - 0, 0
     - 365.472 x 30.24
     -

The south strip carries about 540 east-west nets at its east end (four
partitions of 104 eastward plus 125 westward). Its 30 um give about 1,090 M4
and M6 tracks, of which we count about 760 as usable with the grid and the
register stage in place (estimate). The top's own cells, about 2,300 um2 by
estimate, have about 18,800 um2 of rows in the east, south and north strips.

Partition
---------

The inner floorplan follows the data flow from the north pins to the south
pins.

* The lane front ends fill a north band under their pins, with the gathering
  registers and the write arbiter.
* The four history banks stand in two facing columns in the middle, ``E0``
  above ``O0`` on the west edge in MY and ``E1`` above ``O1`` on the east edge
  in R0, with their pins toward the centre.
* The spine between the columns (about 31.6 um) holds the bank swap and the
  crossbars. The two coefficient memories stand back to back at the middle of
  its south end, the west one in R0 and the east one in MY, so that the pins
  of each face its own interpolator.
* The recursion states, the update units, the interpolators and the
  accumulators fill the south band, and the partial-sum registers sit at the
  south pins.

Outline
-------

The outline is frozen with the RTL. It is sized at 52% partition utilization
from the cell area of the placed partition with its scan flops, not from the
synthesized netlist: the scan swap after the floorplan adds about 30% to
every flop, and global placement removes about 6,000 buffers that synthesis
puts in front of the state flops. Utilization counts the standard cells, taps
included, and the SRAMs against the core. The partition's height is chosen
at 300 um, which keeps the block's aspect under 1.4 and leaves a 40 um band
above the history banks for the lane front ends. Every edge is a multiple of
0.432 um in x and 2.16 um in y, so tracks and rows of the partition line up
with the top's.

.. list-table:: Frozen outline
   :header-rows: 1

   * - item
     - figure
   * - cell area of the placed partition with scan flops (run part-9)
     - 10,285 um2
   * - SRAM area (four 256x64, two 32x46)
     - 2,945 um2
   * - core at 52%
     - 25,442 um2
   * - core height, 1.08 um margins
     - 298.08 um
   * - core width, rounded up to 0.432 um
     - 85.536 um (51.9% full)
   * - partition, 0.864 um margins
     - 87.264 x 300.24 um, 26,200 um2
   * - partition row, three 5.184 um channels
     - 364.608 um
   * - block width, the row and its margin as four fifths
     - 457.056 um
   * - block height, south strip 30.24 um, lane strip 4.0 um, margin 1.08 um
     - 336.96 um
   * - block
     - 457.056 x 336.96 um, 154,010 um2, aspect 1.36
   * - keep-out
     - 91.412 x 91.412 um

From the freeze on, the die area of each level is a goal of the
specification's limits: 26,200 um2 for ``rbf_part`` and 154,010 um2 for
``kahayan_rbf``.
The first estimate of the plan (about 9,000 flops at 0.365 um2 and 19,000
other cells at 0.1 um2, a 65 x 240 um partition and a 345 x 275 um block)
proved low, because the rings of states give every state flop its own
select and the recursion synthesizes to about 77,000 cells a partition.

RTL freeze
----------

The RTL is frozen, together with the outline above, at the revision that
brought this section. We change it after the freeze only for a reason that
a report, a review or a failing test gives, and the design review table
records the change with that reason and the run that covers it.


Layers and power
================

Partitions route signals on M2 to M6 and the top on M2 to M7. Over a partition
the top routes only on M7. M8 and M9 carry power.

* Rails on M1 and M2.
* Straps on M5 and M6 inside partitions, with the partition's power pins on
  M6, and in the top's own area.
* Straps on M7 every 10.8 um over the whole block, which join the
  partitions' M6 pins to M8.
* Straps on M8 and M9 every 10.8 um over the whole block.
* Macro grids over the SRAMs' M4 power pins. Over a coefficient memory the M5
  straps stand every 1.08 um, twice as dense as over the other SRAMs, because
  it draws 0.6 mW through a width of 6 um.

The static drop limit of 2% per rail is shared, 0.5% inside a partition and
1.5% at the top, because the drops add. The top is fed at points on its M9
straps at a pitch of about 50 um, as the chip's grid above will feed it. Each
feed is a bump pad that joins about 16 um of its strap. SRAM
power for the analysis is 1.5 mW per ``fakeram_256x64``, 0.6 mW per
``fakeram_32x46``, 2.5 mW for the line table and 2.0 mW for the output
buffer (estimates).


Scan
====

Scan uses the kit's scan flops. The flow swaps flops after the floorplan and
stitches chains by location after global placement.

.. list-table:: Scan chains
   :header-rows: 1

   * - level
     - clock
     - chains
     - top ``scan_in`` and ``scan_out`` bits
   * - each partition
     - ``clk``
     - 4
     - ``4p + c`` for partition ``p``, chain ``c``
   * - top
     - ``clk``
     - 2
     - 16, 17
   * - top
     - ``ring_clk``
     - 1
     - 18

The block brings out 19 chains in all. In shift mode ``scan_en`` is high by
case analysis and both clocks run at 100 MHz. Clock gates take their test
enable from ``scan_en``, and ``scan_mode`` bypasses the reset synchronizers.


Kit update
==========

After block sign-off the kit release withdraws every fractional-drive cell and
every SLVT sequential cell, and raises wire capacitance 10% on M1 to M3 and 6%
on M4 to M7. The ECO works on the frozen routed databases of both levels, one
partition master serving all four placements, and must change under 6% of each
level's instances. At the planned counts that is about 1,680 instances in the
partition and 960 at the top, and about 3,380 in a partition of the
synthesized size.

We design for it from the first synthesis.

* Flops and clock buffers are LVT, so no SLVT sequential cell is used.
* Fractional-drive cells (drive names with a fractional part, such as
  ``xp33``, ``xp67``, ``x1p5`` or ``x2p67``) are kept out of synthesis and
  every optimization step.
* The flow reports the count of cells that the update withdraws at every
  stage, which must stay at zero.
* Spare cells are placed after global placement.
* Timing closes with a setup margin that covers the higher capacitance. The
  margin is taken from an extraction of the routed partition with the raised
  capacitance (planned).


Verification
============

The bit-exact model comes first, and the bench checks every output word of
``kahayan_rbf`` against the model's expected words. A word that the model marks
as don't care, because one of its taps reads a lane position that was never
written, is skipped and counted. Every word that is offered into an empty
output buffer (``out_valid`` low in the cycle before) must come at least 40
cycles after the word of the frame before, when that word was offered the same
way, and is held to the latency bound in every run except ``realign``. In
every run except ``workload``, whose activity gives the power figure, a lane's
data are random in the cycles in which its ``lane_valid`` bit is low. The
bench has twelve runs.

.. list-table:: Bench runs
   :header-rows: 1

   * - run
     - covers
   * - ``workload``
     - sustained full rate with the lanes in step, output interval and latency
   * - ``minimum_gap``
     - four lines back to back at ``2*m0 + L = 56``, then a line at 43 that
       must set ``LINE_LATE`` once, a core reset in mid-frame that cuts a
       coefficient write still waiting for a free cycle, and core resets that
       cut ring writes, with the first lane word and ring requests after each
   * - ``slow_lanes``
     - one lane word per 100 cycles up to the last trigger sample of a line,
       which lies part way through a word, a pause, then one word per 40
       cycles, and after the pause a missing and a late marker on every lane,
       where two lanes of a partition report in one cycle (partitions 1 and
       3) or in consecutive cycles (partition 2)
   * - ``skew``
     - lane delays at the tolerance with lines back to back, and ring writes
       to the table and coefficients that meet the loader and running frames
   * - ``skew_interval``
     - the first two lines of ``skew`` at the full rate, with the lanes within
       two slots of each other and, after a core reset, at the tolerance.
       Every interval between frames of a line whose trigger samples come 40
       cycles apart must be exactly 40 cycles
   * - ``full_scale``
     - full-scale alternating samples, interpolator overshoot and saturation,
       gain clamping and output saturation, a lost marker on every lane, and
       on every lane an absolute high before a bad word, 21 cycles after the
       word before it
   * - ``wraps``
     - lines on records 0, 1, 0, 1 with their own lags and gain curves, a
       record's gain written while the other record's line runs, history,
       output buffer and line record wraps, output back-pressure to
       overflow with zero words in place of the dropped ones, and a gain
       segment whose start is never reached
   * - ``errors``
     - bad words, an early marker that skips part of a line and runs into the
       next, early markers right after the last sample a line reads (after an
       even and after an odd sample), a lone low word, a missing marker,
       states whose step is 2 units off on every update unit, recursion range
       errors, a line of one frame with a state whose G is far too large,
       don't-care words, and ring resets in mid-traffic
   * - ``realign``
     - lane streams that begin inside a marker's skew window, as a core reset
       leaves them, with lane skew at the tolerance, then a lost word and an
       extra word in one line, with the lines after it exact
   * - ``long_lines``
     - lines of 4,096 samples, a skipped line (COUNT 0) that streams while
       the table is written, every lane's marker early at the middle of the
       line, and on lane 12 a stray marker and a late marker that move the
       lane to position 4,096 and back there
   * - ``lane_start``
     - ``N`` written while the lanes are settled, as the leading lane's start
       marker arrives with the others up to 15 samples behind, then after a
       core reset a lane without its start marker
   * - ``ring_registers``
     - every register at 100 MHz ring rate, table and coefficient address
       increments and wraps, packets for other blocks while a read request
       waits, each reset alone, a core reset of a few cycles between two
       ``ring_clk`` edges, and a fetch after a read lost in a reset

The model's own tests cover the lane start and every marker case, the gain
per record and its write rule, the ready-count comparisons across the 16-bit
wrap (the bench cannot reach a wrap, which takes 65,536 samples a lane), and
don't-care words.

Some mutants of the sign-off draws survive the block bench, which cannot
reach them (run record "Mutant survivors"). The unit benches catch most of
them:

* With ``step_back`` stuck at 0 in ``wrap_up``, line control takes a count
  that steps back from 32,768 or above to below it for a wrap. Only a late
  marker steps a count back, and the counts pass 32,768 only after 655,000
  cycles at the full rate, more than a bench run can spend. The unit bench of
  the ready counts steps a count back 30,000 samples across 32,768.
* The unit bench of one lane front end grants the lane's writes at will. It
  checks that the lane settles at the 32nd sample word after a marker,
  however slowly the words come, and not at all before its first marker
  after a reset. It also checks that a partly gathered word asks for a write
  when, and only when, it holds samples not yet written, also in the 32
  samples after a marker, and that an early marker completes the gathered
  word with zeros while that word still waits for its write. In the block, a
  fault of the settling logic in one lane shows only when that lane settles
  last, and one of the zero completion only at some phases of the lane
  against the frames.

Two survivors of the top's draw change no output of the block. Neither has
a formal proof.

* With ``at_marker`` stuck at 0 in ``marker_move``, a correct marker also
  moves the lane to ``X`` and clears ``partial_dirty``. The lane is at ``X``
  already, and its gathered word is empty there. The mutant and the RTL
  differ only when a sample follows the marker in the next cycle, which the
  20-cycle word spacing rules out.
* With ``started`` stuck at 0 in the reset of the settling count, a missing
  marker after the start restarts the count. This changes only
  ``stat_settled`` once every lane has started, and the top reads it only to
  raise ``frame_arm``, which is high by then and stays high until the core
  reset that also stops the lanes.

.. list-table:: Results
   :header-rows: 1

   * - figure
     - result
     - run
   * - bench against the model
     - all twelve runs pass (16 of 16 items top, 15 of 15 partition)
     - sign-off run of ``kahayan_rbf``, bench check
   * - output interval
     - 40 cycles (limit 40)
     - same run, ``bench_output_interval_cycles``
   * - latency
     - 123 cycles (limit 192)
     - same run, ``bench_latency_cycles``
   * - coverage
     - lines 100%, branches 97.7%
     - sign-off run of ``kahayan_rbf``, coverage check
   * - mutants
     - 28 of 30, 17 of 20 in control logic (top draw); 29 of 30, 19 of 20
       (partition draw)
     - sign-off mutants checks of ``kahayan_rbf`` and ``rbf_part``
   * - ready count and frame condition across the 16-bit wrap, line starts
       up to 65,536 samples ahead and the load hold beyond
     - 181 checks pass
     - unit bench ``tb/run_ready_wrap.sh``
   * - synchronized resets change only at their own clock edges, and no
       request is replayed with a 700 ps reset tree spread, over 24 ring
       resets and 24 core resets at phases across the ``clk`` period
     - 1,039 checks pass
     - unit bench ``tb/run_reset_phase.sh``
   * - lane settling, partial writes after a marker and an early marker's
       zero completion, with words 20 to 23 cycles apart and random data
       between them
     - 247 checks pass
     - unit bench ``tb/run_lane_frontend.sh``
   * - model tests
     - 51 pass
     - ``python3 -m unittest discover -s model/tests -t .``
   * - recursion bound, programmed geometry
     - ``|U - sqrt(S)| <= 0.5`` unit
     - model recursion test, 3,000 geometries
   * - recursion error, unrounded geometry
     - up to 1.376 units
     - model recursion test, 3,000 geometries
   * - partition cells
     - 77,977 at ``TAPS`` 4 (plan 28,000)
     - synthesis of ``rbf_part`` in run part-9

.. list-table:: Planned
   :header-rows: 1

   * - figure
     - set by
   * - outline, partition and block size
     - RTL-freeze sizing from the placed partition with scan flops
   * - south strip use
     - global-route congestion report of the top
   * - capacitance margin
     - extraction of the routed partition with the raised capacitance
