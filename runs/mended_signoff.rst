Implementation and sign-off of the mended RTL
=============================================

Run clean-9 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh
clone of commit 0c0c7d4, with an empty ``build/`` and an empty ``HOME``. It
builds both levels of the mended RTL from the RTL to GDS, applies the
kit-update ECO at both levels, signs off all four configurations and runs the
project's own checks. It started at 03:55 and ran alone on the machine
except for one run of ``.ci/run`` in its first 20 minutes and the sign-off
runs described below.

Why impl-1's ECO lost setup
---------------------------

Run impl-1 (run record "First implementation of the mended RTL") ended 22.9 ps
short on the recursion update of ``u_states``, after an ECO whose repair had
read +3.1 ps. Two readings of impl-1's own databases, one path at a time with
OpenSTA at SS and the flow SDC, show where the picoseconds went:

* Extracted before the ECO (``5_3_fill.odb`` with the ECO's SPEF), the worst
  path, ``g_position[0].field[47]`` to ``g_position[31].field[42]`` of unit 1,
  read -12.9 ps. After the ECO (``6_final.odb`` with its SPEF) the same path
  read -22.9 ps through the same 26 cells, every one of the same master.
* 17 of those cells had their inputs swapped by the repair. A swapped pin has
  no node in its net's extracted wires, so the repair timed the swapped
  connections without their wires and read gains that the new routes did not
  give. The other cells kept their delays within 1 to 2 ps.

The ECO therefore no longer swaps pins at either level (commit 0c0c7d4). The
same ECO on impl-1's filled database, stopped before routing, then resized
34 cells (31 of them by Vt), put 10 buffers on slew misses and 14 on hold, and
left the update path at -12.9 ps: sizing has nothing left to give it.

Delaying the recursion tails
----------------------------

The update runs from the head of each unit's ring (position 0) into its tail
(position 31) through about 25 SLVT cells, and it was impl-1's worst path at
every stage. The tail feeds only position 30, through the ring's one-place
shift, which has most of the period to spare. Since commit 0c0c7d4 the tree
stage puts buffers in front of each tail's clock gate, one at a time, until
the gate's clock comes at least 35 ps later at SS. A trial of the changed tree
stage and global route on impl-1's tree gave the same figures as clean-9
below, which rebuilt that tree exactly: two ``BUFx2`` a tail, 41.6 ps (unit 0)
and 43.2 ps (unit 1) later, setup +8.8 ps after the tree stage against
-7.0 ps, and 6,153 hold buffers against 6,030.

The later capture costs hold on the short paths from the head into the tail.
Hold repair puts some of its buffers on the head registers' outputs, where the
update path also starts: the worst path of clean-9's partition, from
``g_position[0].field[25]`` of unit 1, begins with two hold buffers of 57 ps
together. It still met setup, by 2.0 ps extracted and 9.0 ps after the ECO.

Partition, stage by stage
-------------------------

.. list-table:: ``rbf_part`` in clean-9 (flow figures: setup at SS, hold at FF)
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
     - 386
   * - detailed placement
     - -6.4
     - -6.4
     -
     - 69,730
     - 360
   * - clock tree, before repair
     - -36.9
     - -856
     -
     - 70,832
     - 71
   * - tails delayed, repair
     - +8.8
     - 0
     - +3.8
     - 76,995
     - 316
   * - global route
     - -14.0
     - -14.0
     - +8.0
     - 77,081
     - 322
   * - detailed route (0 violations), fill, extraction
     - +2.0
     - 0
     - -6.1
     -
     - 3,263, 134 and 44
   * - ECO: 9 slew buffers, 2 cells to a faster Vt, 20 hold buffers, every
       signal wire routed again (0 violations)
     - +8.8 (estimate after repair)
     - 0
     - +3.0
     - 31 cells changed
     - 3,454
   * - final
     - +9.0
     - 0
     - +2.2
     - 77,110
     - 203

Up to the tree the stages repeat impl-1 exactly. Detailed routing peaked at
22.5 GB and the ECO at 25.5 GB. The global-route figure is one endpoint, the
tail register ``g_position[31].field[42]`` of unit 1 behind the two hold
buffers above; the next endpoint read +2.5 ps.

Partition sign-off
------------------

``make signoff`` signed the partition off with ``--release`` as soon as its
views were written (1,590 s, 13.3 GB). Every check of the design passed, and
the verdict was SIGNOFF FAIL on three items that were the project's files,
not the design:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row rbf_part:electrical: remove the row
   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row rbf_part:slack: remove the row
   FAIL  record       16 of 17 items passed
           fail wire_length_um: 4.5095e+05, recorded as 4.6116e+05 (within 9.22e+03)
   SIGNOFF FAIL rbf_part (not signed off): 26 passed; failed: slack, electrical, record

The two pending rows were impl-1's misses, and the recorded figures were
release 1.0's. Commit fdbd9e3 removed the partition's pending rows, and
``signoff run signoff/rbf_part.toml --record`` on the same build read
SIGNOFF PASS (28 checks) and wrote the partition's rows of
``runs/signoff.csv``. The sign-off command refuses ``--record`` together
with ``--release``, so a second run with ``--release`` alone judged the
recorded figures.

Top, stage by stage
-------------------

.. list-table:: ``kahayan_rbf`` in clean-9 (flow figures: setup at SS, hold at FF)
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold FF (ps)
     - cells
     - seconds
   * - global placement
     - -36.4
     - -680
     -
     - 26,467
     - 261 (with placement)
   * - detailed placement
     - +2.2
     - 0
     -
     - 26,685
     -
   * - clock tree and repair
     - +2.1
     - 0
     - +8.7
     - 30,711
     - 263
   * - global route, before and after repair
     - -68.0, -32.8
     - -599, -80.5
     - +1.2
     - 31,754
     - 940
   * - detailed route (0 violations), fill, extraction
     - -36.1
     - -126.0
     - -8.8
     -
     - 939 (killed, see below) and 1,542; 134 and 15
   * - ECO: 106 slew buffers, 10 cells resized, 512 hold buffers, every
       signal wire routed again (0 violations)
     - +5.1 (estimate after repair)
     - 0
     - +3.0
     - 633 cells changed
     - 1,570
   * - slew patch: 18 load pins over the slew limit (8 on the tie net),
       2 cells resized, 34 hold buffers, new cells' nets routed again
     - -21.6 before, +4.9 estimate after
     -
     - -1.1 before, +3.0 after
     - 56 cells new or resized
     - 1,092
   * - final
     - +8.2
     - 0
     - +3.4
     - 32,431
     - 153

The worst path at global route, -32.8 ps, is the mended line control's
frame condition: ``sample_written[3]`` into ``output_index[3]`` and
``line_count[7]``, through the 24-bit position comparison of the lines-far-ahead
mend. After the ECO's new routes the worst endpoint was
``u_line_control.next_line_start[15]`` at -21.6 ps, which the slew patch took
to +4.9 ps by sizing two cells. The ECO and the patch no longer swap pins.

The top's first detailed route was killed by the kernel's out-of-memory
handler 939 s in (``Out of memory: Killed process ... (openroad.bin)``, 10.6 GB
resident), while two sign-off runs of the partition that were started outside it
beside ``make signoff`` held about 13 GB each. ``make signoff`` then signed the
unbuilt top off (a run that was then stopped) and built it again in the
top's ECO step, from the stage that had failed; the second detailed route
took 1,542 s and 11.4 GB.

Kit-update ECO
--------------

.. list-table:: Kit-update ECO of clean-9 (release Liberty and extraction rules)
   :header-rows: 1

   * - figure
     - ``rbf_part_eco``
     - ``kahayan_rbf_eco``
   * - setup at SS before the ECO, under the release
     - -6.4 ps (TNS -7.2 ps)
     - -24.2 ps (TNS -26.1 ps)
   * - setup at SS after, flow figure
     - +6.3 ps
     - +0.4 ps
   * - hold at FF after, flow figure
     - +3.1 ps
     - +2.1 ps
   * - slew misses before and after
     - 0 and 0
     - 0 and 0
   * - instances changed (``flow/kit_eco_count.tcl``)
     - 2 of 77,116 (0.003%), both Vt swaps
     - 2 of 32,437 (0.006%), both Vt swaps
   * - withdrawn cells left
     - 0
     - 0

Verdicts
--------

``make signoff`` ended after 364 min with 46.0 GB of the machine's memory used
at most, most of it by the sign-off runs started beside it:

.. code-block:: text

   FAIL build kahayan_rbf: see build/checks/signoff/build_kahayan_rbf.log
   FAIL signoff rbf_part: SIGNOFF FAIL rbf_part (not signed off): 26 passed; failed: slack, electrical, record
   FAIL signoff rbf_part_eco: SIGNOFF FAIL rbf_part_eco (not signed off): 29 passed; failed: record
   FAIL signoff kahayan_rbf: (stopped by hand; the top was not yet built)
   FAIL signoff kahayan_rbf_eco: SIGNOFF FAIL kahayan_rbf_eco (not signed off): 30 passed; failed: levels
   MAKE SIGNOFF FAIL: 29 items, 5 failed, 0 open

Every own check on the release views passed (scan shift, flat timing, cells,
both floorplan checks). The frozen views' scan shift, cell and flat timing
checks had run before the frozen top had a sign-off netlist and failed on the
missing file; they were run again outside make on the same views once it existed,
and passed, as did the reset check and both floorplan checks in the run
itself. Flat timing, worst slack with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - views
     - ``func`` setup SS
     - ``func`` hold SS, FF
     - ``shift`` setup SS
     - ``shift`` hold SS, FF
   * - frozen (kit Liberty)
     - +9.0 ps
     - +4.4 ps, +2.2 ps
     - +649.6 ps
     - +4.4 ps, +2.2 ps
   * - kit-update ECO (release Liberty)
     - +0.4 ps
     - +7.1 ps, +2.1 ps
     - +646.7 ps
     - +12.4 ps, +2.1 ps

The partition's two configurations were then signed off with ``--release``
after the figures were recorded: ``rbf_part`` SIGNOFF PASS (29 checks) and
``rbf_part_eco`` SIGNOFF PASS (30 checks), in output folders of their own.
``kahayan_rbf_eco`` failed only ``levels``, which reads the partition's
report in the default folder, where ``make signoff``'s failing partition run
stood. ``kahayan_rbf``, signed off in a run of its own once the top was built, failed
``drc`` and ``lvs`` because the top's GDS had not been written (the top's
stages were rebuilt by the ECO step, which needs the database, not the GDS),
``levels`` for the same reason as above, and ``record``; ``make top-final``
then wrote the GDS in 27 s, and the top's figures were recorded in a run of
their own. Since commit fcd1ea7, ``make signoff`` runs a level's failed build
once more, from the stage that failed, before it signs that level off, and
the build's verdict line says so.

The last runs judged all four configurations with ``--release`` into their
default folders on the same build, so that each top's ``levels``, ``power``
and ``ir`` checks read its partition's passing report. ``rbf_part`` passed
first (29 checks, 63 min). Of the three others, started beside it, the
partition's ECO failed ``routing`` only, whose router was killed by the
system (exit -9) while four sign-off runs shared the machine's memory, and
the two top runs were ended unfinished. They were run again, at most two at a
time with 7 cores each and nothing else on the machine:
``rbf_part_eco`` and ``kahayan_rbf`` side by side, then ``kahayan_rbf_eco``
once the partition's ECO had passed, beside the end of ``kahayan_rbf``. At the samples
taken with ``free`` every 10 to 20 minutes the machine used at most 28 GB.

.. code-block:: text

   SIGNOFF PASS rbf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rbf_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kahayan_rbf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS kahayan_rbf_eco: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table:: Sign-off figures of clean-9 under ``--release``
   :header-rows: 1

   * - figure
     - ``rbf_part``
     - ``rbf_part_eco``
     - ``kahayan_rbf``
     - ``kahayan_rbf_eco``
   * - setup at SS, ``func``
     - +8.955 ps
     - +6.322 ps
     - +8.231 ps
     - +0.400 ps
   * - hold at SS and FF, ``func``
     - +5.208 ps, +2.175 ps
     - +7.251 ps, +3.141 ps
     - +4.385 ps, +3.361 ps
     - +11.274 ps, +2.083 ps
   * - port skew at SS and FF, ``func`` (at most 45.45 ps)
     - 22.7 ps, 26.3 ps
     - 22.6 ps, 27.8 ps
     - 18.0 ps, 19.8 ps
     - 19.5 ps, 22.8 ps
   * - worst IR drop (at most 0.5% and 1.5%)
     - 0.472%
     - 0.479%
     - 1.284%
     - 1.295%
   * - power on the workload (TT)
     - 46.57 mW
     - 46.73 mW
     - 208.95 mW
     - 209.69 mW
   * - changed cells (goal ``changed_cells_pct``)
     -
     - 0.0026%
     -
     - 0.0062%
   * - wall time of the run
     - 63 min
     - 23 min
     - 51 min
     - 61 min

The worst setup endpoint of the partition is the recursion update that the
section "Delaying the recursion tails" describes; the top's is a register
file output into ``u_part0/frame_samples[4]``, and the top ECO's
``u_beam_summer.pair_west[85]``. The top's ``port_skew_ns`` figure in the
command's report (62.9 ps, 61.8 ps at the ECO) is the ``shift`` mode's,
where the scan flops count as port registers and the limit is 500 ps.

.. image:: clean9_rbf_part_route.png
   :alt: Routed partition of run clean-9

.. image:: clean9_kahayan_rbf_route.png
   :alt: Routed top of run clean-9

The routed partition and top of clean-9, drawn by ``flow/images.tcl`` from
their final databases (the frozen levels; the kit-update ECO changed two cells
at each level and no wire).

Hand-off views
--------------

``make handoff THREADS=8`` on clean-9's build, at commit 5936fe9, wrote both
sets of views in 843 s with 2.5 GB at most: ``PASS handoff/frozen: 22 views``
and ``PASS handoff/release: 22 views``, each set with a ``MANIFEST`` that names
commit 5936fe9, and ``sha256sum --strict -c MANIFEST`` passed in both
folders. The views are the top's GDS with ``rbf_part`` merged and the
partition's, LEF, Liberty at SS, TT and FF (one session a corner), netlists,
SPEF a corner and the SDC of ``func`` and ``shift``, as for release 1.0.

ECO and patch scripts
---------------------

Every ECO and patch script of the flow acted on the new layout, so none is
left over from release 1.0's databases: the partition's and the top's timing
ECO (``flow/eco.tcl``, with the top's margins from
``flow/top_eco_margins.tcl``), the top's slew patch (``flow/slew_patch.tcl``:
18 load pins over the slew limit, 8 of them on the tie net, three ``out_ready``
D pins short of their margin, two cells resized for setup, 34 hold buffers) and
the kit-update ECO at both levels. The mended RTL was built from the RTL, not
patched into release 1.0's routed databases, so no functional patch exists.
