First sign-off of the frozen design
===================================

We ran ``signoff run`` with every check on the routed partition of run part-10
and the routed top of run top-7, then our own checks on the routed netlists,
and flat timing on the netlists and SPEF that sign-off exported. The
partition was run twice: the first run failed its structure check on unread
inputs, which now stand under ``[[allow]]`` with their reason, and the second
recorded the figures in ``runs/signoff.csv``.

Partition
---------

.. code-block:: text

   SIGNOFF FAIL rbf_part (not signed off): 23 passed; failed: routing, ir, slack, electrical

.. code-block:: text

   fail setup/func/SS: -0.072677 ns (at least 0), prm_addr[5] to prm_addr_q[5]$_DFF_P_/D; 268 of 24193 endpoints miss, by 10.8 ns in all
   fail hold/func/FF: -0.00297 ns (at least 0), g_lane[15].u_frontend.line_start[7]$_SDFFE_PP0P_/QN to g_lane[12].u_frontend.written[4]$_SDFFE_PN0P_/SI; 16 of 24193 endpoints miss
   fail slew/func/SS: 158 pins over; worst _081759_/B 0.364 ns (at most 0.32)
   fail drop/VDD: 0.75971 % (at most 0.5), 5.32 mV at u_coef.u_coef1.u_macro (46.672, 180.576)
   fail drop/VSS: 0.67871 % (at most 0.5), 4.75 mV at u_coef.u_coef1.u_macro (46.672, 180.576)
   fail rules/Metal_Spacing/M4: 2 ... even_data0[0] and inst:u_odd0.u_sram.u_macro at 17.572 217.176 um

* Setup: the port registers of the ``prm_``, ``coef_`` and lane inputs,
  behind up to five hold buffers (``part_route.rst``). The next pass widens
  the input window.
* Slew: the 131 loads of one buffer net in the lane band. Repair after global
  route now keeps a 20% slew margin.
* IR drop: the coefficient memory in the spine, whose M4 bars reach the M6
  pins through two or three M5 straps. The SRAM grid needs denser straps
  there, and the 0.5% share of the partition leaves little room.
* Routing: the router's two spacing faults between banks that abut in a
  column. The banks need a gap.

A third run, with ``signoff/pending`` in place and the longer ``errors``
bench case, gave:

.. code-block:: text

   SIGNOFF OPEN rbf_part (not signed off): 24 passed; open: routing, ir, slack, electrical

Its mutants check caught all but two of the partition's draw (103, the
history writer's round-robin pointer, and 107, bit 12 of a lane position
after a late marker).

Structure, equivalence, crossings, the grid, placement, clocks, constraints,
exceptions, parasitics, corners, the bench on the final netlist (gatesim),
coverage, mutants, DRC and LVS passed. KLayout's DRC ran on 56 of the 279
windows of the die, which is what the command's deck does at this size, and
LVS traced metal to the cells' pins, since the kit has no LVS deck. The
mutants check passed with three survivors of the partition's own draw, two in
the lane front end and one in the recursion's carry logic.

Top
---

.. code-block:: text

   SIGNOFF FAIL kahayan_rbf (not signed off): 22 passed; failed: power, ir, slack, clocks, electrical, exceptions, levels

.. code-block:: text

   fail setup/func/SS: -0.35315 ns (at least 0), ring_rst_n to _26823_/A2; 108 of 7822 endpoints miss, by 6.358 ns in all
   fail recovery/func/SS: -0.1936 ns (at least 0), ring_rst_n to u_handshake_reset_sync.stage[1]$_DFF_PN0_/RESETN; 4 of 8 endpoints miss
   fail hold/func/SS: -0.015689 ns (at least 0), u_depth_gain.word_data[46]$_DFF_P_/QN to u_depth_gain.word_data[45]$_DFF_P_/SI; 6 of 7818 endpoints miss
   fail hold/func/FF: -0.00996 ns (at least 0), u_depth_gain.gain_sum[18]$_DFF_P_/QN to u_depth_gain.queue_gain[47]$_SDFFE_PN0P_/D; 9 of 7818 endpoints miss
   fail slew/func/SS: 192 pins over; worst place4620/A 0.4413 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.1442 ns (at most 0.04545), u_output_buffer.prefetch_data[298]$_DFFE_PP_/CLK at 0.8465, mean 0.7023; 179 of 401 port registers over
   fail paths: 2 of 18 exceptions match no path in any mode: set_max_delay at constraints/kahayan_rbf/shift.sdc:67, set_false_path at constraints/kahayan_rbf/shift.sdc:68
   fail period/ring_clk: the workload test=workload runs ring_clk at 0.8 ns, and the mode func signs it off at 10 ns
   error run: the workload's power is not known
   fail rbf_part: no run of its own has judged this GDS; see 'signoff help levels'

* Setup and recovery on ``ring_rst_n``: the flow constraints now time the
  ring reset's hold against ``ring_clk``, as the shift constraints do, and
  the flow added 37 hold buffers, about 470 ps at the slow corner, to reach
  the later core registers behind the scan bypass. They break the reset's
  one-period bound in func. The cure is in the constraints: in shift the
  reset is better timed against ``clk``, the later of the two clocks, which
  needs no such delay and keeps the ring side's setup easy at 10 ns.
* Port skew: the output buffer's port registers are clocked 144 ps after the
  mean. The balance of the tree stage was judged on placement estimates
  (``top_clock_tree.rst``), and the routed east strip came out later.
* Exceptions: scan mode bypasses the handshake reset synchronizer, so its
  bound in the shift constraints matched no path. It is gone.
* Power: the workload run clocks the ring at 0.8 ns to load its tables
  quickly. The power run needs the ring at 10 ns, which the bench does not
  yet take as a setting, and IR drop waits on it.

* Levels: the partition's own run must say PASS, or OPEN with its misses
  listed, on the same GDS. The partition's runs before this one came before
  ``signoff/pending`` existed; its third run says OPEN.

After the run the shift constraints time ``ring_rst_n`` against ``clk`` and
drop the handshake bound, and the flow constraints check the reset's hold
against ``clk`` too, so the next build adds no delay on that reset. Slack,
exceptions, constraints, clocks and crossings were run again on the same
database with these constraints: exceptions now pass, and one item is new,
``output_setup/shift/SS`` at -213 ps from ``ring_rst_n`` to ``ring_out``
through the 37 hold buffers that this database still has.

Lock, size, design, structure, equivalence, crossings, grid, bench,
parasitics, placement, corners, coverage, macros, constraints, SDC, routing,
LVS, gatesim, RTL, mutants, goals and DRC passed. The DRC deck ran on 313 of
the die's 1,564 windows, with the partitions' layout merged in. The run took
about 75 minutes on six threads, most of it in DRC. The die area figure is
154,010 um2.

Our own checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, routed netlists
     - pass: 4 partition chains of 2,969 and 2,970 flops, top chains 16 and 17
       of 1,591 and 1,592 flops, chain 18 of 63, and the 16 partition chains
       through the top
   * - reset known, RTL
     - pass: 22 control outputs known after reset
   * - cells, routed netlists
     - pass: SLVT 6.7% partition, 19.3% top, 8.0% block; no withdrawn cell
   * - flat timing, func, slow
     - fail: -353.2 ps setup, TNS -12.05 ns (the ring reset above)
   * - flat timing, func, fast
     - fail: -26.7 ps hold, TNS -1.76 ns (``scan_in[16]`` and ``out_ready``
       into the top's registers)
   * - flat timing, shift, slow
     - pass: +440.1 ps setup
   * - flat timing, shift, fast
     - fail: -22.5 ps hold, TNS -1.42 ns
