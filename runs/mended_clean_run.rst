Sign-off run of the mended RTL from a clean checkout
====================================================

Run clean-10 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh
clone of commit 4b99c9a, with an empty ``build/`` and an empty HOME, and no
other run on the machine. It builds both levels of the mended RTL from the
RTL to GDS, applies the kit-update ECO at both levels, signs off all four
configurations and runs the project's own checks, as one run. It started at
19:22 and ended after 376 min; the machine's used memory, sampled every
30 s, peaked at 35.3 GB.

Verdicts
--------

.. code-block:: text

   PASS build rbf_part: part-final part-abstract
   PASS build rbf_part_eco: part-kit-eco
   PASS build kahayan_rbf: top-final
   PASS build kahayan_rbf_eco: top-kit-eco
   PASS signoff rbf_part: SIGNOFF PASS rbf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS signoff rbf_part_eco: SIGNOFF PASS rbf_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS signoff kahayan_rbf: SIGNOFF PASS kahayan_rbf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FAIL signoff kahayan_rbf_eco: SIGNOFF FAIL kahayan_rbf_eco (not signed off): 28 passed; failed: slack, electrical, record; not applicable: antenna, rebuilt, faults
   PASS SCAN frozen rbf_part: 0 failed, 0 open
   PASS SCAN frozen kahayan_rbf: 0 failed, 0 open
   PASS RESET_KNOWN frozen kahayan_rbf: 0 failed, 0 open
   PASS FLAT_TIMING frozen func/slow: 0 failed, 0 open
   FAIL FLAT_TIMING frozen func/fast: 1 failed, 0 open
   FAIL FLAT_TIMING frozen shift/slow: 1 failed, 0 open
   FAIL FLAT_TIMING frozen shift/fast: 1 failed, 0 open
   PASS CELLS frozen rbf_part: 0 failed, 0 open
   PASS CELLS frozen kahayan_rbf: 0 failed, 0 open
   PASS FLOORPLAN frozen rbf_part: 0 failed, 0 open
   PASS FLOORPLAN frozen kahayan_rbf: 0 failed, 0 open
   PASS SCAN release rbf_part: 0 failed, 0 open
   PASS SCAN release kahayan_rbf: 0 failed, 0 open
   FAIL FLAT_TIMING release func/slow release: 1 failed, 0 open
   FAIL FLAT_TIMING release func/fast release: 1 failed, 0 open
   PASS FLAT_TIMING release shift/slow release: 0 failed, 0 open
   FAIL FLAT_TIMING release shift/fast release: 1 failed, 0 open
   PASS CELLS release rbf_part: 0 failed, 0 open
   PASS CELLS release kahayan_rbf: 0 failed, 0 open
   PASS FLOORPLAN release rbf_part: 0 failed, 0 open
   PASS FLOORPLAN release kahayan_rbf: 0 failed, 0 open
   MAKE SIGNOFF FAIL: 29 items, 7 failed, 0 open

No build failed, so the retry of a failed build in ``make signoff`` was not
needed and did not run. Every sign-off ran with ``--release`` and each
report gives ``"release": true`` and an empty list of checks not run. The
partition's two configurations and the frozen top passed; their ``record``
checks compared the figures with ``runs/signoff.csv``, which holds clean-9's,
and passed within the command's 2%. The sign-off runs took 26 min
(``rbf_part``), 32 min (``rbf_part_eco``), 51 min (``kahayan_rbf``) and
48 min (``kahayan_rbf_eco``) and held 13 to 15 GB each.

Partition: the same layout as clean-9
-------------------------------------

The partition repeated run clean-9 stage for stage: the same figures at every
stage, and its final netlist and DEF (``6_final.v``, ``6_final.def``), its
LEF and its slow and fast Liberty views are byte for byte those of clean-9.
Its kit-update ECO gave the same netlist. The partition's sign-off figures
equal clean-9's (setup +8.955 ps, hold +5.208 ps at SS and +2.175 ps at FF;
after the ECO +6.322 ps, +7.251 ps and +3.141 ps).

Top: a different layout from clean-9
------------------------------------

The top read the same synthesis, scan and placement netlists as clean-9. Its
clock tree stage, whose log otherwise matches clean-9's line for line,
mirrored 12,401 instances in its detailed placement where clean-9 mirrored
12,402, and from there the layout differs: global routing ran one
iteration fewer, and the repairs after it found 24 setup endpoints and 397
hold endpoints where clean-9 found 75 and 544. The top therefore does not
repeat at a fixed thread count, and a ``make signoff`` of unchanged inputs
can give a different top.

.. list-table:: ``kahayan_rbf`` in clean-10 and clean-9 (flow figures)
   :header-rows: 1

   * - stage
     - clean-10 setup SS, hold FF (ps)
     - clean-9 setup SS, hold FF (ps)
   * - global route, after its repairs
     - -22.0, -22.6
     - -32.8, +1.2
   * - timing ECO, before its repairs
     - -38.7, -8.2
     - -36.1, -8.8
   * - final (after the ECO and the slew patch)
     - +4.1, +3.2
     - +8.2, +3.4
   * - sign-off under ``--release``
     - +1.111, +2.108
     - +8.231, +3.361
   * - kit-update ECO, flow figure after it
     - +0.6, -14.9 (3 slew misses)
     - +0.4, +2.1 (none)

Flat hold at the fast corner
----------------------------

The top's sign-off passed, but flat timing across the hierarchy on the frozen
views (``make flat-timing``) misses hold:

.. code-block:: text

   PASS flat_timing/func/slow/setup: WNS 3.2 ps, TNS 0.0 ps, extracted parasitics
   PASS flat_timing/func/slow/hold: WNS 5.1 ps, TNS 0.0 ps, extracted parasitics
   PASS flat_timing/func/fast/setup: WNS 124.9 ps, TNS 0.0 ps, extracted parasitics
   FAIL flat_timing/func/fast/hold: WNS -7.7 ps, TNS -59.3 ps, extracted parasitics
   PASS flat_timing/shift/slow/setup: WNS 649.2 ps, TNS 0.0 ps, extracted parasitics
   FAIL flat_timing/shift/slow/hold: WNS -0.8 ps, TNS -0.8 ps, extracted parasitics
   PASS flat_timing/shift/fast/setup: WNS 781.3 ps, TNS 0.0 ps, extracted parasitics
   FAIL flat_timing/shift/fast/hold: WNS -5.2 ps, TNS -6.3 ps, extracted parasitics

The worst paths at FF in ``func`` are top inputs into registers:
``scan_in[16]`` into the scan input of ``u_depth_gain.product_sum_row[88]``
(-7.7 ps) and ``lane_data[509]`` and ``lane_data[516]`` into the port
registers ``u_part3/lane_data_q[29]`` and ``[36]`` (-3.3 ps and -2.7 ps). The
top's sign-off times the first path at +7.9 ps at FF. The SDC places each
input delay at the clock of the register nearest the mean clock arrival of
the registers that the timing sees (``at_mean_arrival``): in the top's
sign-off, with the partitions as timing views, that is
``u_register_file.curve_value[232]`` (the command's ``effective.sdc``); in flat
timing, which sees every register inside the partitions, it is
``u_part1/lane_data_q[44]``, whose clock the flat path report puts at
403.5 ps at FF. The two views launch the inputs at different times, and the
top's hold repair and its sign-off work in the first. In clean-9 the same check passed with
2.2 ps to spare; in clean-10's top it does not.

Top kit-update ECO
------------------

The release's extraction left the top's frozen layout at -2.0 ps of setup
after 17 Vt swaps, -2.9 ps of hold at FF and one slew miss, so the ECO went
on to its repairs, which clean-9's top had not needed. ``repair_design`` and
the hold repair then ran without estimated parasitics (``EST-0027 no
estimated parasitics. Using wire load models``): the repair found 51 slew
misses where the extracted view had one and inserted 69 buffers, and the hold
repair reported +3.1 ps after 44 buffers. After the new routes were extracted
the flow read hold -14.9 ps at FF and three slew misses. The ECO changed 130
of 31,801 instances (0.41%: 113 added, 17 Vt swaps) against clean-9's 2.

``kahayan_rbf_eco`` then failed three checks of the sign-off:

.. code-block:: text

   fail setup/func/SS: -0.002938 ns (at least 0), out_ready to u_output_buffer.out_valid$_SDFF_PN0_/D; 1 of 8079 endpoints miss
   fail hold/func/FF: -0.014933 ns (at least 0), u_beam_summer.input_data[324]$_DFF_P_/QN to u_output_buffer.prefetch_data[100]$_DFFE_PP_/SI; 2 of 8075 endpoints miss
   fail slew/func/SS: 3 pins over; worst u_part3/coef_data[20] 0.1616 ns (at most 0.1), u_part3/coef_data[13] 0.125 ns (at most 0.1)
   fail changed_cells_pct: 0.40742, recorded as 0.0061669 (within 0.000123)

The changed share stays far under the 6% goal; ``record`` fails because
clean-9's ECO changed 2 cells. Flat timing on the release views fails the
same way, with setup -3.1 ps at SS in ``func`` (``u_output_buffer.prefetch_read[0]``
to ``out_data[11]``, TNS -13.1 ps) and hold -14.9 ps at FF in ``func`` (TNS
-85.0 ps) and ``shift`` (TNS -15.6 ps), whose worst path is the sign-off's and
whose next are the lane inputs of ``u_part3`` above. Flat hold in ``shift`` at
SS passes on the release views.

What follows
------------

Main is not signed off. The items stand in ``signoff/pending`` with their
figures. The mends that the run points to, none of them made yet:

* the top's hold repair, or a margin on the top's input paths, so that the
  flat view of the inputs holds at FF, or a flat hold check in the top's flow
  after the ECO;
* estimated parasitics from the incremental global route before the repairs
  of the kit-update ECO (``flow/kit_eco.tcl``), whose repair branch had not
  run at the top since the extraction rules changed;
* a top clock tree stage that repeats at a fixed thread count, or a record
  that no longer rests on its repeating.

.. image:: clean10_kahayan_rbf_route.png
   :alt: Routed top of run clean-10

The routed frozen top of clean-10, drawn by ``flow/images.tcl`` from its final
database. The partition is clean-9's (run record "Implementation and sign-off
of the mended RTL").
