Release 1.0 run
===============

The release run, clean-8, is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
in a fresh clone of commit 5a2b95c, with an empty ``build/`` and an empty
HOME, and nothing else on the machine. It builds both frozen levels from the
RTL to GDS and views, then the kit-update ECO at both levels on the frozen
final databases, runs the sign-off command with ``--release`` at all four
configurations, and then our own checks on the frozen views and on the ECO's
views. The frozen build repeated clean-7's figures: the partition's ECO
put in the same 68 hold buffers and 11 resized cells, and the top's slew
patch the same 57 hold buffers, 79 changed cells and 156 rerouted nets.

Verdicts
--------

The run took 322 min, and the machine's used memory, sampled every 30 s,
peaked at 35.5 GB. Its verdicts:

.. code-block:: text

   PASS build rbf_part: part-final part-abstract
   PASS build rbf_part_eco: part-kit-eco
   PASS build kahayan_rbf: top-final
   PASS build kahayan_rbf_eco: top-kit-eco
   PASS signoff rbf_part: SIGNOFF PASS rbf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS signoff rbf_part_eco: SIGNOFF PASS rbf_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS signoff kahayan_rbf: SIGNOFF PASS kahayan_rbf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS signoff kahayan_rbf_eco: SIGNOFF PASS kahayan_rbf_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS SCAN frozen rbf_part: 0 failed, 0 open
   PASS SCAN frozen kahayan_rbf: 0 failed, 0 open
   PASS RESET_KNOWN frozen kahayan_rbf: 0 failed, 0 open
   PASS FLAT_TIMING frozen func/slow: 0 failed, 0 open
   PASS FLAT_TIMING frozen func/fast: 0 failed, 0 open
   PASS FLAT_TIMING frozen shift/slow: 0 failed, 0 open
   PASS FLAT_TIMING frozen shift/fast: 0 failed, 0 open
   PASS CELLS frozen rbf_part: 0 failed, 0 open
   PASS CELLS frozen kahayan_rbf: 0 failed, 0 open
   PASS FLOORPLAN frozen rbf_part: 0 failed, 0 open
   PASS FLOORPLAN frozen kahayan_rbf: 0 failed, 0 open
   PASS SCAN release rbf_part: 0 failed, 0 open
   PASS SCAN release kahayan_rbf: 0 failed, 0 open
   PASS FLAT_TIMING release func/slow release: 0 failed, 0 open
   PASS FLAT_TIMING release func/fast release: 0 failed, 0 open
   PASS FLAT_TIMING release shift/slow release: 0 failed, 0 open
   PASS FLAT_TIMING release shift/fast release: 0 failed, 0 open
   PASS CELLS release rbf_part: 0 failed, 0 open
   PASS CELLS release kahayan_rbf: 0 failed, 0 open
   PASS FLOORPLAN release rbf_part: 0 failed, 0 open
   PASS FLOORPLAN release kahayan_rbf: 0 failed, 0 open
   MAKE SIGNOFF PASS: 29 items, 0 failed, 0 open

Every sign-off ran with ``--release``, and each report gives
``"release": true`` and an empty list of checks not run. The ``record``
check compared every main figure with ``runs/signoff.csv`` at all four
configurations and passed; the rows were not written again.

Sign-off figures
----------------

.. list-table:: Sign-off figures of the release run (clean-8)
   :header-rows: 1

   * - figure
     - ``rbf_part``
     - ``rbf_part_eco``
     - ``kahayan_rbf``
     - ``kahayan_rbf_eco``
   * - verdict (``--release``)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - setup at SS, ``func``
     - +4.631 ps
     - +0.561 ps
     - +6.234 ps
     - +8.263 ps
   * - hold at SS, ``func``
     - +2.986 ps
     - +3.986 ps
     - +4.007 ps
     - +7.267 ps
   * - hold at FF, ``func`` and ``shift``
     - +2.742 ps
     - +3.627 ps
     - +3.013 ps
     - +3.446 ps
   * - cell area
     - 10,940.4 um2
     - 10,940.4 um2
     - 4,136.7 um2
     - 4,137.1 um2
   * - placed cells
     - 76,541
     - 76,541
     - 31,020
     - 31,020
   * - power on the workload (TT)
     - 46.39 mW
     - 46.55 mW
     - 207.1 mW
     - 207.8 mW
   * - static drop, ``VDD`` and ``VSS``
     - 0.449%, 0.331%
     - 0.452%, 0.331%
     - 1.266%, 1.041%
     - 1.279%, 1.055%
   * - wire capacitance
     - 76.19 pF
     - 83.15 pF
     - 57.29 pF
     - 61.96 pF
   * - mean clock arrival at the registers, SS and FF
     - 305.7 ps, 188.8 ps
     - 309.9 ps, 191.3 ps
     - 717.8 ps, 455.9 ps
     - 725.4 ps, 460.8 ps
   * - port skew (``func``, SS), limit 45.5 ps
     - 26.1 ps
     - 25.8 ps
     - 25.2 ps
     - 30.1 ps
   * - cells changed, the command's count
     -
     - 0.0065%
     -
     - 0.174%

Worst paths of the frozen levels, from the sign-off command's slack check
(``func``; the top's setup miss closest to zero is at an output port):

.. code-block:: text

   rbf_part
   pass setup/func/SS 0.004631 ns (at least 0), g_lane[9].u_frontend.complete_valid$_SDFFE_PN0P_/QN to u_odd1.data[11]$_DFFE_PN_/D
   pass hold/func/SS 0.002986 ns (at least 0), coef_data[8] to coef_data_q[8]$_DFF_P_/D
   pass hold/func/FF 0.002742 ns (at least 0), u_update1.range_w[3]$_DFF_P_/QN to u_states.g_unit[1].g_position[1].field[17]$_DFF_P_/SI
   kahayan_rbf
   pass setup/func/SS 0.010512 ns (at least 0), u_line_control.sample_written[3]$_SDFF_PN0_/QN to u_line_control.line_count[7]$_SDFF_PN0_/D
   pass output_setup/func/SS 0.006234 ns (at least 0), u_output_buffer.prefetch_read[0]$_SDFFE_PN0P_/QN to out_data[19]
   pass hold/func/SS 0.004007 ns (at least 0), u_register_file.coef_data[20]$_SDFFE_PN0P_/QN to u_part3/coef_data[20]
   pass hold/func/FF 0.003013 ns (at least 0), u_depth_gain.gain_sum[19]$_DFF_P_/QN to u_output_buffer.out_valid$_SDFF_PN0_/SI
   pass drop/VDD 1.266 % (at most 1.5), 8.86 mV at clkbuf_balance_129 (453.6, 74.25)
   pass drop/VSS 1.041 % (at most 1.5), 7.29 mV at clkbuf_balance_15 (398.25, 30.24)
   rbf_part_eco
   pass setup/func/SS 0.000561 ns (at least 0), g_lane[1].u_frontend.complete_valid$_SDFFE_PN0P_/QN to u_odd0.data[35]$_DFFE_PN_/D
   pass hold/func/FF 0.003627 ns (at least 0), g_lane[15].u_frontend.distance[9]$_SDFF_PN0_/QN to g_lane[12].u_frontend.written[1]$_SDFFE_PP0P_/SI
   kahayan_rbf_eco
   pass setup/func/SS 0.013639 ns (at least 0), u_depth_gain.product_sum_row[13]$_DFF_P_/QN to u_depth_gain.scaled[26]$_DFF_P_/D
   pass output_setup/func/SS 0.008263 ns (at least 0), u_output_buffer.prefetch_data[199]$_DFFE_PP_/QN to out_data[7]
   pass hold/func/FF 0.003446 ns (at least 0), u_depth_gain.queue_gain[9]$_SDFFE_PN0P_/QN to u_output_buffer.prefetch_data[220]$_DFFE_PP_/SI
   pass frozen: ports, pins, pin_order, outline, logic 0 changes
   pass changed_cells_pct 0.17408 (at most 6)

Kit-update ECO
--------------

The partition's ECO repeated kit-1: 4 Vt swaps took setup under the release
from -9.9 ps to +0.6 ps and a fifth, at the broadcast net's driver, cleared
the 20 slew misses, with no wire touched. The top's ECO began from this
run's frozen top, which under the release and with the ECO'd partition views
missed setup at SS by 11.3 ps (TNS -23.6 ps) and the slew limit at 2 pins:

.. code-block:: text

   FIGURE wns_slow_ps -11.3
   FIGURE tns_slow_ps -23.6
   FIGURE hold_fast_ps 3.5
   FIGURE slew_misses 2
   FIGURE withdrawn_release 0
   [INFO FLW-0121] 31026 cells in the frozen database, 0 nets of two pins or more without a wire
   [INFO FLW-0125] 0 withdrawn cells: 0 replaced in place, 0 with new routes
   [INFO FLW-0131] Vt swaps: 9 cells, setup -5.4 ps at SS
   [INFO FLW-0132] Vt swaps: 11 cells in all, 0 slew and capacitance misses left
   [INFO FLW-0133] 0 loads of tie nets given a tie cell of their own
   [INFO RSZ-0051] Resized 41 instances: 21 up, 0 up match, 0 down, 20 VT
   [INFO FLW-0128] 38 new or resized cells, 79 nets to route again
   [INFO DRT-0199]   Number of violations = 290.
   [INFO DRT-0199]   Number of violations = 0.
   FIGURE wns_slow_ps 7.6
   FIGURE hold_fast_ps 3.4
   FIGURE slew_misses 0
   FIGURE capacitance_misses 0

.. code-block:: text

   PASS kit_eco/rbf_part/changed: 5 of 76547 instances changed (0.007%), limit under 6%
   NOTE kit_eco/kahayan_rbf/kinds: 0 added, 0 removed, 49 resized (30 Vt swaps), 5 moved
   PASS kit_eco/kahayan_rbf/changed: 49 of 31026 instances changed (0.158%), limit under 6%

.. list-table:: Kit-update ECO of the release run, the flow's own timing with the release's Liberty and rules (ps)
   :header-rows: 1

   * - figure
     - ``rbf_part`` frozen
     - ``rbf_part_eco``
     - ``kahayan_rbf`` frozen
     - ``kahayan_rbf_eco``
   * - setup WNS at SS
     - -9.9
     - +0.6
     - -11.3
     - +7.6
   * - setup TNS at SS
     - -15.4
     - 0
     - -23.6
     - 0
   * - hold at SS
     - +2.7
     - +2.7
     - +7.2
     - +7.3
   * - hold at FF
     - +3.6
     - +3.6
     - +3.5
     - +3.4
   * - slew misses
     - 20
     - 0
     - 2
     - 0
   * - capacitance misses
     - 0
     - 0
     - 0
     - 0
   * - withdrawn cells
     - 0
     - 0
     - 0
     - 0
   * - cells added, removed
     -
     - 0, 0
     -
     - 0, 0
   * - cells resized (of which Vt swaps)
     -
     - 5 (5)
     -
     - 49 (30)
   * - cells moved
     -
     - 0
     -
     - 5 (also resized)
   * - share of the frozen instances
     -
     - 5 of 76,547, 0.007%
     -
     - 49 of 31,026, 0.158%
   * - ECO stage
     -
     - 156 s, 4.3 GB
     -
     - 1,185 s, 13.6 GB

Flat timing
-----------

``make flat-timing`` read the top's and the partition's netlists from the
sign-off command's runs, with each partition's SPEF by instance path, at SS
and FF in both modes: with the kit's Liberty on the frozen levels, and with
the release's Liberty and the ECO's SPEF on the ECO levels.

.. list-table:: Flat timing of the release run (ps)
   :header-rows: 1

   * - mode, check
     - frozen
     - release (ECO)
   * - ``func`` setup at SS
     - +4.6
     - +0.6, ``u_part0/u_odd0.data[35]`` from a lane's ``complete_valid``
   * - ``func`` hold at SS
     - +3.2, inside the partitions (``u_states``)
     - +5.0
   * - ``func`` setup at FF
     - +137.2
     - +137.2
   * - ``func`` hold at FF
     - +2.5, inside the partitions (``u_states``)
     - +2.0, ``lane_data[29]`` into ``u_part0``
   * - ``shift`` setup at SS
     - +677.4
     - +675.4
   * - ``shift`` hold at SS
     - +13.0, in the output buffer
     - +17.1, in the output buffer
   * - ``shift`` setup at FF
     - +790.8
     - +789.9
   * - ``shift`` hold at FF
     - +1.1, ``lane_data[601]`` into ``u_part3``
     - **+0.3**, ``lane_data[29]`` into ``u_part0``; ``lane_data[601]`` and
       ``lane_valid[12]`` +0.4

Every figure passes. The ECO's flat hold at FF in ``shift`` has 0.3 ps left
at the lanes, whose margin in the slew patch is 10 ps; the scan inputs of
``u_part0`` that missed on kit-4 are no longer among the worst paths, with
their 12 ps margin. The lane margin under the release is thin, and is listed
as a weakness in the README.

Own checks on the routed netlists
---------------------------------

Scan shift passed at both levels on the frozen and on the ECO netlists: the
partition's 4 chains hold 2,969 to 2,970 flops (11,879 in all), the top's 16
partition chains the same, and its own chains 16 to 18 hold 1,591, 1,592 and
63 flops (3,246 in all), each with its inversion as the flop count gives it.
The cells and floorplan checks passed at both levels on both sets of views,
and the reset check, which reads the RTL, passed once.

Stage times
-----------

.. list-table:: Stage wall times and peak memory of the release run (clean-8)
   :header-rows: 1

   * - stage
     - ``rbf_part``
     - ``kahayan_rbf``
   * - synthesis to placement
     - 632 s
     - 386 s
   * - clock tree
     - 380 s
     - 235 s
   * - global route
     - 295 s
     - 656 s
   * - detailed route
     - 2,566 s, 22.5 GB
     - 1,447 s, 12.1 GB
   * - fill, extraction, ECO
     - 3,533 s, 25.5 GB
     - 1,814 s, 14.5 GB
   * - slew patch
     -
     - 1,073 s, 14.4 GB
   * - final, GDS, views
     - 375 s
     - 222 s
   * - sign-off, frozen
     - 1,333 s, 13.3 GB (beside the top's build)
     - 2,528 s, 13.8 GB (beside the top's ECO)
   * - kit-update ECO, final, GDS, views
     - 542 s, 4.3 GB (beside the top's build)
     - 1,439 s, 13.6 GB
   * - sign-off, ECO
     - 1,389 s, 13.3 GB (beside the top's build)
     - 2,387 s, 15.7 GB (beside the frozen checks)

The longest chain is the partition's build (130 min), the top's build
(97 min), the top's frozen sign-off (42 min, beside the top's ECO of 24 min),
the ECO's sign-off (40 min) and the ECO's own checks (about 17 min). The
partition's ECO, which routes every signal wire again, is the largest single
stage (57 min, 25.5 GB).

Hand-off and the release commit
-------------------------------

``make handoff`` at commit 5a2b95c on this build wrote the frozen views and
then stopped on the release's first SDC session:

.. code-block:: text

   Error: handoff_sdc.tcl, 7 can't read "release_dir": no such variable
   FAIL handoff/release/build: see the logs in build/handoff/release/work

The release's Liberty script sets ``release_dir`` for its procedure, and
``read_handoff_libs`` sourced it inside itself, so the variable stayed
local. Commit 2f762a1 sources it at global level. In a checkout of 2f762a1
on this build, ``make -q part-final part-abstract top-final part-kit-eco
top-kit-eco`` exits 0 and ``make -n`` has nothing to do for any of them, since
the change touches no input of those stages. ``make handoff`` of 2f762a1 then
wrote both levels:

.. code-block:: text

   PASS handoff/gds: kahayan_rbf.gds: kahayan_rbf with rbf_part
   PASS handoff/gds: rbf_part.gds: rbf_part
   PASS handoff/frozen: 22 views in build/handoff/frozen, listed in MANIFEST
   PASS handoff/gds: kahayan_rbf.gds: kahayan_rbf with rbf_part
   PASS handoff/gds: rbf_part.gds: rbf_part
   PASS handoff/release: 22 views in build/handoff/release, listed in MANIFEST

``sha256sum -c MANIFEST`` passes in ``build/handoff/release``, whose
manifest names ``build/flow/rbf_part_eco``, ``build/flow/kahayan_rbf_eco``
and commit 2f762a1. Release 1.0 is commit 2f762a1: its ``make signoff``
inputs are those of 5a2b95c, which clean-8 ran from a clean checkout, and
``make signoff`` has not been run from a clean checkout of 2f762a1 itself.
