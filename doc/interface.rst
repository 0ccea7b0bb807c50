=======================
Kahayan-RBF interface
=======================

``kahayan_rbf`` takes 64 lanes from the link PHY on its north edge and
delivers a valid/ready output stream and an 8-bit register ring on its south
edge. The lane word format, the line rules and the arithmetic are given in the
design plan. Everything else that the testbench needs at the
ports is given here.


Block ports
===========

All ports are synchronous to ``clk`` unless stated.

.. list-table:: ``kahayan_rbf`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - budget
     - use
   * - ``clk``
     - in
     - 1
     -
     - south
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - south
     -
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     -
     - ring clock, 100 MHz at most
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - south
     -
     - ring reset, active low
   * - ``lane_valid``
     - in
     - 64
     - ``clk``
     - north, lane order
     - input 320 ps
     - one-cycle strobe per lane word, lane ``i`` at bit ``i``
   * - ``lane_data``
     - in
     - 640
     - ``clk``
     - north, lane order
     - input 320 ps
     - lane ``i`` at ``[10i+9:10i]``
   * - ``out_data``
     - out
     - 96
     - ``clk``
     - south
     - output 500 ps
     - beam ``b`` at ``[24b+23:24b]``, 24-bit signed
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - south
     - output 500 ps
     - ``out_data`` holds a word
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - south
     - input 450 ps
     - the receiver takes the word
   * - ``ring_in``
     - in
     - 8
     - ``ring_clk``
     - south
     - input 4 ns
     - ring bytes from the previous block
   * - ``ring_out``
     - out
     - 8
     - ``ring_clk``
     - south
     - output 4 ns
     - ring bytes to the next block
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     -
     - scan shift, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     -
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 19
     - shift clocks
     - south
     - shift mode
     - chain ``4p + c`` is partition ``p`` chain ``c``, 16 and 17 the top's
       ``clk`` chains, 18 its ``ring_clk`` chain
   * - ``scan_out``
     - out
     - 19
     - shift clocks
     - south
     - shift mode
     - as ``scan_in``

In the RTL ``scan_out[15:0]`` come from the partitions and ``scan_out[18:16]``
are tied low. The flow stitches the chains.


Lanes
=====

Lane ``i`` feeds partition ``i / 16`` as its subaperture ``i mod 16``. A word
is taken in each cycle in which its ``lane_valid`` bit is high. The PHY keeps
these rules, and the block does not check them:

* at most one word per lane in any 20 cycles
* lane skew of at most 16 samples, counted as the difference of the lanes'
  sample positions at any time

After a core reset the lanes start together on the first line start that
follows a point at which every lane has seen a marker and 32 sample words
since its latest line start, and only once ``LINE_SAMPLES`` is not 0. A line
start is a marker, or, while ``LINE_SAMPLES`` is at least 64 and that marker
is missing, the sample ``N`` after the previous line start. Words before the
start are neither written nor reported. A lane that misses its start marker
starts at the sample that would have followed it, and the missing marker is
reported. How the lanes start and how markers realign them is given in the
design plan. Bad words and marker errors are reported in ``STATUS`` and the
error counters.


Output stream
=============

A word is transferred at each rising ``clk`` edge at which ``out_valid`` and
``out_ready`` are both high. While ``out_valid`` is high and ``out_ready`` is
low, ``out_data`` holds. With ``out_ready`` held high the buffer can deliver
one word per cycle. Words leave in frame order, one for each frame of each
line. A line with an output count of 0 gives none.

The buffer holds 256 words. When it overflows, each dropped word sets
``STATUS`` bit 4, counts in ``ERR_OVERFLOW`` and is owed. As soon as the buffer
has room, a zero word (all 96 bits 0) is queued for each owed word, oldest
first and ahead of any newer word, at most one a cycle. While words are owed,
the zero-word writes and the reads share the single port of the buffer memory,
and the buffer delivers about one word in two cycles until the owed count
is 0. Every line therefore delivers
exactly its output count, with a zero word in place of each dropped word, and
the number of zero words that replace dropped ones equals ``ERR_OVERFLOW``
while it has not saturated. Words already held are not disturbed. A core reset
clears the owed count.


Register ring
=============

The ring carries one byte per ``ring_clk`` cycle through every block of the
ASIC, and 0x00 is the idle byte. Exactly one register stage lies between
``ring_in`` and ``ring_out``. The byte sampled at a rising ``ring_clk`` edge
appears on ``ring_out`` after that edge, changed only as below, and stays for
one cycle. Blocks are addressed by hop count, so no address strap is needed.

A packet is four consecutive bytes. A byte with bit 7 set starts a packet when
the parser expects a header. The next three bytes belong to the packet
whatever their value.

.. list-table:: Packet
   :header-rows: 1

   * - byte
     - contents
   * - 0, header
     - bit 7 = 1, bits 6:5 operation, bits 4:0 hop
   * - 1
     - register address
   * - 2
     - write data, or read data on the way back
   * - 3
     - status, written by the addressed block

A header with a hop other than 0 is forwarded with the hop less one, and the
rest of its packet passes unchanged. A header with hop 0 is for this block. It
is forwarded with hop 31, byte 1 passes unchanged, and the block answers in
byte 2 and byte 3.

.. list-table:: Operations at hop 0
   :header-rows: 1

   * - op
     - name
     - byte 2 out
     - byte 3 out
   * - 0
     - write
     - unchanged
     - 0x01 accepted or 0x02 busy
   * - 1
     - read request
     - unchanged
     - 0x01 accepted or 0x02 busy
   * - 2
     - read fetch
     - read data, or 0x00
     - 0x01 with data, 0x03 not ready, or 0x02 busy
   * - 3
     - no operation
     - unchanged
     - unchanged

An accepted write or read request is carried to the core by a toggle
handshake with held address and data. The core performs it and toggles back,
with the read data held. A request gets busy while a previous request of this
block is still in its handshake, or while the ring side sees the core in
reset. An accepted read request clears the read data's ready flag, and the
returning answer sets it. A fetch returns the data with 0x01 while the flag is
set and does not clear it. It returns 0x00 and 0x03 while the flag is clear.
While the ring side sees the core in reset a fetch returns 0x00 and 0x02
(busy), whatever the flag. A fetch also returns 0x00 and 0x02 when no read
request has been accepted since the last reset of either domain, so a read
that was lost in a reset is answered busy and the host asks again. A write
leaves the read data and the flag alone. The data byte and the status byte of
a fetch both reflect the state at the ``ring_clk`` edge that samples its byte 2.

The block never sends a packet of its own. A write or read request is
answered in bytes 2 and 3 of the request's own packet as it passes, and read
data return in a fetch packet that the host sends. An answer therefore never
meets a forwarded packet, and any number of packets may be on the ring. A
packet for another block is forwarded with its hop less one, also while a
read request of this block waits for the core.

Ring requests are performed one at a time in the order accepted, so two ring
requests never meet. A request is performed within 8 ``clk`` cycles of the
``ring_clk`` edge that samples its status byte, except that a line table
access can wait for the loader, up to 1,024 ``clk`` cycles.


Register map
============

Addresses and data are 8 bits. Multi-byte fields are little endian, one
address per byte. Bits beyond a field's width read 0 and ignore writes.
Unmapped addresses read 0 and ignore writes. Every register resets to the
value shown on a core reset.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``ID``
     - R
     - 0x4B
     - constant
   * - 0x01
     - ``STATUS``
     - R/W1C
     - 0x00
     - sticky, [0] bad lane word, [1] marker error, [2] ``RANGE``,
       recursion out of range, [3] line late, [4] output overflow
   * - 0x02
     - ``STATE``
     - R
     - 0x00
     - [0] line running, [1] loading, [2] line queued, [3] record of the
       running line, or of the last line loaded while none runs, [4] output
       buffer not empty
   * - 0x03
     - ``LINE_COUNT``
     - R
     - 0x00
     - lines finished, mod 256
   * - 0x04
     - ``ERR_BAD_WORD``
     - R, write clears
     - 0x00
     - bad word events
   * - 0x05
     - ``ERR_MARKER``
     - R, write clears
     - 0x00
     - marker error events
   * - 0x06
     - ``ERR_RANGE``
     - R, write clears
     - 0x00
     - recursion range events
   * - 0x07
     - ``ERR_LINE_LATE``
     - R, write clears
     - 0x00
     - late lines
   * - 0x08
     - ``ERR_OVERFLOW``
     - R, write clears
     - 0x00
     - dropped output words
   * - 0x10, 0x11
     - ``LINE_SAMPLES``
     - R/W
     - 0
     - ``N``, line length in samples (16 bits, a multiple of 4 from 64).
       Bits 1:0 read 0 and ignore writes. While ``N`` is 0 the lanes do
       not start. The lanes take ``N`` as it stands at their start marker,
       which comes at least 1,280 ``clk`` cycles after ``rst_n`` rises. The
       host writes both bytes of a value of 256 or more within that time
   * - 0x12
     - ``LINE_GO``
     - W
     - reads 0x00
     - bit 0 record, queues a line. A queued line loads once no line runs
       and its start lies at most 65,536 samples ahead of every lane, so
       after many skipped lines it can stay queued for a while
   * - 0x14, 0x15
     - ``M0_0``
     - R/W
     - 0
     - record 0 start depth ``m0`` (12 bits)
   * - 0x16, 0x17
     - ``COUNT_0``
     - R/W
     - 0
     - record 0 output count ``M`` (12 bits)
   * - 0x18, 0x19
     - ``LAG_0``
     - R/W
     - 0
     - record 0 lag ``L`` in samples (9 bits)
   * - 0x1A to 0x1F
     - ``M0_1``, ``COUNT_1``, ``LAG_1``
     - R/W
     - 0
     - record 1, same layout
   * - 0x20, 0x21
     - ``TABLE_ADDR``
     - R/W
     - 0
     - line table address (11 bits)
   * - 0x22 to 0x26
     - ``TABLE_DATA0`` to ``TABLE_DATA4``
     - R/W
     - 0
     - 39-bit staging word, bits ``[8n+7:8n]`` in ``TABLE_DATAn``
   * - 0x28
     - ``COEF_ADDR``
     - R/W
     - 0x00
     - coefficient phase (5 bits)
   * - 0x29 to 0x2E
     - ``COEF_DATA0`` to ``COEF_DATA5``
     - R/W
     - 0
     - 46-bit staging word, bits ``[8n+7:8n]`` in ``COEF_DATAn``
   * - 0x40 + 6k, 0x41 + 6k
     - ``START_0_k``
     - R/W
     - 0
     - record 0 gain segment ``k`` (0 to 7) start depth (12 bits)
   * - 0x42 + 6k, 0x43 + 6k
     - ``GAIN_0_k``
     - R/W
     - 0
     - gain at the start, unsigned Q4.12
   * - 0x44 + 6k, 0x45 + 6k
     - ``SLOPE_0_k``
     - R/W
     - 0
     - gain slope, signed, 1/256 of a gain step per output
   * - 0x70 + 6k to 0x75 + 6k
     - ``START_1_k``, ``GAIN_1_k``, ``SLOPE_1_k``
     - R/W
     - 0
     - record 1 gain segment ``k``, same layout

``STATUS`` bits are set by events and cleared by writing 1. The error
counters are 8-bit and saturate at 255. Each of ``ERR_BAD_WORD``,
``ERR_MARKER`` and ``ERR_RANGE`` adds one for each partition that reports the
event in a cycle. A line counts in ``LINE_COUNT`` when its last frame has been
issued, or when its load ends if its output count is 0. ``STATE`` bit 0 is set
from the start of a line's load until the line counts.

Line table and coefficient access
---------------------------------

Reading ``TABLE_DATA0`` first loads the table word at ``TABLE_ADDR`` into the
staging word and then returns its byte 0. Reading ``TABLE_DATA1`` to
``TABLE_DATA4`` returns the staging bytes, and reading ``TABLE_DATA4`` also
increments ``TABLE_ADDR``. Writing ``TABLE_DATA0`` to ``TABLE_DATA3`` sets
staging bytes. Writing ``TABLE_DATA4`` sets the top byte, writes the staged
word to the table at ``TABLE_ADDR`` and increments ``TABLE_ADDR``.
``TABLE_ADDR`` wraps from 2047 to 0.

Writing ``COEF_DATA0`` to ``COEF_DATA4`` sets staging bytes. Writing
``COEF_DATA5`` sets the top byte, writes the staged word to both coefficient
memories of every partition at ``COEF_ADDR`` and increments ``COEF_ADDR`` mod
32. The coefficient memories cannot be read back, so reading ``COEF_DATAn``
returns the staging word.

Table and coefficient contents are not cleared by any reset.


Resets
======

A reset of either domain may come alone, at any time, in mid-traffic. Each
reset pin is asynchronous. The block samples it at the rising edges of the
clock that it resets, and every register of that domain takes the reset, and
its end, at the same edge. Edges below are counted from the first edge that
samples the new level. A pin that changes close to an edge may be counted from
that edge or from the next one. A pulse shorter than a clock period is still
taken.

.. list-table:: What each reset does
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - handshake
   * - core (``rst_n`` low)
     - every core flop: registers, line queue and state, loader, frame control,
       ``frame_arm``, lane start, positions and marker state, recursion
       states, output buffer and its owed count, ``STATUS`` and counters
     - SRAM contents (line table, coefficients, history)
     - the ring side holds its handshake state and read data flag in reset
       while it sees the core in reset, forwards every packet and answers
       this block's packets with busy. The core side holds its own until
       it has seen the ring side enter that reset and leave it
   * - ring (``ring_rst_n`` low)
     - packet parser (it expects a header), ring handshake state, read data
       and its flag. ``ring_out`` is held at 0x00
     - every core register and all core traffic
     - the core holds its own handshake state in reset while it sees the ring
       in reset, and until it has seen the ring side enter its handshake
       reset and leave it

Neither reset replays or invents a request. The ring side takes both reset
pins into one synchronizer for its handshake, so even a core reset of a few
``clk`` cycles between two ``ring_clk`` edges resets both sides. The core
side leaves its handshake reset only after it has seen, through a
synchronizer, the ring side enter its handshake reset and leave it again, by
which time the ring side has cleared its request toggle. No access starts at
the ``clk`` edge at which the core side's handshake reset begins. A request
accepted before a core reset and not yet performed is lost. A request
accepted before a ring reset is performed once if the core saw its toggle
before it saw the reset, and is lost otherwise. Read data waiting for a fetch
are lost with either reset, and a fetch is then answered busy until a new read
request is accepted.

No port accepts a transfer while the logic behind it is in reset.

* ``out_valid`` is low after the third rising ``clk`` edge at which ``rst_n``
  is low. A transfer at that edge or an earlier one is an ordinary transfer.
* A lane word taken at or after the third rising ``clk`` edge at which
  ``rst_n`` is low has no effect.
* While the ring side sees the core in reset, this block's packets are
  answered busy.
* ``ring_out`` is 0x00 from the second rising ``ring_clk`` edge at which
  ``ring_rst_n`` is low. The byte sampled at the first such edge is handled
  and forwarded as usual, the byte sampled at the second is handled but not
  forwarded, and from the third edge on no byte is handled.

First access after a reset
--------------------------

.. list-table::
   :header-rows: 1

   * - reset
     - first access taken
   * - core
     - the lane word sampled at the fourth rising ``clk`` edge at which
       ``rst_n`` is high. Words at the first three such edges are ignored.
       The lanes then settle and start as given under Lanes.
   * - core, seen from the ring
     - the first request after the reset is accepted if its header is
       sampled at the fifth rising ``ring_clk`` edge after ``rst_n`` rises,
       or later. One sampled at the fourth edge or earlier may be answered
       busy.
   * - ring
     - the header sampled at the third rising ``ring_clk`` edge at which
       ``ring_rst_n`` is high. Bytes sampled at the first two such edges are
       neither handled nor forwarded. ``ring_out`` stays 0x00 until the third
       such edge, after which it carries the byte sampled there.

After a core reset the line sequence starts again. The first line accepted
afterwards runs line 0, the acquisition line that begins at the lanes' start
marker.


Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ring write to the table words of the record in use
     - the loader has priority, so a write that meets a load waits until the
       load ends. A write changes only later loads of that record, and one
       accepted during that record's load may or may not be seen by that load
       (order free)
   * - ring write to ``M0_r``, ``COUNT_r`` or ``LAG_r`` of a queued or running
       line
     - the top copies the record's registers when the line's load starts, so
       a later write affects only later lines of that record
   * - ring table access in the cycle the loader reads
     - the loader reads, the ring access waits for the first free cycle. New
       requests get busy and fetches get not ready meanwhile
   * - coefficient write during a line
     - each partition writes in a cycle with no coefficient read. A frame
       running during the write may use the old or the new word of that phase
       (order free)
   * - ring access while the core is in reset
     - forwarded and answered busy, nothing is performed
   * - ``LINE_GO`` while a line is queued
     - ignored and counted nowhere. ``STATE`` bit 2 shows the queue full
   * - ``LINE_GO`` for the record of the running line
     - queued as usual. The record is loaded again when the running line
       ends, with the words it then holds
   * - output word arrives while the buffer is full or words are owed
     - the word is dropped and owed, ``STATUS`` bit 4 is set and
       ``ERR_OVERFLOW`` counts. A zero word takes its place as soon as the
       buffer has room, before any newer word. A word that arrives in the
       cycle in which a zero word is written is dropped and owed as well
   * - early line marker
     - ``stat_error[1]`` pulses, ``STATUS`` bit 1 is set and ``ERR_MARKER``
       counts. The lane completes its gathered word with zeros and moves on
       to the expected line start
   * - late line marker
     - the same report. The lane moves back to the line start that it passed
       without a marker, and that line's samples are written again
   * - missing line marker
     - the same report when the sample that would get the expected line
       start arrives. The expected line start moves on by ``N`` and positions
       continue
   * - write to ``LINE_SAMPLES`` while lanes run
     - each lane's expected line start advances by the value in force when it
       advances, and line ``k + 1`` starts ``N`` after line ``k`` with the
       value in force when line ``k``'s load starts. The lanes are not
       realigned by the write. The host writes ``N`` after a core reset and
       before the lanes start
   * - write that makes ``LINE_SAMPLES`` non-zero while every lane is
       settled, near a marker
     - every lane starts on its first marker that the pins sample no earlier
       than 3 cycles before the write is performed. If the leading lane's
       marker came before that, the lanes are armed only once that lane has
       settled again, and every lane starts on the next marker
   * - write to a record's gain segments while a line of that record is
       queued or running
     - outputs whose gain is computed after the write use the new byte. The
       bytes of one field take effect separately (order free). The host
       rules in the design plan exclude this. A write to the other record's
       segments does not change the running line
   * - ``STATUS`` clear in the cycle of a new event
     - the event wins and the bit stays set
   * - counter clear in the cycle of a new event
     - the counter restarts from that cycle's events, so none is lost
   * - fetch while a read request is in its handshake
     - 0x03 not ready


Partition ports
===============

``rbf_part`` has one parameter, ``TAPS`` (3, 4 or 5, default 4), which the top
does not override. Every port is synchronous to ``clk`` and registered next to
its pin. Lane pins lie on the north edge in lane order and all other pins on
the south edge.

.. list-table:: ``rbf_part`` ports
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, synchronized at the top, registered once at the pin
   * - ``lane_valid``
     - in
     - 16
     - lanes ``16p`` to ``16p + 15``, one-cycle strobe per word
   * - ``lane_data``
     - in
     - 160
     - lane ``i`` at ``[10i+9:10i]``
   * - ``frame_start``
     - in
     - 1
     - one-cycle frame trigger, at most once in 40 cycles
   * - ``frame_offset``
     - in
     - 8
     - ``(S_k + m) mod 256``, valid with ``frame_start``
   * - ``frame_samples``
     - in
     - 16
     - ``N`` for the lanes' marker realignment
   * - ``frame_arm``
     - in
     - 1
     - lanes may start, held high from the cycle the top arms until the next
       core reset
   * - ``prm_valid``
     - in
     - 1
     - state load word strobe. Word 3 of a state never comes in the 32
       cycles after ``frame_start``, so a load that follows a frame starts
       30 cycles after ``frame_start`` at the earliest. The four words of a
       state come on consecutive cycles, word 0 first
   * - ``prm_addr``
     - in
     - 8
     - ``{q[5:0], w[1:0]}`` with ``q = {beam[1:0], subaperture[3:0]}``
   * - ``prm_data``
     - in
     - 39
     - line table word
   * - ``coef_we``
     - in
     - 1
     - coefficient write strobe for both copies, at most once in 44 cycles
   * - ``coef_addr``
     - in
     - 5
     - phase
   * - ``coef_data``
     - in
     - 46
     - coefficient word
   * - ``psum_valid``
     - out
     - 1
     - one-cycle strobe 41 cycles after ``frame_start``
   * - ``psum_data``
     - out
     - 84
     - beam ``b`` partial sum at ``[21b+20:21b]``, signed, held until the
       next ``psum_valid``
   * - ``stat_ready_count``
     - out
     - 16
     - minimum over the 16 lanes of the written count as it stood 6 cycles
       earlier, running, mod 2^16
   * - ``stat_settled``
     - out
     - 1
     - every one of the 16 lanes has seen a marker and 32 sample words since
       its latest one. It changes 3 cycles after the ``clk`` edge that
       samples the lane word that decides it
   * - ``stat_error``
     - out
     - 3
     - one-cycle pulses, [0] bad lane word, [1] marker error, [2] recursion
       out of range. A pulse comes 3 cycles after the ``clk`` edge that
       samples its lane word at the pin, or, for a range error, 3 cycles
       after the edge that ends the S0 cycle of its slot (design plan,
       Partition pipeline)
   * - ``scan_en``
     - in
     - 1
     - scan shift, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 4
     - chains, unused in the RTL
   * - ``scan_out``
     - out
     - 4
     - chains, tied low in the RTL

``coef_we`` strobes come from ring writes, and one ring packet takes four
``ring_clk`` cycles (44 ``clk`` cycles), which sets their spacing. A partition
holds one coefficient write until a cycle with no coefficient read, which
comes within 40 cycles. A partition gathers words 0 to 2 of a state and
writes the whole state when word 3 arrives, so a state load that stops before
word 3 leaves the state unchanged. A partition takes lane words from the
first rising ``clk`` edge at which it samples ``rst_n`` high. From the first
rising edge at which it samples ``rst_n`` low it takes no lane word, and from
the edge after that one until its registered reset rises it holds
``psum_valid``, ``stat_settled`` and ``stat_error`` low and reports a ready
count of 0.
