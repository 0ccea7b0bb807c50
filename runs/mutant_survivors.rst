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
specification leaves free. With mutant 103 applied by hand to a copy of the
RTL, ``wraps`` moved frames 61 to 86 by 3 to 11 cycles and the other runs gave
the same ``frame_start`` cycles. Neither has a formal proof.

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
