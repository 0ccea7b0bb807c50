Clean rebuilds
==============

First clean rebuild (partial)
-----------------------------

We started ``make signoff THREADS=8`` in a fresh clone of commit a12737f, with
an empty ``build/`` and an empty HOME, to see whether the flow repeats the
recorded partition from committed files alone. The run was stopped at the
partition's timing ECO, after 1 h 49 min, because the top's ECO and sign-off
needed the memory that the ECO's routing takes (about 28 GB). It gave no
sign-off verdict.

Every stage report up to the extraction before the ECO is the same file as in
the build of run part-11, which ran stage by stage at the same thread count:

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
     - reports against part-11
   * - synthesis
     - 223
     - cell list identical
   * - floorplan and scan swap
     - 82
     -
   * - global placement
     - 594
     - identical
   * - detailed placement
     - 186
     - identical, and the netlist too
   * - clock tree and its repair
     - 101 and 454
     - identical
   * - global route
     - 435
     - identical
   * - detailed route
     - 3,584
     - identical (0 violations)
   * - fill and extraction
     - 125 and 37
     - the timing report on the extracted wires is identical

The synthesized netlist differs only in the source paths of its attributes,
which name the checkout's folder, and the databases differ in bytes that the
reports do not show. The partition's ECO, final
stage, views and sign-off, and the whole top, were not rebuilt in this run.

Second clean rebuild, to both verdicts
--------------------------------------

We ran ``make signoff THREADS=8`` again in a fresh clone of commit 1546694,
with an empty ``build/`` and an empty HOME. While the top was at its clock
tree stage, the clone was brought forward to commit 0f538bb, whose only flow
change is in the top's part of ``flow/eco.tcl`` (the two buffers and the
margins of run top-14), so that the top's ECO would use it. The partition had
been built by then.

The partition came out exactly as recorded. Its ECO report is the same file
as part-11e's, and its sign-off read SIGNOFF PASS (+4.6 ps setup, +2.7 ps hold
at FF, 46.4 mW). The top did not repeat top-8. Its global and detailed routes
from the frozen placement differ from those of top-8, which was built in
steps, and the ECO on them changed 697 cells where top-14 changed 591:

.. code-block:: text

   FAIL signoff kahayan_rbf: SIGNOFF FAIL kahayan_rbf (not signed off): 28 passed; failed: slack, clocks
   setup/func/SS -0.009399 ns (at least 0), out_ready to u_output_buffer.total_count[5]$_SDFF_PN0_/D; 2 of 7822 endpoints miss
   port_skew/func/SS/clk 0.055974 ns (at most 0.04545), u_output_buffer.prefetch_data[8]$_DFFE_PP_/CLK at 0.664, mean 0.72
   FAIL flat_timing/func/slow/setup: WNS -19.0 ps, TNS -58.4 ps, extracted parasitics
   FAIL flat_timing/func/fast/hold: WNS -4.8 ps, TNS -9.3 ps, extracted parasitics
   FAIL flat_timing/shift/fast/hold: WNS -7.7 ps, TNS -47.0 ps, extracted parasitics

.. list-table:: Top, stage by stage (top-14) and from the clean checkout
   :header-rows: 1

   * - figure
     - top-14
     - clean rebuild
   * - flow final, setup at SS
     - +5.7 ps
     - -7.8 ps (TNS -11.4 ps)
   * - flow final, hold at FF
     - +3.2 ps
     - +2.6 ps
   * - sign-off setup at SS
     - +5.4 ps
     - -9.4 ps
   * - sign-off hold at FF
     - +3.2 ps
     - +1.2 ps
   * - port skew at SS
     - pass
     - 56.0 ps against 45.5 ps
   * - flat timing
     - pass in both modes
     - misses in func (setup and hold) and shift (hold)

Scan shift, the reset check, the cell check and the partition's floorplan
check passed on the rebuilt netlists. The top's floorplan check was the last
step. Because the pull had given ``flow/eco.tcl`` a later date than the
partition's ECO database, that step began to rebuild the partition's ECO and
the top. The run was stopped at the top's clock tree, 7 h 13 min after its
start, so the top's floorplan check has no verdict from this run. The misses
stand in ``signoff/pending``. They come from the top's route, which the ECO
stage does not yet absorb with margin. A rebuilt top needs its own ECO pass,
and that has not been run.

Third clean rebuild, uninterrupted
----------------------------------

We ran ``make signoff THREADS=8`` once more in a fresh clone of commit
85d601a, with an empty ``build/`` and an empty HOME, on a newly installed
machine, and let it run to the end. It took 5 h 55 min, of which our own
checks after the two sign-off runs took 869 s.

.. code-block:: text

   PASS build rbf_part: part-final part-abstract
   PASS build kahayan_rbf: top-final
   PASS signoff rbf_part: SIGNOFF PASS rbf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   OPEN signoff kahayan_rbf: SIGNOFF OPEN kahayan_rbf (not signed off): 28 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, faults
   PASS SCAN rbf_part: 0 failed, 0 open
   PASS SCAN kahayan_rbf: 0 failed, 0 open
   PASS RESET_KNOWN kahayan_rbf: 0 failed, 0 open
   OPEN FLAT_TIMING func/slow: 0 failed, 1 open
   OPEN FLAT_TIMING func/fast: 0 failed, 1 open
   PASS FLAT_TIMING shift/slow: 0 failed, 0 open
   OPEN FLAT_TIMING shift/fast: 0 failed, 1 open
   PASS CELLS rbf_part: 0 failed, 0 open
   PASS CELLS kahayan_rbf: 0 failed, 0 open
   PASS FLOORPLAN rbf_part: 0 failed, 0 open
   FAIL FLOORPLAN kahayan_rbf: 1 failed, 0 open
   MAKE SIGNOFF FAIL: 15 items, 1 failed, 4 open

Both levels repeated the second rebuild figure for figure. The partition's
ECO changed 78 cells and its sign-off read +4.6 ps of setup at SS and +2.7 ps
of hold at FF, as in part-11e. The top's ECO changed 697 cells, its final
stage read -7.8 ps of setup (TNS -11.4 ps), and sign-off and flat timing gave
the same misses as before, which ``signoff/pending`` listed, so they read
open.

.. list-table:: Stage wall times (s)
   :header-rows: 1

   * - level
     - synthesis to placement
     - clock tree
     - global route
     - detailed route
     - fill, extraction and ECO
     - final, GDS, views
     - sign-off
   * - ``rbf_part``
     - 827
     - 507
     - 388
     - 3,501
     - 4,281
     - 509
     - 1,708 (beside the top's build)
   * - ``kahayan_rbf``
     - 477
     - 304
     - 785
     - 1,922
     - 2,790 (with the slew patch)
     - 226
     - 3,894

The one failure is our own floorplan check on the top's final database:

.. code-block:: text

   FAIL floorplan/kahayan_rbf/scan_chains: chain 16 ends at no port after 1215 flops, chain 17 ends at no port after 51 flops, 1917 scan flops on no chain, chains on clk hold 51 to 1215 flops

The check follows a chain from each flop's output through buffers and
inverters to the next scan input, but only eight cells deep. CI runs it on
the placed database, where that is enough. After the ECO's hold repair a scan
path of the top holds a longer string of hold buffers, and the trace stopped
there. The scan shift simulation on the same netlist passed every chain. The
trace now goes up to 64 cells deep, and on the same database the check
passes (chains of 1,591, 1,592 and 63 flops on ``clk`` and ``ring_clk``),
while its bad-input run still fails on every planted fault.

Fourth clean rebuild, with the port register clock step (clean-4)
-----------------------------------------------------------------

We ran ``make signoff THREADS=8`` in a fresh clone of commit 8e08725, with an
empty ``build/`` and an empty HOME, on a newly installed machine of 15 cores
and 48 GB. This commit carries the top ECO of top-17 (run record "Top timing
ECO", section "Port register clocks on the rebuilt route") and the floorplan
check that follows a scan chain 64 cells deep. The run took 4 h 36 min, with
a peak of 28.3 GB in the partition's detailed route.

.. code-block:: text

   PASS build rbf_part: part-final part-abstract
   PASS build kahayan_rbf: top-final
   PASS signoff rbf_part: SIGNOFF PASS rbf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   PASS signoff kahayan_rbf: SIGNOFF PASS kahayan_rbf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS SCAN rbf_part: 0 failed, 0 open
   PASS SCAN kahayan_rbf: 0 failed, 0 open
   PASS RESET_KNOWN kahayan_rbf: 0 failed, 0 open
   PASS FLAT_TIMING func/slow: 0 failed, 0 open
   OPEN FLAT_TIMING func/fast: 0 failed, 1 open
   PASS FLAT_TIMING shift/slow: 0 failed, 0 open
   OPEN FLAT_TIMING shift/fast: 0 failed, 1 open
   PASS CELLS rbf_part: 0 failed, 0 open
   PASS CELLS kahayan_rbf: 0 failed, 0 open
   PASS FLOORPLAN rbf_part: 0 failed, 0 open
   PASS FLOORPLAN kahayan_rbf: 0 failed, 0 open
   MAKE SIGNOFF OPEN: 15 items, 0 failed, 2 open

The partition repeated part-11e and clean-3 figure for figure (78 ECO cells,
+4.6 ps of setup at SS, +2.7 ps of hold at FF). The top's ECO repeated top-17
line for line (5 leaves delayed, 8 raised, 635 hold buffers, 722 changed
cells, 4 more in the patch stage), and its final stage read +13.4 ps of setup
and +3.0 ps of hold. Both levels read SIGNOFF PASS. The sign-off figures:

.. list-table:: Sign-off slack of clean-4 (ps), func mode
   :header-rows: 1

   * - level
     - setup SS
     - setup FF
     - hold SS
     - hold FF
     - port skew SS / FF (limit 45.5)
   * - ``rbf_part``
     - +4.6
     - +147.8
     - +3.0
     - +2.7
     - 26.1 / 19.7
   * - ``kahayan_rbf``
     - +15.9 (output budget), +19.9 at the registers
     - +116.0 (output budget)
     - +14.0
     - +0.25 (``out_ready`` to ``prefetch_count[1]``)
     - 33.6 / 35.6

Shift mode reads the same hold figures and +648 ps of setup at the top. The
top's TNS is 0 at every corner; its power on the workload is 207.3 mW and its
IR drop 1.14% (VDD) and 1.08% (VSS).

Flat timing passes setup in both modes (func +4.6 ps, shift +648.3 ps at the
slow corner) and misses hold at the fast corner:

.. code-block:: text

   OPEN flat_timing/func/fast/hold: WNS -5.9 ps, TNS -20.1 ps, extracted parasitics
   OPEN flat_timing/shift/fast/hold: WNS -7.6 ps, TNS -38.1 ps, extracted parasitics

Three endpoints miss in func mode, all from ``out_ready`` into the output
buffer's counters (``prefetch_count[1]`` -5.9 ps, ``total_count[1]`` -5.7 ps,
``prefetch_count[2]`` -2.3 ps). Shift mode adds ``ring_rst_n`` into the first
stage of its core-side synchronizer (-1.2 ps). The port budgets are taken
against the register whose clock arrives nearest the mean of all the
registers (``at_mean_arrival`` of the sign-off's SDC helpers). The top's
sign-off takes ``u_depth_gain.queue_gain[57]``, clocked at 425.6 ps at FF. In
the flat netlist the mean includes the partitions' 47,516 registers, and the
register chosen is one of ``u_part3``, clocked at 419.4 ps in func mode and
417.7 ps in shift mode. The inputs thus start 6.2 ps and 7.9 ps earlier in
flat timing, while the top's sign-off holds ``out_ready`` into
``prefetch_count[1]`` with +0.3 ps and ``ring_rst_n`` into its synchronizer
with +6.7 ps. Top-14 met flat hold only because its ECO gave these ports
wider margins on another route. The misses stand in ``signoff/pending``.

.. list-table:: Stage wall times of clean-4 (s)
   :header-rows: 1

   * - level
     - synthesis to placement
     - clock tree
     - global route
     - detailed route
     - fill, extraction and ECO
     - final, GDS, views
     - sign-off
   * - ``rbf_part``
     - 837
     - 442
     - 390
     - 3,042
     - 3,104
     - 267
     - 1,155 (beside the top's build)
   * - ``kahayan_rbf``
     - 313
     - 199
     - 458
     - 1,320
     - 2,682 (with the slew patch)
     - 178
     - 2,447

Our own checks after the two sign-off runs took 836 s.

Fifth clean rebuild, stopped (clean-5)
--------------------------------------

We started ``make signoff THREADS=8`` in a fresh clone of commit 5c7600a,
whose top ECO gave ``out_ready`` a 14 ps port margin (run record "Top timing
ECO", section "Flat hold at the output ready port and the partition
outputs"). While the partition's ECO routed at 28 GB, the sign-off of top-19
and two timing sessions of ours shared the 48 GB machine, and the kernel
killed the router:

.. code-block:: text

   Out of memory: Killed process 1538 (openroad.bin) total-vm:29305848kB, anon-rss:28207800kB
   make[1]: *** [flow/flow.mk:116: build/flow/rbf_part/5_4_eco.odb] Error 1
   FAIL build rbf_part: see build/checks/signoff/build_rbf_part.log

The partition's sign-off then failed on the missing layout, and we stopped
the run. Nothing in the repository changed for this. A partition run of
``make signoff`` needs about 28 GB of its own, so it now runs beside at most
one top trial.

Sixth clean rebuild, with the new partition views (clean-6)
-----------------------------------------------------------

We ran ``make signoff THREADS=8`` in a fresh clone of commit 8703520, with an
empty ``build/`` and an empty HOME. Before the partition's ECO began, the
clone was brought forward to commit 88512b2, which moves the top's port
margins into ``flow/top_eco_margins.tcl`` and leaves the partition's commands
as they were. The machine was not idle: a kit-update ECO trial and the
hand-off views ran beside it, and from the top's ECO on two top trials
(top-24, top-25) as well. The run took 291 min, and the machine's used memory
peaked at 43.2 GB with all of that counted.

.. code-block:: text

   PASS build rbf_part: part-final part-abstract
   PASS build kahayan_rbf: top-final
   PASS signoff rbf_part: SIGNOFF PASS rbf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL signoff kahayan_rbf: SIGNOFF FAIL kahayan_rbf (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults
   PASS SCAN rbf_part: 0 failed, 0 open
   PASS SCAN kahayan_rbf: 0 failed, 0 open
   PASS RESET_KNOWN kahayan_rbf: 0 failed, 0 open
   OPEN FLAT_TIMING func/slow: 0 failed, 1 open
   OPEN FLAT_TIMING func/fast: 0 failed, 1 open
   PASS FLAT_TIMING shift/slow: 0 failed, 0 open
   OPEN FLAT_TIMING shift/fast: 0 failed, 1 open
   PASS CELLS rbf_part: 0 failed, 0 open
   PASS CELLS kahayan_rbf: 0 failed, 0 open
   PASS FLOORPLAN rbf_part: 0 failed, 0 open
   PASS FLOORPLAN kahayan_rbf: 0 failed, 0 open
   MAKE SIGNOFF FAIL: 15 items, 1 failed, 3 open

The partition repeated clean-4 figure for figure (+4.6 ps setup at SS, +2.7 ps
hold at FF, 78 cells changed by its ECO). The top was built with the new
partition views from the floorplan on, so its placement met the views' input
slew budgets, and its ECO needed 88 slew buffers and 71 hold buffers, where
top-23 on clean-4's route had needed 636 and 648. Its misses:

.. code-block:: text

   fail slew/func/SS: 14 pins over; worst slew_patch_012167/A 4.884 ns (at most 0.32)
   fail setup/func/SS: -0.005869 ns (at least 0), u_depth_gain.gain_operand[50]$_SDFFE_PN0P_/QN to u_depth_gain.product_sum_row[89]$_DFF_P_/D
   OPEN flat_timing/func/slow/setup: WNS -5.9 ps, TNS -5.9 ps, extracted parasitics
   OPEN flat_timing/func/fast/hold: WNS -2.0 ps, TNS -2.0 ps, extracted parasitics
   OPEN flat_timing/shift/fast/hold: WNS -2.8 ps, TNS -4.8 ps, extracted parasitics

* The slew patch had put a buffer at each of the partitions'
  ``frame_samples[1:0]``, which the views now give a 100 ps budget. Those
  inputs are constant, and synthesis hangs them with every other constant of
  the top on one tie cell, whose net crosses the die. Its wire gave the
  buffers' inputs 4.9 ns of slew.
* The depth gain's multiplier path lost its 5 ps of setup margin when the
  ECO routed every wire again.
* Flat hold missed at ``prefetch_read[1]`` from ``out_ready`` (-2.8 ps, which
  the ECO had left with 3.1 ps over its 14 ps margin) and at two lanes of
  ``u_part0`` in ``shift`` (-0.4 ps).

The slew patch now takes all three (run record "Top timing ECO on the
signed-off partition").

.. list-table:: Stage wall times and peak memory (clean-6)
   :header-rows: 1

   * - stage
     - ``rbf_part``
     - ``kahayan_rbf``
   * - synthesis to placement
     - 693 s
     - 374 s
   * - clock tree
     - 398 s
     - 243 s
   * - global route
     - 333 s
     - 778 s
   * - detailed route
     - 2,737 s, 22.6 GB
     - 1,430 s, 12.2 GB
   * - fill, extraction, ECO
     - 3,178 s, 28.4 GB
     - 1,962 s, 14.2 GB
   * - slew patch
     -
     - 1,095 s, 15.0 GB
   * - final, GDS, views
     - 356 s
     - 205 s
   * - sign-off
     - 1,310 s, 13.3 GB (beside the top's build)
     - about 48 min

The partition's detailed route ran on jemalloc and peaked at 22.6 GB. Its
ECO, which routes every signal wire again, ran on glibc and peaked at
28.4 GB; it now runs on jemalloc too, which has not yet been measured.

Seventh clean rebuild (clean-7)
-------------------------------

We ran ``make signoff THREADS=8`` in a fresh clone of commit b22dd08, with an
empty ``build/`` and an empty HOME. After the partition's ECO, and before the
top's slew patch began, the clone was brought forward to commit 46c4a9c,
which gives the partitions' scan inputs 12 ps of hold margin in the slew
patch in place of 6 and adds the kit-update ECO to the make recipe. The make
that was running had already read its recipe, so this run built and signed
off the frozen levels only, with b22dd08's order of steps and 46c4a9c's slew
patch. Top trials (the sign-off of top-28) and the kit-update ECO of kit-4
shared the machine. The run took 276 min, and the machine's used memory
peaked at 36.7 GB with all of that counted. Every item passed:
``MAKE SIGNOFF PASS: 15 items, 0 failed, 0 open``.

.. list-table:: Verdicts of clean-7
   :header-rows: 1

   * - item
     - verdict and figures
   * - build ``rbf_part``, build ``kahayan_rbf``
     - PASS, both to GDS and views
   * - sign-off ``rbf_part``
     - SIGNOFF PASS, 29 checks; setup +4.631 ps at SS, hold +2.742 ps at FF (clean-6 read the same)
   * - sign-off ``kahayan_rbf``
     - SIGNOFF PASS, 30 checks; setup +6.234 ps at SS, hold +3.013 ps at FF, cell area 4,136.7 um2, 207.1 mW on the workload
   * - scan shift, both levels
     - PASS
   * - reset check
     - PASS
   * - flat timing, ``func``
     - PASS: setup +4.6 ps at SS; hold +3.2 ps at SS, +2.5 ps at FF
   * - flat timing, ``shift``
     - PASS: setup +677.4 ps at SS, +790.8 ps at FF; hold +13.0 ps at SS, +1.1 ps at FF
   * - cells, both levels
     - PASS, no withdrawn cell
   * - floorplan, both levels
     - PASS

Flat timing ran on the sign-off command's netlists and SPEF of both levels.
Its hold at FF in ``shift`` (+1.1 ps) stands where top-28, with 6 ps of
margin at the scan inputs, read -0.6 ps: the 12 ps margin of 46c4a9c took
it. The top's final stage read +3.6 ps of setup and +3.0 ps of hold with
31,020 cells. Its slew patch found -1.8 ps of hold at FF on the routed
database with the port margins, put in 57 hold buffers, changed 79 cells in
all and routed 156 nets again with no router violation left.

The partition's ECO routed all 76,992 signal nets again after 68 hold
buffers and 11 resized cells, on jemalloc, and peaked at 25.4 GB (28.4 GB on
glibc in clean-6). Its detailed route peaked at 22.6 GB, as in clean-6.

.. list-table:: Stage wall times and peak memory (clean-7)
   :header-rows: 1

   * - stage
     - ``rbf_part``
     - ``kahayan_rbf``
   * - synthesis to placement
     - 838 s
     - 437 s
   * - clock tree
     - 406 s
     - 288 s
   * - global route
     - 336 s
     - 722 s
   * - detailed route
     - 2,536 s, 22.6 GB
     - 1,453 s, 12.2 GB
   * - fill, extraction, ECO
     - 2,887 s, 25.4 GB
     - 1,730 s, 14.3 GB
   * - slew patch
     -
     - 1,124 s, 14.4 GB
   * - final, GDS, views
     - 385 s
     - 214 s
   * - sign-off
     - 1,331 s, 13.3 GB (beside the top's build)
     - 2,500 s, 13.8 GB

Eighth clean rebuild, the release run (clean-8)
-----------------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 5a2b95c, with an empty ``build/`` and an empty HOME, on an otherwise
idle machine: MAKE SIGNOFF PASS, 29 items, in 322 min, with the frozen levels,
the kit-update ECO at both levels and our own checks on both sets of views.
The frozen levels repeated clean-7's sign-off figures. Its verdicts, figures
and stage times are in the run record "Release 1.0 run".
