Second sign-off: part-11 and top-8
==================================

We ran ``signoff run --record`` with every check on the routed partition of
run part-11 (run record "Partition second pass: port budgets, bank gap and
coefficient grid") and then on the routed top of run top-8 (run record "Top
second pass: legalized tree, new partition views, pad feeds"), our own checks
on the routed netlists that sign-off exported, and flat timing on those
netlists and their SPEF.

Both runs read ``signoff/pending`` as it stood when they started. Rows for
items that these builds had fixed were taken out while the runs went on, and
each run fails such a row with "nothing fails under the pending row".

Partition
---------

.. code-block:: text

   SIGNOFF FAIL rbf_part (not signed off): 25 passed; failed: routing; open: slack

.. code-block:: text

   fail setup/func/SS: -0.022095 ns (at least 0), g_lane[9].u_frontend.complete_valid$_SDFFE_PN0P_/QN to u_odd1.data[35]$_DFFE_PN_/D; 6 of 24193 endpoints miss, by 0.1072 ns in all
   fail hold/func/SS: -0.00685 ns (at least 0), u_frame.stage_slot[5]$_SDFF_PN0_/QN to u_states.g_unit[0].g_position[31].field[61]$_DFF_P_/SI; 10 of 24193 endpoints miss
   fail hold/func/FF: -0.005291 ns (at least 0), u_update1.range_t_sum[14]$_DFF_P_/QN to u_states.g_unit[1].g_position[30].field[44]$_DFF_P_/SI; 22 of 24193 endpoints miss
   fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row rbf_part:routing:rules/Metal_Spacing/M4: remove the row

Against part-10, the wider input window removed the 268 failing port
registers, the bank gap the two spacing faults, the denser straps over the
coefficient memories the IR miss (0.45% VDD and 0.33% VSS against 0.5%, was
0.76% and 0.68%), and the slew margin at global route the 158 slew misses.
DRC, LVS, routing, electrical, clocks, power (46.4 mW), gatesim, bench,
coverage and mutants pass.

After the timing ECO
~~~~~~~~~~~~~~~~~~~~

The partition after its timing ECO (run part-11e, run record "Partition
second pass: port budgets, bank gap and coefficient grid") was signed off
without ``--record``, with the partition's slack rows taken out of
``signoff/pending`` before it started:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 372 s
   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.004631, recorded as -0.022095 (within 0.0182)
   SIGNOFF FAIL rbf_part (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Setup is +4.6 ps at SS and hold +3.0 ps at SS and +2.7 ps at FF, in both
modes. Every other check passes, DRC, LVS, routing, IR drop and mutants among
them. The record check fails because ``runs/signoff.csv`` holds the figures of
the run before the ECO.

A second run on the same database with ``--record`` wrote the new figures and
signed the partition off:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 319 s
   PASS  drc          3 of 3 items passed, 988 s
   PASS  routing      5 of 5 items passed, 1127 s
   PASS  ir           2 of 2 items passed, 1174 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rbf_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The mutants check passes with the same two survivors in control logic as
before (103 and 107, the specification's Verification section).

Top
---

.. code-block:: text

   SIGNOFF FAIL kahayan_rbf (not signed off): 24 passed; failed: ir, slack, clocks; open: electrical, levels

.. code-block:: text

   fail removal/shift/FF: -0.006091 ns (at least 0), rst_n to u_core_reset_sync.stage[1]$_DFF_PN0_/RESETN; 2 of 8 endpoints miss
   fail setup/func/SS: -0.033922 ns (at least 0), u_core_reset_sync.stage[1]$_DFF_PN0_/QN to u_register_file.curve_slope[57]$_SDFFE_PN0P_/D; 209 of 7822 endpoints miss, by 2.785 ns in all
   fail output_setup/func/SS: -9.7e-05 ns (at least 0), u_output_buffer.prefetch_read[0]$_SDFFE_PN0P_/QN to out_data[2]; 1 of 124 endpoints miss
   fail hold/func/SS: -0.013803 ns (at least 0), scan_in[16] to u_depth_gain.product_sum_row[96]$_DFF_P_/SI; 1 of 7818 endpoints miss
   fail hold/func/FF: -0.0056 ns (at least 0), u_line_table.load_record_held$_SDFFE_PN0P_/QN to u_line_table.u_memory.u_macro/addr_in[10]; 4 of 7818 endpoints miss
   fail slew/func/SS: 9 pins over; worst u_line_control.ready_count[6]$_SDFF_PN0_/D 0.4441 ns (at most 0.32)
   fail rbf_part: no run of its own has judged this GDS; see 'signoff help levels'

The clocks, ir and recovery items failed only on their pending rows: port
skew now passes (the prefetch registers at the mean, run record "Top clock
tree on the frozen outline"), and so does recovery, since ``ring_rst_n`` no
longer passes through hold buffers. The power check now runs the workload
with ``ring_clk`` at 10 ns and takes its power over the lane traffic that
follows the table load (from 146.9 us to the end at 168.1 us).

The IR drop of this run, 1.26% on VDD and 1.20% on VSS, left out the
partitions' own power: their run had not finished when the power check ran,
and the check counted them at what their timing views state, if anything
(22.1 mW in all). Once the partition's run had finished, ``--only power,ir``
on the same layout counted each partition at its own 46.39 mW:

.. code-block:: text

   PASS  power        4 of 4 items passed, 278 s
   PASS  ir           2 of 2 items passed, 596 s
   figures: power_mw=207.68

The drop is then 1.26% on VDD and 1.22% on VSS, against 1.5%. Trials on
top-7's layout with the partitions counted read 2.98% with one feed point a
bump and 1.99% with the feeds as pad footprints, both on the previous grid of
M8 and M9 straps every 21.6 um.

Our own checks
--------------

.. code-block:: text

   SCAN PASS rbf_part: 0 failed, 0 open
   SCAN PASS kahayan_rbf: 0 failed, 0 open
   CELLS PASS rbf_part: 0 failed, 0 open
   CELLS PASS kahayan_rbf: 0 failed, 0 open
   OPEN flat_timing/func/slow/setup: WNS -33.9 ps, TNS -3213.5 ps, extracted parasitics
   OPEN flat_timing/func/fast/hold: WNS -12.6 ps, TNS -2132.1 ps, extracted parasitics
   PASS flat_timing/shift/slow/setup: WNS 673.7 ps, TNS 0.0 ps, extracted parasitics
   OPEN flat_timing/shift/fast/hold: WNS -13.8 ps, TNS -2374.5 ps, extracted parasitics

Flat hold in func misses on lane inputs into ``u_part3``'s lane registers
(-12.6 ps), which the top's own run, timing the partition by its view, sees
met. Flat hold in shift misses at ``rst_n`` into the core reset synchronizer
(-12.2 ps), the same paths as the top's removal miss.
