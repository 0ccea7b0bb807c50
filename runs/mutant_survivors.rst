Mutant survivors
================

The sign-off mutant draws passed their bars with three survivors: two in the
top's draw and one in the partition's. We ran ``signoff run --only mutants``
at both levels before and after a bench change, each into its own folder.

.. code-block:: text

   8,all,survived,,"rtl/rbf_line_control.v:89: u_ring_handshake.u_ring_side_sync.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_line_control.ready_ahead"
   11,all,survived,,"rtl/rbf_coef_memory.v:19: u_part1.u_coef.pending stuck at 1 in 'pending | write_request', in the logic of u_part1.u_coef.write_wanted"
   103,control,survived,,"rtl/rbf_history_writer.v:79: g_writer[0].u_writer.write_valid stuck at 1 as the condition of 'eligible <= {...}', in the logic of g_writer[0].u_writer.eligible"

Mutant 11 keeps a partition's coefficient write pending. The write's address
and data registers have no reset, so after a core reset the mutated partition
still performs a write that the reset should have cut. The bench had only
reset the core with an output word waiting, at no defined point of a frame.
The ``minimum_gap`` run now times its first core reset from the output words:
it sends the last byte of a coefficient write in the read slots of a frame and
resets the core before slot 32, so that no partition has had a free cycle.
The second pass must then give the old word. The new word is the inverse of
the old one at phase 1, since the case's second pass never reads phase 16, and
a first version that wrote there missed the mutant. In our simulation the
write reached partition 1's coefficient memory 8 cycles before the reset, and
the reset came 9 cycles before the first free cycle.

.. code-block:: text

   11,all,caught,test=minimum_gap,"rtl/rbf_coef_memory.v:19: u_part1.u_coef.pending stuck at 1 ..."
   all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Mutants 8 and 103 still survive. The specification's Verification section
gives the argument for each: mutant 8 changes no output under any input, and
mutant 103 moves only the cycles of frames and outputs, which the
specification leaves free. Neither has a formal proof. The section below
gives mutant 103's effect as measured on the current RTL.

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
   * - top, all
     - 28 of 30 (8 and 11 survive)
     - 29 of 30 (8 survives)
   * - top, control
     - 20 of 20
     - 20 of 20
   * - partition, all
     - 30 of 30
     - 30 of 30
   * - partition, control
     - 19 of 20 (103 survives)
     - 19 of 20 (103 survives)

The ten bench runs pass at both levels (14 of 14 items at the top, 13 of 13
at the partition). Only ``minimum_gap`` changed in simulated cycles, from
52,691 to 52,855. The ten runs took 26.2 s before and 29.9 s after on the
top, with the machine shared by a flow run. ``make coverage-top`` gives the
same lines (976 of 976) and branches (460 of 469) as before. In the clean
rebuild clean-4 (run record "Clean rebuilds"), the top's sign-off ran the
``minimum_gap`` run with the new check on the synthesized and the final
netlists (gatesim, from three random starts and from ones) and it passed; the
mutant draws there repeated 29 of 30 and 20 of 20 at the top, and 30 of 30
and 19 of 20 at the partition.


Output timing
-------------

Mutant 103 lets history writer 0's round-robin pointer move in cycles
without a write, in all four partitions. It changes the order in which the
lanes that wait for bank E0 are written, and so the cycle in which a
partition's ready count advances. We drew it again with ``signoff run
signoff/rbf_part.toml --only mutants -j 4`` and applied it by hand to a
scratch copy of the RTL, where writer 0 of each partition updates its pointer
in every cycle. A scratch copy of the bench printed every ``frame_start``.
With seed 1 every output word and its order stay the same, and the frames
move as follows.

.. list-table::
   :header-rows: 1

   * - run
     - frames moved by the mutant
     - largest latency, RTL
     - largest latency, mutant
   * - ``workload``
     - the 150 frames of line 0, each 1 cycle later
     - 123
     - 124
   * - ``wraps``
     - 154 of 332, 108 later and 46 earlier, by -10 to +23 cycles
     - 129
     - 140
   * - seven other case runs
     - none
     - unchanged
     - unchanged

Most words of ``wraps`` wait in the output buffer, so its latencies are taken
from the printed ``frame_start`` cycles (49 cycles from ``frame_start`` to
the transfer in the bench's count). The sign-off's own mutated netlist gives
the same ``workload`` figure, ``FIGURE latency_cycles 124`` with
``+signoff_mutant=103``. The specification's Verification section still gives
an earlier observation, in which only frames 61 to 86 of ``wraps`` moved.

The bench now times every output word that is offered into an empty output
buffer, with ``out_valid`` low in the cycle before. Such a word comes a fixed
48 cycles after its ``frame_start`` whatever ``out_ready`` did before, so its
offer edge stands in for the transfer edge. It must meet the 192-cycle latency
bound, in every run except ``realign`` and for the lines that keep the
minimum start, as before. It must also come at least 40 cycles after the word
of the previous frame of its line, when that word was offered the same way.
The zero words after an overflow are left out, because their writes can empty
the prefetch while the macro still holds words. The rule is now a sentence of
the specification's Verification section.

With ``out_ready`` high the offer edge is the transfer edge, so the runs that
were timed before give the same latencies (``workload`` 123, ``minimum_gap``
124, ``errors`` 119, the others 117). ``wraps`` now times the 16 words that
find the buffer empty (largest latency 117), and the spacing check covers 14
to 298 word pairs a run, 267 of them in ``realign``, which had no timing check.
We saw the check fail on two scratch copies of the RTL (seed 1) with a changed
``FRAME_SPACING`` in line control.

.. list-table::
   :header-rows: 1

   * - RTL
     - bench before
     - bench after
   * - ``FRAME_SPACING`` 39
     - 7 of 9 case runs pass, ``workload`` fails on its mean interval
       (40.030) and ``minimum_gap`` on the watchdog
     - all 9 case runs fail
   * - ``FRAME_SPACING`` 44
     - ``wraps`` and ``realign`` pass, the others fail on latency
     - ``wraps`` fails as well, ``realign`` passes
   * - mutant 103
     - passes
     - passes

.. code-block:: text

   BENCH FAIL output 1 (line 0, m 104) offered 39 cycles after the previous frame's word, frames of a line are at least 40 cycles apart (cycle 33266, ring cycle 37798)
   BENCH FAIL output 321 (line 3, m 159) latency 232 cycles (cycle 85376, ring cycle 97008)

The check does not catch mutant 103, and we found no rule of the
specification that does. In ``workload`` its latency of 124 cycles equals the
first frame's budget under Latency, and its frames stay exactly 40 cycles
apart. In ``wraps`` most moved frames fall in the back-pressure window, which
holds their words in the buffer. Of the 16 timed words, outputs 324 to 331
come 2 cycles earlier with the mutant (latency 115 in place of 117), which
every rule allows.
The specification leaves the order of the writes free, so only a cycle
reference of the history writes could see the mutant, and neither the model
nor the specification has one. Mutant 103 stays listed as a survivor. Mutant 8
changes no output, so no check at the ports can reach it, and it stays argued
as equivalent.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 324 s
   all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   103,control,survived,,"rtl/rbf_history_writer.v:79: g_writer[0].u_writer.write_valid stuck at 1 ..."

The top's draw with the new bench catches 29 of 30 and 20 of 20, and mutant 8
is its only survivor. The partition was drawn before and after the change. The
top's before column is its draw in clean-4, which we did not repeat.

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
   * - partition, all
     - 30 of 30
     - 30 of 30
   * - partition, control
     - 19 of 20 (103 survives)
     - 19 of 20 (103 survives)
   * - top, all
     - 29 of 30 (8 survives)
     - 29 of 30 (8 survives)
   * - top, control
     - 20 of 20
     - 20 of 20

The partition's draw took 361 s before the change (``--only mutants``). After
it, ``signoff run signoff/rbf_part.toml --only bench,mutants -j 4`` passed 13
of 13 bench items in 79 s and took 325 s in all, and ``signoff run
signoff/kahayan_rbf.toml --only bench,mutants -j 4`` passed 14 of 14 bench
items in 50 s and took 558 s in all. Both report ``bench_latency_cycles`` 123
and ``bench_max_latency_cycles`` 124 (``minimum_gap``), as the unchanged bench
gave in our scratch runs. A first top run failed its
mutants check after 540 s because ``prlimit`` found no ``/dev/null`` on the
shared machine, and the repeat passed. Coverage and gate simulation were not
run with the new bench.

The printed ``frame_start`` cycles also show that the unmutated RTL misses
the Latency section's bound in ``wraps``. Output 142 (line 1, m 146) starts
its frame 80 cycles after its trigger sample, which is 129 cycles in the
bench's latency count, against the 124 cycles that the section gives for
every frame and within the 192-cycle requirement. The frames there follow
each other 45 to 48 cycles apart, each held by its own condition, with the
lanes up to 3 slots apart. The bench cannot time these words, since they wait
in the output buffer, and we have not traced the cause.
