===========================
Kahayan-RBF design review
===========================

The plan was reviewed against the statement of work before design work began,
by reviewers who had no part in it. They worked concrete cases through the
plan and reported only faults they could show, each with its failing case.
The plan was then fixed as listed below. A serious finding needs a test or a
run that covers it. Bench runs and other runs marked planned do not exist yet.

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
     - Bench run ``minimum_gap`` (back-to-back lines at the smallest allowed
       ``2*m0 + L`` with the latency check on) and bench run
       ``below_minimum_gap`` (must set ``LINE_LATE``), planned.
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
     - Bench runs ``slow_lanes_40``, ``slow_lanes_100`` and ``line_end_pause``
       with the latency check on, planned.
   * - R3
     - Lines of 4,000 samples with lane 0 leading lane 15 by 16 samples.
       Lane 0 restarts its count at the next line marker, the partition
       minimum falls to 0, and the old line's last frames wait until their
       history has been overwritten.
     - serious
     - Lane positions run on across lines, each lane checks its markers by
       count, and the top subtracts the line's start.
     - Bench run ``skew_at_tolerance`` (leading lane past the next marker
       while the old line's last frames are due), planned.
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
     - Bench runs ``core_reset_alone`` and ``ring_reset_alone`` (each in the
       middle of a ring write and of lane traffic) and
       ``first_access_after_reset``, planned.
   * - R5
     - About 9,000 flops a partition take 3,300 um2 as scan flops, of the
       4,000 um2 first planned, which leaves less than an inverter's area for
       each other cell. An outline sized at 52% from the synthesized netlist
       reaches 56.5% after the scan swap.
     - serious
     - The cell estimate is about 5,200 um2 a partition, and the outline is
       sized at RTL freeze from the cell area with scan flops in.
     - RTL-freeze sizing from the placed partition with scan flops, recorded
       in runs/, planned.
   * - R6
     - A broadside beam with the subaperture 60 samples off axis, depths 300
       to 1,800. With a correction chosen by the sign of the error alone,
       ``U - 32R`` reaches 1.58 units and exceeds half a unit in 724 of 1,500
       steps. Exact rounding sometimes needs the step to change by 2.
     - serious (raised from minor because the function depends on it)
     - Nearest rounding, comparing the error with plus and minus ``U'``, with
       corrections from -2 to +2. The plan states the bound and where it
       holds.
     - Model test of the recursion against the exact geometry over the
       stated range, and the bench's bit-exact comparison of the RTL with the
       model in every run, planned.
   * - R7
     - About 490 east-west nets at the east end of a 20 um south strip,
       against about 510 usable M4 and M6 tracks.
     - minor
     - The south strip is 30 um high.
     - Global-route congestion report of the top at the south strip,
       planned.
   * - R8
     - At phase 16 the kernel (-1/16, 9/16, 9/16, -1/16) on samples 8191,
       -8192, -8192, 8191 gives -10240, which a 16-bit sample with two
       fraction bits cannot hold.
     - minor
     - 17-bit saturating interpolated samples, 21-bit partial sums and a
       23-bit top sum.
     - Bench run ``full_scale_alternating``, planned.
   * - R9
     - Five taps do not fit the 46-bit coefficient word at the four-tap
       widths.
     - minor
     - A coefficient format for each ``TAPS`` value, and the model gives the
       interpolation error of each.
     - Model test for each ``TAPS`` value, planned.
   * - R10
     - The kit's SRAM models OR each write into the old word. The first
       write to an unwritten word leaves its zero bits unknown, and every
       wrap of the history, the output buffer or a line record ORs new data
       into old.
     - minor
     - Our simulations use macro models of our own with plain writes.
     - Bench runs ``sustained_full_rate`` (wraps the history),
       ``output_overflow`` (wraps the output buffer) and ``record_rewrite``
       (writes a line record twice), planned.
