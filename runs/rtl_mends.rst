RTL mends after release 1.0
===========================

Six defects were found in the RTL of release 1.0 by simulation and by
reading it. Each was mended at its cause in commit 21ec80e, and each has a
test in the project's benches that fails on the release's RTL and passes on
the mended one. The before runs used the release's copy of the mended file
(``git show 2f762a1:rtl/FILE``) with every other file current. The mends touch
the partition and the top, so both levels are laid out again from the RTL.

Lane start
----------

The top arms the lanes from the partitions' settled flags as it registered
them, and the arm reaches the lanes through two partition registers. When
``LINE_SAMPLES`` became non-zero while every lane was settled, the arm could
rise on a settled flag that the leading lane's marker had already cleared and
reach that lane just after the marker, while the other 63 lanes took the same
marker armed. The leading lane then ran one line behind the others for good,
with nothing reported. A lane that lost its start marker started one line late
in the same way, since each lane started on its own first marker while armed.

Now a lane decodes from its latest line start before the start, a marker or,
while ``N`` is at least 64, the sample ``N`` after the previous line start. An
armed, settled lane starts on its next marker, or at the sample ``N`` after
its latest line start, which reports the marker missing. A lane that is no
longer settled when the arm arrives has opened a line since the top saw every
lane settled, and it starts on that line at once. The arm takes one register
more than ``N`` on its way to the lanes, so a waiting lane already uses the new
``N``.

A sweep of the write time on the release's RTL failed only when the write was
performed within about 2 cycles of the leading lane's marker at the pins, not
12 to 20 cycles ahead of it: the arm reaches the lanes 4 cycles after the
write. The new case ``lane_start`` performs the write there (bench command
``F2MM``) and then runs a pass in which one lane has no start marker.

Marker error pulses
-------------------

A lane reported a missing marker with its sample, but an early or late marker
a cycle or more after its word, through the realignment's wait. Errors of one
partition whose words came in one cycle could then give two pulses, and an
early marker one cycle ahead of a missing one gave one pulse for two cycles.
Every marker error is now reported in the cycle of its word. ``slow_lanes``
now pairs a late marker on lane ``16p + 1`` with the missing marker of lane
``16p``, in the same cycle in partitions 1 and 3 and one cycle apart in
partition 2.

Lines far ahead
---------------

The frame condition compared ``count - S`` as a signed 16-bit value, so a line
start more than 32,767 samples ahead of the counts read as passed. After three
skipped lines of ``N`` = 12,000, line 3 ran on whatever the history held. The
top now extends each partition's count to a 24-bit position by counting its
wraps, compares positions, and holds a queued line's load while its start
lies more than 65,536 samples ahead of a count. The count still reaches
``frame_start`` in 4 cycles.

History write order
-------------------

A free window wrote every complete word ahead of every partial word, so a
lane that completed its word after its partial write was written twice, and
the last waiting lane slipped to the next window, about 67 cycles after its
sample. That frame came late, and the rest of its line kept 40 cycles from
it. Now each lane asks with one word, lanes not yet written in the window go
first, among them complete words that hold newer samples back, and one
pointer moves only with a write. A plain round robin was simulated first and
left a wait of up to 60 cycles, over the 56-cycle first-frame wait, so it was
not kept. The new run ``skew_interval`` checks that frames whose triggers came
40 cycles apart leave 40 cycles apart, with skewed lanes.

Reset assertion
---------------

The reset synchronizers asserted their outputs asynchronously into
synchronous resets, so two flops of one handshake could take a reset at
different edges. With ``request_seen`` taking the reset one edge after the
request synchronizer, the last ring request was performed again. Each
synchronizer now has one catch flop that the pin clears, followed by two
plain flops, the core side's handshake waits until it has seen the ring side
enter and leave its handshake reset, and no access starts at the edge at
which the handshake reset begins. The ports' reset timing moves by one or two
edges, and the interface gives the new counts. The new unit bench
``reset_phase`` sweeps both resets across the ``clk`` period and lets
``request_seen`` take its reset 700 ps late.

Tests before and after
----------------------

.. list-table::
   :header-rows: 1

   * - defect
     - test
     - release 1.0 RTL
     - mended RTL
   * - lane start
     - ``lane_start`` pass 0 (bench)
     - output word 0 wrong
     - pass, seeds 1 to 7
   * - lost start marker
     - ``lane_start`` pass 1 (bench)
     - output word 0 wrong
     - pass
   * - marker error pulses
     - ``slow_lanes`` (bench)
     - ``ERR_MARKER`` reads 0x7f, expected 0x7e
     - pass
   * - lines far ahead
     - ``make ready-wrap`` (unit bench)
     - 28 of 181 checks fail
     - 181 pass
   * - history write order
     - ``skew_interval`` (bench)
     - intervals of 45, 47 and 48 cycles, mean 40.062
     - every interval 40
   * - reset assertion
     - ``make reset-phase`` (unit bench)
     - 200 of 1,039 checks fail, 14 of them the replayed write of 0x5A to
       0x26
     - 1,039 pass

On the mended tree the top bench passed 16 of 16 items over its 12 runs and
the partition bench 15 of 15, with a largest latency of 123 cycles (117 to 124
over the runs) and an output interval of 40 cycles in every run. Coverage
read 100% of lines (1,018) and 97.8% of branches (479 of 490). The model's 51
tests pass.

Not checked here: gate-level simulation and every layout figure, which come
with the next implementation of both levels. The bound on the history write
wait (52 cycles once frames run) rests on a search over lane phases in a cycle
model that is not in the repository, not on a proof. A runt reset pulse that
clears the catch flop of one synchronizer and not that of another would leave
the core side's handshake waiting for a ring-side reset until the next reset;
no test makes such a pulse. The model's ``frame_ready`` helper still states the
signed 16-bit frame condition, and only its own test calls it.
