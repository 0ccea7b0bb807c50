First implementation of the mended RTL
======================================

Run impl-1 started ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a
checkout of the mended RTL (the tree of commit 21ec80e, whose history writer
differs from that commit only in a comment), with an empty ``build/``, to see
how both levels close before a release run. It reached the partition's final
database and its sign-off. The top was not built, because it needs the
partition's views.

Partition, stage by stage
-------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold FF (ps)
     - cells
     - seconds
   * - global placement
     - -102.7
     - -14,667
     -
     - 69,303
     - 291
   * - detailed placement
     - -6.4
     - -6.4
     -
     - 69,730
     - 334
   * - clock tree and repair
     - -7.0
     - -11.8
     - +3.8
     - 76,872
     - 87 and 299
   * - global route
     - -33.0
     - -284.0
     - +7.8
     - 76,955
     - 392
   * - detailed route (0 violations), fill, extraction
     - -14.4
     - -271.9
     - -6.5
     -
     - 2,925, 99 and 28
   * - ECO, second attempt
     - +3.1 (estimate after repair)
     - 0
     - +3.2
     - 51 cells changed
     - 2,962
   * - final, routed again
     - -22.9
     - -85.3
     - +2.9
     - 76,969
     - 187

The release's partition (run clean-8, on release 1.0's RTL) came out of the
same stages at +4.6 ps. The ten worst paths of the final report, all of which
miss, are the recursion update of ``u_states`` (``g_position[0]`` to
``g_position[31]``), whose RTL the mends did not touch. The endpoints behind
the rest of the TNS were not listed.

ECO stopped by rebuffering
--------------------------

The first attempt of the partition's ECO stopped in its setup repair:

.. code-block:: text

   [WARNING RSZ-0075] makeBufferedNet failed for driver _106223_/Y
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_106213_/Y' and net '_047139_' at grid (73815, 77235): found route to 1 pins, expected 2
   Error: eco.tcl, 215 RSZ-0074

Rebuffering builds its trees from the incremental global routes, and one net
of the update path had a route to one of its two pins. The release's runs
never met it. Commit 931bc80 takes rebuffering out of the partition's setup
repair, which then sized and swapped cells only:

.. code-block:: text

   [INFO RSZ-0051] Resized 38 instances: 3 up, 0 up match, 0 down, 35 VT
   [INFO RSZ-0043] Swapped pins on 90 instances.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 14 hold buffers.

``make signoff`` had stopped the whole run on the first attempt, so the ECO,
final stage, views and sign-off of the partition were run again by hand with
the change.

What it leaves
--------------

The repair left +3.1 ps on its estimates, short of its 5 ps margin, because
without buffers it had no more moves on the update path, whose cells were
already SLVT. The final database misses setup by 22.9 ps. Most of the 26 ps
between the two figures were never there: the repair had swapped pins on the
worst path and timed the swapped connections without their extracted wires
(run record "Implementation and sign-off of the mended RTL").

.. image:: impl1_rbf_part_route.png
   :alt: Routed partition of run impl-1

The routed partition of impl-1, drawn by ``flow/images.tcl`` from its final
database, with its four history banks in the middle and the logic above and
below them.

Partition sign-off
------------------

``signoff run signoff/rbf_part.toml --release`` on the final database passed
25 checks and failed four:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 12 pins over; worst _086171_/C 0.3219 ns (at most 0.32), _086190_/C 0.3219 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.022936 ns (at least 0), u_states.g_unit[1].g_position[0].field[47]$_DFF_P_/QN to u_states.g_unit[1].g_position[31].field[42]$_DFF_P_/D; 10 of 24291 endpoints miss, by 0.08526 ns in all
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=workload: fails from seed2, ones: BENCH FAIL out_valid high while the core is in reset (cycle 1, ring cycle 1)
   FAIL  record       15 of 17 items passed
           fail setup_slack_ns: -0.022936, recorded as 0.004631 (within 0.0182)
   SIGNOFF FAIL rbf_part (not signed off): 25 passed; failed: gatesim, slack, electrical, record

Hold at FF read +2.9 ps, power 46.6 mW, and IR drop, DRC, LVS, routing,
equivalence, crossings and the mutant draw passed. The gate-level failure is
the bench's: it counted the edges before its start as reset edges, so with
random initial state ``out_valid`` was judged at the first edge, before the
new reset synchronizer could clear it. The bench now counts those edges as out
of reset, and ``signoff run signoff/rbf_part.toml --only gatesim`` on the same
netlists with the mended bench passed 24 of 24 items. The record check compares against release 1.0's figures in
``runs/signoff.csv``, which stay until a new layout signs off. The next attempt has to win those picoseconds on
the update path before the ECO, or keep rebuffering in the ECO without the
routes that stopped it. The top, the kit-update ECO on the new layout, flat
timing and every own check on the new layout have not been run.
