===========================
Kahayan-RBF design review
===========================

The plan was reviewed against the statement of work before design work began.
Concrete cases were worked through it, and only faults that could be shown
were kept, each with its failing case. The plan was then fixed as listed
below. A serious finding needs a test or a run that covers it.

A second review of the fixed plan gave R11 to R16. Its cases came from reading
the plan, with nothing run. Two of them (R12, R14) found the plan already
right and only asked for a test or a sentence.

A change to the partition pipeline, which selected each slot's state into a
register a cycle ahead of its update to meet timing, was reviewed the same way
and gave R17 to R19. R17 showed that change breaking the one-cycle update, so
it was replaced by rotating rings of states before any routed run.

The bench runs named below pass against the model in the sign-off bench check
of ``kahayan_rbf`` and of ``rbf_part`` on the current RTL, and so do the model
tests and the unit bench of the ready count. Runs marked planned have not been
made.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Lanes at the full rate, lines back to back, lag of 16 to 40 samples.
       The state load through the single-port line table can start only
       after the old line's last frame has updated its states, so the new
       line's first frame starts 300 to 950 cycles late. A frame takes the
       time in which two samples arrive, so the backlog never drains, every
       output of the line misses the latency limit and the history loses its
       slack.
     - serious
     - A minimum ``2*m0 + L`` for lines back to back at the full rate, or an
       equal idle gap, and ``LINE_LATE`` for a line whose first frame is due
       before its load ends. A second copy of the states was rejected for its
       flop count.
     - Bench run ``minimum_gap``: four lines back to back at
       ``2*m0 + L = 56`` with the latency check on, then a line at 42 that
       must set ``LINE_LATE`` once.
   * - R2
     - One lane word per 40 or 50 cycles. The sample that opens a history
       word waits three sample times for the word to fill, and output ``m``
       leaves 207 to 216 cycles after its trigger sample. A line that ends
       part way through a word and is followed by a pause never completes its
       last frames.
     - serious
     - Free write cycles also write partly gathered words, complete words
       first, and samples count as written one at a time. The latency then
       does not depend on the lane rate.
     - Bench run ``slow_lanes``: one word per 100 cycles over the end of a
       line that stops part way through a word, a pause, then one word per
       40 cycles, with the latency check on.
   * - R3
     - Lines of 4,000 samples with lane 0 leading lane 15 by 16 samples.
       Lane 0 restarts its count at the next line marker, the partition
       minimum falls to 0, and the old line's last frames wait until their
       history has been overwritten.
     - serious
     - Lane positions run on across lines, each lane checks its markers by
       count, and the top subtracts the line's start.
     - Bench run ``skew``: lane delays at the 16-sample tolerance with lines
       back to back, so the leading lane passes the next marker while the
       old line's last frames are due.
   * - R4
     - An auto-incrementing line table write at address 517 is held by the
       ring side with both toggles at 1. A core reset alone clears the
       acknowledge toggle and the address, and the held write is done again
       at address 0. A ring reset alone makes the core see a toggle and write
       reset values to register 0 in mid-line. During a core reset the ring
       side still accepts packets.
     - serious
     - Each side receives the other's reset through a synchronizer and holds
       its handshake state in reset meanwhile. While the core is in reset the
       ring interface forwards packets and answers the block's own with busy.
     - Core resets in mid-traffic and in the middle of ring writes, with the
       first lane word and ring requests after each, in bench run
       ``minimum_gap``. Ring resets in mid-traffic in ``errors``, and each
       reset alone at the 100 MHz ring rate, with the first request after
       it, in ``ring_registers``.
   * - R5
     - About 9,000 flops a partition take 3,300 um2 as scan flops, of the
       4,000 um2 first planned, which leaves less than an inverter's area for
       each other cell. An outline sized at 52% from the synthesized netlist
       reaches 56.5% after the scan swap.
     - serious
     - The cell estimate is about 5,200 um2 a partition, and the outline is
       sized at RTL freeze from the cell area with scan flops in.
     - The partition floorplan derives its width from the cell area with
       scan flops at 52% (trial: 8,826 um2 of cells and 2,945 um2 of
       macros give 97.2 x 239.8 um, 53.9% after placement repair). Synthesis
       of ``rbf_part`` gives 56,281 cells at ``TAPS`` 4, against 28,000
       planned, so the block comes out 506.7 x 276.5 um, aspect 1.83. The
       final outline, with a taller partition to bring the aspect under 1.5,
       is set at RTL freeze.
   * - R6
     - A broadside beam with the subaperture 60 samples off axis, depths 300
       to 1,800. With a correction chosen by the sign of the error alone,
       ``U - 32R`` reaches 1.58 units and exceeds half a unit in 724 of 1,500
       steps. Exact rounding sometimes needs the step to change by 2.
     - serious (raised from minor because the function depends on it)
     - Nearest rounding, comparing the error with plus and minus ``U'``, with
       corrections from -2 to +2. The plan states the bound and where it
       holds.
     - Model recursion test: ``|U - sqrt(S)| <= 0.5`` unit over 3,000
       random geometries in the stated range. The bit-exact comparison of
       the RTL with the model in every bench run.
   * - R7
     - About 490 east-west nets at the east end of a 20 um south strip,
       against about 510 usable M4 and M6 tracks.
     - minor
     - The south strip is 30 um high.
     - Global-route congestion report of the top at the south strip,
       planned. No top route has been run.
   * - R8
     - At phase 16 the kernel (-1/16, 9/16, 9/16, -1/16) on samples 8191,
       -8192, -8192, 8191 gives -10240, which a 16-bit sample with two
       fraction bits cannot hold.
     - minor
     - 17-bit saturating interpolated samples, 21-bit partial sums and a
       23-bit top sum.
     - Bench run ``full_scale`` and the model interpolation test.
   * - R9
     - Five taps do not fit the 46-bit coefficient word at the four-tap
       widths.
     - minor
     - A coefficient format for each ``TAPS`` value, and the model gives the
       interpolation error of each.
     - Model interpolation test, for each ``TAPS`` value.
   * - R10
     - The kit's SRAM models OR each write into the old word. The first
       write to an unwritten word leaves its zero bits unknown, and every
       wrap of the history, the output buffer or a line record ORs new data
       into old.
     - minor
     - Our simulations use macro models of our own with plain writes.
     - Bench run ``wraps``: history, output buffer and line record wraps,
       with output back-pressure to overflow.
   * - R11
     - A core reset ends while the lanes straddle a marker. Lane 0 has just
       passed the marker of line ``j``, and lane 15, 3 samples behind, has
       not. Lane 0 starts at line ``j + 1`` and lane 15 at line ``j``, so
       every frame mixes two lines. And since markers never moved data, a
       lane that lost one word stayed a sample behind for the rest of the
       run (an extra word likewise a sample ahead).
     - serious
     - ``LINE_SAMPLES`` is a multiple of 4 and at least 64. The lanes start
       only once every lane has seen a marker and 32 sample words since, each
       on its next marker, so all start on the same one. After the start
       every marker realigns its lane. An early marker completes the gathered
       word with zeros and skips to the line start, and a late one moves the
       lane back to the line start it passed. The model marks outputs that
       read skipped positions as don't care.
     - Bench run ``realign``: streams that begin inside a marker's skew
       window with the skew at its tolerance, then a lost word and an extra
       word in one line, with the later lines exact. Bench run ``errors``: an
       early marker that skips the end of a line and runs into the next, with
       9 don't-care words. Model lane tests of the start and of every marker
       case.
   * - R12
     - Lane positions and ready counts are 16 bits and wrap every 65,536
       samples. With the lanes of a partition at 65,530 to 3 around the
       wrap, an unsigned minimum picks 3, a lane that has already wrapped.
       For a line that starts at 65,500 the frame whose trigger is 35 samples
       into the line would then run before the slowest lane has written it.
     - serious, already handled
     - None needed at the partition, which compares lanes by their signed
       16-bit difference. The top extends each partition's count to a 24-bit
       position by counting its wraps and compares it with the line start
       and trigger as 24-bit positions (plan, Sample history and Line
       sequencing).
     - Model ready-count test across the wrap. Unit bench ``ready_wrap`` of
       ``rbf_ready_count`` and the top's frame condition with counts that
       straddle 65,535 and 0. The block bench can't reach a wrap, which takes
       1.3 million cycles.
   * - R13
     - Lines alternate between records 0 and 1 with different steering and
       different gain curves. The lag is kept per record, but the gain curve
       was global. The host had to rewrite it between lines while the last
       outputs of the previous line were still passing the gain stage, so
       either line could get part of the other's curve.
     - serious
     - One gain curve per record, record 1 at 0x70 + 6k. The gain uses the
       curve of the record whose load ended last. A line's outputs always
       see their own curve, because the previous line's last output leaves
       the gain stage over 1,000 cycles before the next load ends. The host
       writes a record's curve only while no line of that record is queued
       or running.
     - Bench run ``wraps``: records 0, 1, 0, 1 with their own lags and gain
       curves, record 0's curve written again while line 1 runs. Model gain
       tests.
   * - R14
     - A read request to this block waits behind a state load of up to 1,024
       cycles while packets for other blocks pass. An answer sent as a packet
       of its own would collide with a forwarded one.
     - none, already handled
     - None needed. The block never sends a packet. It answers in bytes 2
       and 3 of the request's own packet, and read data return in a fetch
       that the host sends. The interface now says so.
     - Bench run ``ring_registers``: a read request behind a state load, a
       packet for another block forwarded meanwhile, then fetches until the
       data come.
   * - R15
     - A core reset of 5 ``clk`` cycles falls between two ``ring_clk`` edges
       after an odd number of requests. The ring side never sees it and
       keeps its request toggle at 1, while the core's acknowledge toggle
       goes back to 0, so the core performs the last request again. A read
       request pending at a core reset is never answered, and its fetches
       return not ready for good.
     - serious
     - The ring side takes the core reset through a synchronizer whose
       catch flop the pin clears asynchronously, so a short pulse is caught.
       The core side holds its handshake in reset until it has seen, through
       a synchronizer, the ring side enter its handshake reset and leave it.
       Every synchronizer asserts and releases its output on its own clock,
       so the flops of a handshake take a reset at the same edge, and no
       access starts at the edge at which the handshake reset begins. A
       fetch with no read request accepted since
       the last reset of either domain is answered busy, and the host asks
       again.
     - Bench run ``ring_registers``: a 5-cycle core reset between two
       ``ring_clk`` edges after an odd number of requests with no request
       replayed, reads pending at a core reset and at a ring reset answered
       busy, and an access in the first cycle after each reset. The unit
       bench of the reset phase sweeps each reset across the ``clk`` period
       with the handshake's flops taking it up to 700 ps apart.
   * - R16
     - The receiver holds ``out_ready`` low through an overflow. The dropped
       words leave no trace in the stream, so the receiver can't tell which
       outputs are missing, and every later word of that line lands at the
       wrong depth.
     - serious
     - The output buffer counts the words it drops and writes a zero word
       for each as soon as it has room, ahead of newer words, so every line
       keeps its word count.
     - Bench run ``wraps``: back-pressure to overflow, every word received
       equal to the model's or zero, as many zero words as ``ERR_OVERFLOW``
       counts, and every line with its full count.
   * - R17
     - Each slot's state is selected into a register in the cycle before its
       update, and the update runs from that register. The loop from the
       stored state flops to the updated state then takes two clock edges,
       which the statement of work fixes at one cycle.
     - serious
     - The 32 states of each update unit form a rotating ring. The update
       reads the head and writes the tail in one cycle, and no select lies
       between the stored state and the update. The ring clocks every state
       of a unit in each slot of a frame, which costs clock power.
     - Every bench run, bit-exact with the model. Partition placement run
       part-8: update path +32.6 ps after placement repair.
   * - R18
     - With the state selected a cycle ahead, a load whose last word reaches
       the partition 31 cycles after ``frame_start`` is overwritten by the
       update of the old state. The partition port gave no bound on how soon
       a load may follow a frame.
     - minor
     - The interface gives the bound, 30 cycles after ``frame_start`` for the
       first word with the rings. The top starts a load 40 cycles after a
       line's last frame.
     - Every bench run, where the top keeps its 40 cycles. The partition's
       own bound rests on a directed simulation that is not kept in the
       repository.
   * - R19
     - Every state has its own clock gate and a synchronous reset, and the
       plan did not say that a core reset opens the gates, so the states of
       an idle partition could keep their values through a reset.
     - minor
     - The plan now says that a core reset opens every state's gate and
       clears the state, as the RTL does. Outputs never depend on it,
       because every line loads all 64 states before its first frame.
     - No test reads the states after a reset, since no output shows them.
