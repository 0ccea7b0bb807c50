Top closure against flat timing, with estimated ECO nets and a repeatable tree
==============================================================================

Run clean-10 left three causes behind its failures (run record "Sign-off run
of the mended RTL from a clean checkout"): the repairs of the ECO stages timed
the nets that they changed on wire-load models, the top closed its ports in
its own view while flat timing checks them in another, and the top's build did
not repeat. This record gives the mends, the trials that found them (runs
cts-1 and flat-0) and run flat-1, a build of both levels with them at
``THREADS=8`` in the working tree, with the sign-off of each level that it
reached. The RTL is that of commit 21ec80e, unchanged.

Repeatable top clock tree (cts-1)
---------------------------------

Clean-10's top read the same placement netlist as clean-9's, and the logs of
its tree stage matched line for line up to the mirroring at the end of the
stage. Run cts-1 ran the stage four times from one placement of a trial top
(built on views of the partition's tree stage):

.. list-table::
   :header-rows: 1

   * - run
     - threads
     - ``optimize_mirroring``
     - cells mirrored
   * - a8, b8
     - 8
     - yes
     - 12,384 and 12,386
   * - c1, d1
     - 1
     - yes
     - 12,386 and 12,387
   * - e, f
     - 4
     - no
     - none; byte-identical DEF

Every line of the four logs before the mirroring was the same. The same
mirroring on the database written just before it, run three times in new
sessions, mirrored 12,387 cells each time with identical DEFs, so the
variation comes from the state that the stage's session has built up, not
from the thread count. The tree stage no longer mirrors. The placement stage
also mirrors, and two runs of it from one floorplan wrote identical DEFs.

Estimates for the nets that a repair changes
--------------------------------------------

With a SPEF read and no estimate made, OpenROAD's resizer times the nets that
it adds or changes on wire-load models (``EST-0027``). The timing ECO, the
slew patch and the kit-update ECO all worked that way, and in clean-10 the
top's kit-update ECO saw 51 slew misses where the extraction had one. Every
repair on a routed database now first calls ``estimate_changed_nets``, which
sets global routing as the resizer's source of estimates without estimating
the whole block, so that a changed net is routed globally and estimated while
the others keep their extracted parasitics. Trials on the platform's ``gcd``
(routed by the stock flow) settled how:

- a buffer inserted with the source set stopped the session with a
  floating-point exception in the placer's legalization until the placer had
  run once, so the procedure runs ``detailed_placement`` with every cell
  locked first (no cell moved);
- an unchanged endpoint kept its slack to the last digit, and the new
  buffer's output net read 0.96 fF of load against 0.62 fF of pins alone;
- estimating the whole block and then reading the SPEF again stopped the
  next repair with ``EST-0104``, as do connections changed in the database
  alone, so the top's ECO starts the estimates after its clock pin moves;
- with the routed wires in place, ``repair_design`` and buffered setup repair
  stopped with ``RSZ-0074`` (a global route that reached one of two pins).
  The timing ECO, which routes every wire again anyway, now removes the wires
  and routes the block globally before it repairs. The kit-update ECO keeps
  the wires of unchanged nets, so it buffers each load pin over a limit itself
  and repairs setup by sizing only.

The partition's stages up to extraction repeated clean-9's figures. Its ECO
then repaired on the estimates:

.. list-table:: ``rbf_part`` flow figures (setup at SS, hold at FF)
   :header-rows: 1

   * - stage
     - clean-9
     - flat-1
   * - ECO, before its repair (extracted)
     - +2.0 ps, -6.1 ps
     - +2.0 ps, -6.1 ps
   * - ECO repair
     - 9 slew buffers, 2 Vt swaps, 20 hold buffers (wire loads)
     - 10 slew buffers, 2 Vt swaps, 18 hold buffers to +3.0 ps (estimates)
   * - after every wire was routed again (extracted)
     - +9.0 ps, +2.2 ps
     - +5.8 ps, -1.6 ps
   * - hold patch (new)
     -
     - 15 hold buffers, 1 Vt swap
   * - final
     - +9.0 ps, +2.2 ps
     - +5.3 ps, +3.7 ps

The estimates for the 30 new and resized cells' nets were not what moved the
result: the ECO routes all 77,690 signal nets again, and the new routes moved
hold at FF from the repair's +3.0 ps to -1.6 ps (``u_coef.data[20]`` into
``u_states.g_unit[0].g_position[1].field[63]``). Clean-9's repair, on wire
loads, had put in two more buffers. A new stage, the hold patch
(``flow/part_patch.tcl``, ``rbf_part/5_5_patch.odb``), repairs on the
extraction of those routes and routes only what changes. Its first run
stopped in the router (``DRT-1231``: the scan enable pin of
``u_states.g_unit[0].g_position[7].field[62]``, a flop on one of the changed
nets, had no access point), and again with two sites of padding around the
new cells. Routing every signal net of the cells on the changed nets as well
(175 nets) routed clean, in 36 minutes.

Flat timing patch (flat-0)
--------------------------

The flat timing patch (``flow/flat_paths.tcl``, ``flow/flat_patch.tcl``) was
tried on the filled database of the same trial top, whose views came from the
partition's tree stage and so gave far more misses than a real top. In
``func`` at FF, flat timing found 350 endpoints under 3 ps, at 305 top-level
pins, the worst ``u_depth_gain.product_sum_row[89]/SI`` at -22.2 ps. The
patch put 340 ``BUFx2`` in front of them and routed 645 nets again without a
violation. Flat timing of the result:

.. code-block:: text

   func/fast hold: 49 endpoints under 3.0 ps
   hold inside -1.73 u_part2/u_states.g_unit[0].g_position[1].field[63]$_DFF_P_/SI
   ...
   hold u_part0/scan_in[3] 0.86 u_part0/u_accumulator.psum_data[9]$_SDFFE_PN0P_/SI

Every top-level path then held with 0.86 ps or more. The 48 others lie inside
the partitions, from the partition of before its hold patch, which read
-1.6 ps alone and -1.7 ps flat. A first version of ``flat_paths.tcl`` named
those after the partitions' clock pins, because a path's pins run on through
the clock network, and now names them ``inside``.

Run flat-1
----------

Run flat-1 built both levels from the RTL with ``THREADS=8`` in the working
tree, in one build folder, with the mends above made while it ran: the
partition's stages up to its ECO ran before the top's estimates moved to
placement and before its global route moved, which changes no command that
the partition runs, and ``make flow-stamps-adopt`` then took its databases as
built. It is not a clean-checkout run.

The partition and its kit-update ECO signed off with ``--record``, which
wrote their figures to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS rbf_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rbf_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: partition sign-off figures
   :header-rows: 1

   * - figure
     - ``rbf_part``
     - ``rbf_part_eco``
   * - setup at SS
     - +7.80 ps (``lane_data[104]`` into ``lane_data_q[104]``)
     - +0.39 ps
   * - hold at SS, FF
     - +4.8 ps, +3.7 ps
     - +6.7 ps, +4.0 ps
   * - IR drop, worst rail
     - 0.461%
     - 0.466%
   * - power (TT)
     - 46.6 mW
     - 46.7 mW
   * - kit-update ECO
     -
     - one cell to a faster Vt (0.0013% of 77,130), no repair on new routes

The top's stages, with the flow's figures (setup at SS, hold at FF):

.. list-table:: ``kahayan_rbf`` in flat-1
   :header-rows: 1

   * - stage
     - figures
     - seconds
   * - clock tree (no mirroring)
     - +2.4 ps, +9.8 ps, 30,718 cells
     - 301
   * - global route, after its repairs
     - -11.3 ps, -0.6 ps
     - 763
   * - timing ECO, before its repair (extracted)
     - -19.5 ps, -30.5 ps
     -
   * - timing ECO: 66 slew buffers, 22 hold buffers, 1 delay buffer at
       ``out_ready``, every signal wire routed again (0 violations)
     - the repair read no setup miss and +3.0 ps of hold on placement
       estimates
     - 1,670
   * - slew patch, before its repair (extracted)
     - -71.5 ps, -20.7 ps, 28 pins over the slew limit
     -
   * - slew patch: 28 load buffers, 27 cells to a faster Vt and 5 upsized,
       500 hold buffers (0 violations)
     - 557 cells changed
     - 1,360
   * - flat timing patch: 2 setup pins (worst ``u_depth_gain.scaled[26]``,
       -20.4 ps flat in ``func`` at SS) and 8 hold pins (worst
       ``u_output_buffer.prefetch_data[261]/SI``, -3.4 ps at FF), 5 Vt swaps and
       8 buffers (0 violations)
     - 12 cells changed
     - 327 + 1,556
   * - final
     - +3.2 ps, +3.2 ps, 32,653 cells
     - 205

The top's timing ECO on placement estimates did far worse than its own
figures said: the extraction of its routes read setup 71.5 ps and hold 20.7 ps
short, and the slew patch, which repairs on that extraction, did most of the
work. The estimates that the resizer used there have not been examined
against the extraction net by net; this is the next thing to look at, since
the top's ECO changed 463 cells and its patch 557.

.. image:: flat1_kahayan_rbf_route.png
   :alt: Routed top of run flat-1

The routed top of flat-1, drawn by ``flow/images.tcl`` from its final
database.

The top's sign-off ran only its ``slack`` and ``electrical`` checks
(``signoff run --only slack,electrical``), since a full run would not have
ended in the time left:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 195 s
           fail slew/func/SS: 8 pins over; worst slew_patch_1013172/A 0.3224 ns (at most 0.32), slew_patch_913171/A 0.3223 ns (at most 0.32)
           fail slew/func/FF: 14 pins over; worst slew_patch_1013172/A 0.3284 ns (at most 0.32), slew_patch_913171/A 0.3283 ns (at most 0.32)
   PASS  slack        45 of 45 items passed, 195 s
   figures: period_ns=0.909 setup_slack_ns=0.004169 hold_slack_ns=0.003161

The pins over the limit are the inputs of the slew patch's own load buffers:
the patch splits a load off a net that is over the limit, and the net that
still drives the new buffer is left as it comes out of routing. No stage after
the patch repairs slew, so this stands as a miss of the mended flow, listed in
``signoff/pending``. The top's kit-update ECO was not built in flat-1.

Flat timing across the hierarchy (``make flat-timing``) on flat-1's sign-off
netlists and SPEF, those of ``rbf_part``'s full run and of the top's partial
run, passed:

.. code-block:: text

   PASS flat_timing/func/slow/setup: WNS 4.2 ps, TNS 0.0 ps, extracted parasitics
   PASS flat_timing/func/slow/hold: WNS 4.6 ps, TNS 0.0 ps, extracted parasitics
   PASS flat_timing/func/fast/setup: WNS 136.4 ps, TNS 0.0 ps, extracted parasitics
   PASS flat_timing/func/fast/hold: WNS 3.2 ps, TNS 0.0 ps, extracted parasitics
   PASS flat_timing/shift/slow/setup: WNS 656.2 ps, TNS 0.0 ps, extracted parasitics
   PASS flat_timing/shift/slow/hold: WNS 4.7 ps, TNS 0.0 ps, extracted parasitics
   PASS flat_timing/shift/fast/setup: WNS 784.4 ps, TNS 0.0 ps, extracted parasitics
   PASS flat_timing/shift/fast/hold: WNS 3.2 ps, TNS 0.0 ps, extracted parasitics

.. list-table:: flat timing, clean-10 against flat-1 (frozen views)
   :header-rows: 1

   * - check
     - clean-10
     - flat-1
   * - ``func`` setup at SS
     - +3.2 ps
     - +4.2 ps
   * - ``func`` hold at FF
     - -7.7 ps (TNS -59.3 ps)
     - +3.2 ps
   * - ``shift`` hold at SS, FF
     - -0.8 ps, -5.2 ps
     - +4.7 ps, +3.2 ps

Not run in flat-1: the top's full sign-off (only ``slack`` and ``electrical``),
its IR, power, DRC and LVS checks, the top's kit-update ECO and its sign-off,
flat timing on the release views, and the project's scan, reset, cells and
floorplan checks on these views. Whether the whole top repeats at eight
threads rests on the tree stage's two identical runs, not on two builds.
