Kit update
==========

The kit release withdraws every fractional-drive cell and every SLVT
sequential cell, and raises wire capacitance by 10% on M1 to M3 and by 6% on
M4 to M7 (run record "Kit release technology setup"). The ECO works on the
frozen final databases of both levels, with one partition master for the four
placements, and must leave no withdrawn cell, sign off at the same limits
with the new capacitance and change under 6% of each level's instances.

The frozen databases are those of clean-6, the sixth clean rebuild
(``make signoff THREADS=8`` of commit 88512b2 in a clone of its own), which
the ECO only reads. Each run below is ``make part-kit-eco`` or
``make top-kit-eco`` at four threads on a checkout of this branch, followed by
``signoff run`` on ``signoff/rbf_part_eco.toml`` or
``signoff/kahayan_rbf_eco.toml`` into ``build/signoff/rbf_part_eco`` or
``build/signoff/kahayan_rbf_eco``.

Partition (kit-1)
-----------------

With the release's Liberty and extraction rules, the frozen partition misses
setup at SS by 9.9 ps on the history bank's write data, and 20 load pins of
one broadcast net stand 2.4 to 2.7 ps over the 320 ps slew limit. Hold and
the withdrawn cells are clean:

.. code-block:: text

   FIGURE wns_slow_ps -9.9
   FIGURE tns_slow_ps -15.4
   FIGURE hold_fast_ps 3.6
   FIGURE slew_misses 20
   FIGURE withdrawn_release 0
   [INFO FLW-0121] 76547 cells in the frozen database, 0 nets of two pins or more without a wire
   [INFO FLW-0125] 0 withdrawn cells: 0 replaced in place, 0 with new routes

Vt swaps alone closed both. Four cells on the late paths went from RVT to
LVT and the broadcast net's driver from LVT to SLVT, all by ``swapMaster``
on the routed database. Setup then stood at +0.6 ps and nothing was left for
the incremental route, so no wire was touched:

.. code-block:: text

   [INFO FLW-0131] Vt swaps: 4 cells, setup 0.6 ps at SS
   [INFO FLW-0132] Vt swaps: 5 cells in all, 0 slew and capacitance misses left
   [INFO FLW-0127] after Vt swaps: setup 0.6 ps, hold 2.7 ps, 0 slew and 0 capacitance misses
   FIGURE nets_rerouted 0
   FIGURE unwired_nets 0

.. list-table:: Cells changed in kit-1
   :header-rows: 1

   * - instance
     - frozen
     - ECO
   * - ``_078695_``
     - ``NAND2x1_ASAP7_75t_R``
     - ``NAND2x1_ASAP7_75t_L``
   * - ``_126510_``
     - ``AO32x1_ASAP7_75t_R``
     - ``AO32x1_ASAP7_75t_L``
   * - ``_129088_``
     - ``AO222x2_ASAP7_75t_R``
     - ``AO222x2_ASAP7_75t_L``
   * - ``place7291``
     - ``BUFx6f_ASAP7_75t_L``
     - ``BUFx6f_ASAP7_75t_SL``
   * - ``place8067``
     - ``BUFx10_ASAP7_75t_L``
     - ``BUFx10_ASAP7_75t_SL``

The worst endpoint kept +0.6 ps because every cell left on its path was
already SLVT or a flop, and the swaps aim at 5 ps. The final stage's own
extraction with the release's rules read the same figures as the ECO
session, since Vt swaps keep every wire. The new LEF is the same file as the
frozen one, and the count passed:

.. code-block:: text

   NOTE kit_eco/rbf_part/kinds: 0 added, 0 removed, 5 resized (5 Vt swaps), 0 moved
   PASS kit_eco/rbf_part/changed: 5 of 76547 instances changed (0.007%), limit under 6%

The sign-off command read every check as passed but ``record``, which had no
row for the new configuration. The run was repeated with ``--record``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 246 s
   PASS  slack        36 of 36 items passed, 822 s
   PASS  goals        2 of 2 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for rbf_part_eco: run once with --record, and commit it
   SIGNOFF FAIL rbf_part_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The second run, with ``--record``, read SIGNOFF PASS in 2,261 s at
``-j 4`` (13.3 GB peak), and its figures are the rows of
``runs/signoff.csv`` for ``rbf_part_eco``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        2 of 2 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rbf_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``[frozen]`` table holds ports, pins, pin order, outline, logic,
placement and clock tree to the frozen database, and each reads 0 changes.
Its figures give 5 cells resized and no net rerouted, which the goal takes
as 0.0065% of the 76,541 placed cells. Sign-off extracted 83.145 pF of wire
capacitance, the release figure of run release-tech-1 to the femtofarad.

Top (kit-2, kit-3)
------------------

The top takes the partition's new views from kit-1. Its frozen database
already missed sign-off under the kit: clean-6's own sign-off of it failed
setup by 5.9 ps in the depth gain and the slew limit at eight buffers that
its slew patch had put on the partitions' ``frame_samples`` inputs. These
buffers hang on ``scan_out_16_tie``, the net of the one ``TIELO`` cell of
the top, which also ties 28 data inputs of the output buffer SRAM and the
tied scan outputs, and their inputs see 4.9 ns of transition. With the
release the setup miss grows to 20.0 ps:

.. code-block:: text

   FIGURE wns_slow_ps -20.0
   FIGURE tns_slow_ps -76.4
   FIGURE hold_fast_ps 0.6
   FIGURE slew_misses 16
   FIGURE withdrawn_release 0
   [INFO FLW-0121] 30964 cells in the frozen database, 0 nets of two pins or more without a wire
   [INFO FLW-0125] 0 withdrawn cells: 0 replaced in place, 0 with new routes

In kit-2, 18 Vt swaps took setup to -5.5 ps and 2 more cleared the two
``coef_data`` slew misses. The incremental route then took the rest: the slew
repair put 6 buffers on 7 nets, and the setup repair upsized 19 cells and
swapped 14 more by Vt, on nets that were routed again:

.. code-block:: text

   [INFO FLW-0131] Vt swaps: 18 cells, setup -5.5 ps at SS
   [INFO FLW-0132] Vt swaps: 20 cells in all, 14 slew and capacitance misses left
   [INFO RSZ-0038] Inserted 6 buffers in 7 nets.
   [INFO RSZ-0051] Resized 33 instances: 19 up, 0 up match, 0 down, 14 VT
   [INFO FLW-0128] 37 new or resized cells, 79 nets to route again
   [INFO DRT-0199]   Number of violations = 398.
   [INFO DRT-0199]   Number of violations = 0.
   FIGURE unwired_nets 0

The router's first pass over the whole block left 398 violations and its
later passes cleared them. The stage took 1,750 s, most of it in detailed
route, with 11.8 GB at most. The final stage read +6.6 ps of setup at SS and
+0.6 ps of hold at FF, but 15 slew misses were left: the buffers of the slew
repair had been sized on estimated wires, and the eight slew-patch buffers
still read 0.48 to 5.0 ns at their inputs, with the ``frame_samples`` pins
of ``u_part1`` to ``u_part3`` over their 100 ps budget behind them. The count
passed (57 of 30,964 instances, 0.184%: 6 added, 51 resized of which 34 by
Vt, 4 moved). kit-2 was not signed off.

kit-3 gives each load of a tie net that is over the slew limit a tie cell of
its own beside it, inside the incremental route and before the slew repair,
which now keeps a 20% margin.

In kit-3 the Vt swaps repeated kit-2's, and the eight slew-patch buffers
each got a ``TIELO`` beside them. The estimates then showed no slew miss,
so the slew repair did not run:

.. code-block:: text

   [INFO FLW-0133] 8 loads of tie nets given a tie cell of their own
   [INFO RSZ-0051] Resized 33 instances: 19 up, 0 up match, 0 down, 14 VT
   [INFO FLW-0128] 39 new or resized cells, 76 nets to route again

The detailed route left 299 violations after its first pass and none after
its last (25 min 51 s, 12.0 GB at most). Right after fill the kernel killed
the session for want of memory, while other runs shared the machine:

.. code-block:: text

   Out of memory: Killed process 2034 (openroad.bin) total-vm:12163160kB, anon-rss:11831896kB
   5_kit_eco.odb 1729.59 s 12328844 kB

Kit-3 therefore has no database, final figures, count or sign-off.

Top on top-28 (kit-4)
---------------------

Kit-4 ran ``make top-kit-eco`` at commit 46c4a9c on the final database of
top-28, whose slew patch had mended the tie net and the ``frame_samples``
inputs (run record "Top timing ECO on the signed-off partition"), with the
partition's ECO of kit-3, which had repeated kit-1 figure for figure. Under
the release the frozen top missed setup at SS by 11.3 ps (TNS -23.7 ps), held
+3.5 ps at FF and had 2 slew misses and no withdrawn cell.

Twelve Vt swaps took setup to -5.4 ps. The repair inside the incremental
route then resized 40 cells (20 up, 20 by Vt), and 37 new or resized cells
left 77 nets to route again. The router's first pass over the block left 260
violations and its last none. The stage took 1,771 s and 12.5 GB at most.
The final stage read +7.6 ps of setup at SS, +7.3 ps of hold at SS and +3.4
ps at FF, with no slew or capacitance miss. The count passed: 49 of 31,019
instances changed (0.158%), 0 added, 0 removed, 49 resized (31 by Vt), 5 of
them moved as well.

The partition's sign-off on kit-3's files read SIGNOFF PASS with 30 checks
(``record`` compared this time): setup +0.561 ps at SS, hold +3.627 ps at
FF, 0.0065% of the cells changed, in 2,416 s at ``-j 4`` with 13.3 GB. The
top's sign-off, with ``--record`` since ``runs/signoff.csv`` had no row for
``kahayan_rbf_eco``, read SIGNOFF PASS with 30 checks: setup +8.259 ps at
SS, hold +3.445 ps at FF, 0.174% of the cells changed by the command's own
count, 207.8 mW on the workload, in 2,810 s at ``-j 8`` with 16.0 GB.

Our own checks on kit-4's netlists: scan shift passed at both levels, the
cells check found no withdrawn cell at either level, and the floorplan check
passed at both. Flat timing with the release's Liberty and the sign-off
command's SPEF of both ECO levels:

.. list-table:: Flat timing of kit-4 under the release (ps)
   :header-rows: 1

   * - mode
     - setup at SS
     - setup at FF
     - hold at SS
     - hold at FF
   * - ``func``
     - +0.6
     -
     - +5.0
     - +0.6
   * - ``shift``
     - +675.4
     - +789.9
     - +17.1
     - **-1.2** (TNS -2.6)

The hold misses are at ``scan_in[0]``, ``scan_in[2]`` and ``scan_in[1]`` of
``u_part0``, the same inputs as top-28's frozen miss (-0.6 ps): top-28's
slew patch gave them 6 ps of margin, and the ECO's wire capacitance takes
another 0.6 ps. The frozen top of clean-7, whose patch gives them 12 ps,
passed flat timing there by +1.1 ps; the ECO has not yet run on that top.

Release run (clean-8)
---------------------

The release run built the ECO at both levels from a clean checkout on the
frozen databases that it had just built, signed off all four configurations
with ``--release`` and ran our own checks on the ECO's views, all of which
passed (run record "Release 1.0 run"). The partition's ECO repeated kit-1.
The top's ECO began from a frozen top whose slew patch gives the scan inputs
12 ps, and needed 11 Vt swaps, 41 resized cells and 79 rerouted nets; 49 of
31,026 instances changed (0.158%). Its sign-off read +8.263 ps of setup and
+3.446 ps of hold at FF, and flat timing under the release +0.3 ps of hold at
FF in ``shift``, at the lanes. The before and after figures of that run are
in the run record "Release 1.0 run"; the table below gives the trials.

Before and after
----------------

.. list-table:: Kit-update ECO, figures of the flow's own timing with the release's Liberty and rules (ps)
   :header-rows: 1

   * - figure
     - rbf_part frozen
     - rbf_part kit-1
     - kahayan_rbf frozen (clean-6)
     - kahayan_rbf kit-2
     - kahayan_rbf frozen (top-28)
     - kahayan_rbf kit-4
   * - setup WNS at SS
     - -9.9
     - +0.6 (sign-off +0.56)
     - -20.0
     - +6.6
     - -11.3
     - +7.6 (sign-off +8.26)
   * - setup TNS at SS
     - -15.4
     - 0
     - -76.4
     - 0
     - -23.7
     - 0
   * - hold at SS
     - +2.7
     - +2.7 (sign-off +4.0)
     - +7.3
     - +7.9
     - not recorded
     - +7.3
   * - hold at FF
     - +3.6
     - +3.6 (sign-off +3.6)
     - +0.6
     - +0.6
     - +3.5
     - +3.4 (sign-off +3.45)
   * - slew misses
     - 20
     - 0
     - 16
     - 15
     - 2
     - 0
   * - capacitance misses
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - withdrawn cells
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - cells added
     -
     - 0
     -
     - 6
     -
     - 0
   * - cells resized (of which Vt swaps)
     -
     - 5 (5)
     -
     - 51 (34)
     -
     - 49 (31)
   * - cells moved or removed
     -
     - 0
     -
     - 4 moved
     -
     - 5 moved (also resized), 0 removed
   * - share of the frozen instances
     -
     - 0.007% of 76,547
     -
     - 0.184% of 30,964
     -
     - 0.158% of 31,019

The frozen columns are the ECO sessions' figures before any change. The
instance counts take every cell but fill and taps, with each macro and each
partition placement as one. The partition's withdrawn cells and SLVT share
were also checked by ``make cells-check``'s script on kit-1's netlist: 0
withdrawn, 5,279 of 76,541 cells SLVT (6.9%).

What failed on the way
----------------------

Before the runs above, the round was tried on a small routed test block
(one flop and 80 buffers, built in a scratch folder and not kept). Three
sessions stopped there, and the script was changed for each:

* ``swapMaster`` on a withdrawn cell, which has no Liberty view, stopped the
  session in the timer's callback (``sta::equivCellsArcs``). Such a cell is
  now destroyed and made again under its name.
* ``repair_timing`` with Vt moves alone, outside
  ``global_route -start_incremental``, stopped the session in
  ``grt::GlobalRouter::addDirtyNet``. The Vt swaps are therefore made by
  ``swapMaster`` from the script, which also keeps the SPEF of every net.
* ``get_property is_clock`` on a port stopped the session, so the path walk
  tests for ports first.

The first sign-off of kit-1 failed only ``record``, for want of a row, and
the rerun with ``--record`` passed. Kit-2 left 15 slew misses after the real
routes, as above. Since ``flow/kit_eco.tcl`` is an input of both levels'
stages, the change for kit-3 also ran the partition's stages again. They
repeated kit-1 figure for figure, but their files are new; kit-4 signed them
off. Kit-4's flat timing under the release missed hold in ``shift`` at FF by
1.2 ps, on a top whose slew patch gave the scan inputs half the margin that
the current patch gives.

Not checked
-----------

* The reset check reads the RTL, which the ECO keeps, so it was not run on
  the ECO netlists.
* No withdrawn cell was found at either level, so the replacement was only
  exercised on ``tests/cases/checks/withdrawn_cells.v`` in a scratch session,
  where ``NAND2xp33_ASAP7_75t_R`` became ``NAND2x1_ASAP7_75t_R`` (new routes)
  and ``DFFHQNx1_ASAP7_75t_SL`` became ``DFFHQNx1_ASAP7_75t_L`` (in place).
