Runs
====

Each row is one run of the flow or the bench that decided something. Slack
is setup at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 27 ps of
uncertainty, from placement parasitics and ideal clocks up to detailed
placement, and from the built tree and extracted parasitics after it. Hold is
at the fast corner. Overflow and DRC exist only for runs that were routed.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - record
   * - part-1
     - rbf_part
     - global placement
     - -561.8
     - -2,202,692
     -
     -
     -
     - 59,182
     - 8,490
     - ``part_recursion.rst``
   * - part-2
     - rbf_part
     - global placement
     - -284.1
     - -1,398,468
     -
     -
     -
     - 58,445
     - 9,219
     - ``part_recursion.rst``
   * - part-3
     - rbf_part
     - detailed placement
     - -208.8
     - -1,118,012
     -
     -
     -
     - 59,738
     - 9,286
     - ``part_recursion.rst``
   * - part-abc
     - rbf_part
     - synthesis
     -
     -
     -
     -
     -
     - 54,483
     -
     - ``part_recursion.rst``
   * - part-4
     - rbf_part
     - global placement
     - -361.2
     - -1,942,749
     -
     -
     -
     - 60,403
     -
     - ``part_recursion.rst``
   * - part-hier
     - rbf_part
     - global placement
     - -284.6
     - -1,512,867
     -
     -
     -
     - 73,582
     - 10,269
     - ``part_recursion.rst``
   * - top-1
     - kahayan_rbf
     - global placement
     - -3,481.9
     - -60,376
     -
     -
     -
     - 27,036
     - 3,650
     - ``top_placement.rst``
   * - top-2
     - kahayan_rbf
     - detailed placement
     - -88.5
     - -6,170
     -
     -
     -
     - 27,631
     - 3,727
     - ``top_placement.rst``
   * - top-3
     - kahayan_rbf
     - detailed placement
     - 0.0 (worst group +59.3)
     - 0
     -
     -
     -
     - 23,544
     - 3,401
     - ``top_placement.rst``
   * - bench-1
     - kahayan_rbf
     - bench
     -
     -
     -
     -
     -
     -
     -
     - ``bench_interval.rst``
   * - part-5
     - rbf_part
     - detailed placement
     - -9.2
     - -17.9
     -
     -
     -
     - 57,648
     - 9,229
     - ``part_timing.rst``
   * - part-6
     - rbf_part
     - detailed placement
     - +1.7
     - 0
     -
     -
     -
     - 57,617
     - 9,226
     - ``part_timing.rst``
   * - part-6a
     - rbf_part
     - detailed placement
     - -0.4
     - -2.8
     -
     -
     -
     - 61,308
     - 9,410
     - ``part_timing.rst``
   * - part-7
     - rbf_part
     - detailed placement
     - +17.6
     - 0
     -
     -
     -
     - 57,682
     - 9,233
     - ``part_timing.rst``
   * - part-7a
     - rbf_part
     - detailed placement
     - +12.8
     - 0
     -
     -
     -
     - 61,321
     - 9,412
     - ``part_timing.rst``
   * - part-7h
     - rbf_part
     - detailed placement
     - -31.8
     - -4,867
     -
     -
     -
     - 62,969
     - 9,869
     - ``part_ring.rst``
   * - part-8
     - rbf_part
     - detailed placement
     - +31.0
     - 0
     -
     -
     -
     - 68,830
     - 10,268
     - ``part_ring.rst``
   * - part-9
     - rbf_part
     - detailed placement
     - +31.7
     - 0
     -
     -
     -
     - 68,568
     - 10,285
     - ``part_ring.rst``
   * - part-r1
     - rbf_part
     - clock tree, hold repair stopped
     - -304.7 (before repair)
     - -1,566,000
     - -27.9
     - 0 (trial global route before the tree)
     -
     - 59,952
     - 9,321
     - ``part_first_route.rst``
   * - top-4a
     - kahayan_rbf
     - clock tree repair, stopped
     -
     -
     - -4,299.8
     -
     -
     - 23,499
     - 3,491
     - ``top_route.rst``
   * - top-4
     - kahayan_rbf
     - GDS
     - -23.5 (-18.4 at sign-off)
     - -90.1
     - -4.9 (-3.4 at sign-off)
     - 0
     - 0 router violations, KLayout DRC not run
     - 28,806
     - 3,843
     - ``top_route.rst``
   * - top-5
     - kahayan_rbf
     - detailed placement
     - +2.5
     - 0
     -
     -
     -
     - 25,304
     - 3,688
     - ``top_placement.rst``
   * - top-6
     - kahayan_rbf
     - detailed placement
     - +1.4
     - 0
     -
     -
     -
     - 25,277
     - 3,699
     - ``top_placement.rst``
   * - part-10
     - rbf_part
     - GDS and views (frozen RTL and outline)
     - -69.9 (+30.1 at placement)
     - -10,122
     - -3.0
     - 0
     - 2 router violations
     - 74,414
     - 10,887
     - ``part_clock_tree.rst``, ``part_route.rst``
   * - top-7
     - kahayan_rbf
     - GDS and sign-off (frozen RTL and outline)
     - -134.2 (-353 at sign-off, on the ring reset)
     - -6,823
     - -10.0
     - 0
     - 0 router violations
     - 32,522
     - 4,330
     - ``top_clock_tree.rst``, ``top_route_frozen.rst``
   * - part-11
     - rbf_part
     - GDS, views and sign-off (input window, bank gap, coefficient grid)
     - -22.1 (+2.6 at global route)
     - -107
     - -5.3
     - 0
     - 0 router violations
     - 76,473
     - 10,935
     - ``part_second_pass.rst``, ``signoff_second.rst``
   * - part-11e
     - rbf_part
     - timing ECO on part-11, GDS, views and sign-off (SIGNOFF PASS)
     - +4.6
     - 0
     - +2.7
     - 0
     - 0 router violations
     - 76,541
     - 11,046 (flow report)
     - ``part_second_pass.rst``, ``signoff_second.rst``
   * - top-8
     - kahayan_rbf
     - GDS and sign-off (legalized tree, part-11 views)
     - -33.9 (-9.6 at global route)
     - -2,788
     - -5.6
     - 0
     - 0 router violations
     - 29,598
     - 4,031
     - ``top_second_pass.rst``, ``top_clock_tree.rst``, ``signoff_second.rst``
   * - top-9
     - kahayan_rbf
     - timing ECO on top-8 with part-11e views, GDS
     - -19.6
     - -829
     - +1.5
     - 0
     - 0 router violations
     - 29,818
     - 4,152
     - ``top_timing_eco.rst``
   * - top-10
     - kahayan_rbf
     - timing ECO on top-8 (reset launch, 20% slew margin), GDS and sign-off (SIGNOFF OPEN, slew)
     - +4.9
     - 0
     - +2.6
     - 0
     - 0 router violations
     - 30,026
     - 4,168
     - ``top_timing_eco.rst``
   * - top-11
     - kahayan_rbf
     - timing ECO on top-8 with wider margins (not taken)
     - +7.7
     - 0
     - -9.1
     - 0
     - 0 router violations
     - 30,690
     - 4,230
     - ``top_timing_eco.rst``
   * - top-12
     - kahayan_rbf
     - slew patch on top-10, GDS and sign-off (SIGNOFF PASS)
     - +5.3
     - 0
     - +3.0
     - 0
     - 0 router violations
     - 30,027
     - 4,168
     - ``top_timing_eco.rst``
   * - top-13
     - kahayan_rbf
     - timing ECO on top-8 with flat-timing margins, slew patch (not taken)
     - -14.6
     - -60
     - +0.8
     - 0
     - 0 router violations
     - 30,166
     - 4,178
     - ``top_timing_eco.rst``
   * - top-14
     - kahayan_rbf
     - timing ECO on top-8 with flat-timing margins and buffers at two counters, slew patch, GDS and sign-off (SIGNOFF PASS)
     - +5.7
     - 0
     - +3.2
     - 0
     - 0 router violations
     - 30,168
     - 4,178
     - ``top_timing_eco.rst``
   * - clean-2
     - rbf_part
     - make signoff from a clean checkout, sign-off (SIGNOFF PASS)
     - +4.6
     - 0
     - +2.7
     - 0
     - 0 router violations
     - 76,541
     - 10,940
     - ``clean_rebuild.rst``
   * - clean-2
     - kahayan_rbf
     - make signoff from a clean checkout, sign-off (SIGNOFF FAIL, slack and port skew)
     - -9.4
     - -14.5
     - +1.2
     - 0
     - 0 router violations
     - 30,397
     - 4,185
     - ``clean_rebuild.rst``
   * - clean-3
     - rbf_part
     - make signoff from a clean checkout, sign-off (SIGNOFF PASS)
     - +4.6
     - 0
     - +2.7
     - 0
     - 0 router violations
     - 76,541
     - 10,940
     - ``clean_rebuild.rst``
   * - clean-3
     - kahayan_rbf
     - make signoff from a clean checkout, sign-off (SIGNOFF OPEN, slack and port skew pending)
     - -9.4
     - -14.5
     - +1.2
     - 0
     - 0 router violations
     - 30,397
     - 4,185
     - ``clean_rebuild.rst``
   * - top-15
     - kahayan_rbf
     - timing ECO on clean-3's route with whole leaves moved, final stage (not taken)
     - +15.9
     - 0
     - -11.1
     - 0
     -
     -
     -
     - ``top_timing_eco.rst``
   * - top-16
     - kahayan_rbf
     - timing ECO on clean-3's route with port register pins delayed (lost before its final stage)
     -
     -
     - -5.4
     - 0
     -
     -
     -
     - ``top_timing_eco.rst``
   * - top-17
     - kahayan_rbf
     - timing ECO on clean-3's route with port register pins delayed, slew and hold patch, sign-off up to its DRC step
     - +13.4
     - 0
     - +3.0
     - 0
     - 0 router violations
     - 30,427
     - 4,188
     - ``top_timing_eco.rst``
   * - clean-4
     - rbf_part
     - make signoff from a clean checkout, sign-off (SIGNOFF PASS)
     - +4.6
     - 0
     - +2.7
     - 0
     - 0 router violations
     - 76,541
     - 10,940
     - ``clean_rebuild.rst``
   * - clean-4
     - kahayan_rbf
     - make signoff from a clean checkout with the top-17 ECO, sign-off (SIGNOFF PASS); flat hold misses
     - +15.9
     - 0
     - +0.25
     - 0
     - 0 router violations
     - 30,427
     - 4,188
     - ``clean_rebuild.rst``
   * - top-18
     - kahayan_rbf
     - timing ECO on clean-4's route with a 14 ps hold margin on out_ready and ring_rst_n, final stage (sign-off stopped)
     - -17.3
     - -35.7
     - +1.8
     - 0
     - 0 router violations
     - 30,439
     - 4,189
     - ``top_timing_eco.rst``
   * - top-19
     - kahayan_rbf
     - timing ECO on clean-4's route with out_ready buffers at the D pins, sign-off (SIGNOFF PASS); flat hold misses at the partition outputs (-2.1)
     - +22.2
     - 0
     - +2.5
     - 0
     - 0 router violations
     - 30,436
     - 4,189
     - ``top_timing_eco.rst``
   * - top-20
     - kahayan_rbf
     - timing ECO on clean-4's route with out_ready buffers on the first pin that keeps setup, sign-off (SIGNOFF PASS); flat hold misses at the partition outputs (-2.1)
     - +20.3
     - 0
     - +2.9
     - 0
     - 0 router violations
     - 30,435
     - 4,189
     - ``top_timing_eco.rst``
   * - top-21
     - kahayan_rbf
     - as top-20 with a derate on the partitions' arcs in the hold repair, sign-off (SIGNOFF PASS); flat hold misses at three outer lanes (-0.0 func, -1.3 shift)
     - +21.1
     - 0
     - +1.6
     - 0
     - 0 router violations
     - 30,471
     - 4,192
     - ``top_timing_eco.rst``
   * - clean-5
     - both
     - make signoff from a clean checkout; the partition's ECO was killed when the machine ran out of memory, no verdict
     -
     -
     -
     -
     -
     -
     -
     - ``clean_rebuild.rst``
   * - top-22
     - kahayan_rbf
     - timing ECO on clean-4's route with the views of views-2 and the margins derived from them; stopped at the slew patch, whose views had put a 100 ps limit on partition outputs
     -
     -
     -
     -
     -
     -
     -
     - ``part_views.rst``
   * - top-23
     - kahayan_rbf
     - as top-22 with the corrected views, sign-off (SIGNOFF FAIL: slack, electrical, record); flat hold misses (-1.9 func, -4.2 shift)
     -
     -
     -
     - 0
     - 0 router violations
     -
     -
     - ``part_views.rst``
   * - kit-1
     - rbf_part
     - kit-update ECO on clean-6's final database under the release: 5 Vt swaps, no wire touched, sign-off (SIGNOFF PASS)
     - +0.6
     - 0
     - +3.6
     - 0
     - 0 router violations
     - 76,541
     - 11,046
     - ``kit_update.rst``
   * - kit-2
     - kahayan_rbf
     - kit-update ECO on clean-6's final database with kit-1's views: 20 Vt swaps, then 6 buffers and 31 resized cells on 79 rerouted nets, final stage; 15 slew misses left on the tie net, not signed off
     - +6.6
     - 0
     - +0.6
     - 0
     - 0 router violations
     - 30,964
     - 4,238
     - ``kit_update.rst``
   * - kit-3
     - kahayan_rbf
     - as kit-2 with a tie cell of its own for each of the 8 tie-net loads over the slew limit; routed clean, then killed for want of memory after fill, no figures
     -
     -
     -
     -
     - 0 router violations
     -
     -
     - ``kit_update.rst``
   * - clean-6
     - both
     - make signoff from a clean checkout with the new partition views; partition SIGNOFF PASS, top SIGNOFF FAIL (setup, slew on a tie net), flat misses
     - -5.9 (top)
     - -5.9 (top)
     - +0.5 (top)
     - 0
     - 0 router violations
     - 30,958 (top)
     - 4,133 (top)
     - ``clean_rebuild.rst``
   * - top-24
     - kahayan_rbf
     - ECO on clean-6 with 5 ps more port margin; slew patch stopped on DRT-1231
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``top_timing_eco.rst``
   * - top-25
     - kahayan_rbf
     - slew patch with setup sizing and wider hold margins on clean-6; stopped after a clean route
     - -
     - -
     - -
     - 0
     - 0 router violations
     - -
     - -
     - ``top_timing_eco.rst``
   * - top-26
     - kahayan_rbf
     - as top-25 with a tie cell for each constant load; 18 ps out_ready margin cost setup
     - -27.4
     - -52.9
     - +3.0
     - 0
     - 0 router violations
     - -
     - -
     - ``top_timing_eco.rst``
   * - top-27
     - kahayan_rbf
     - as top-26 with out_ready buffers at the D pins; sign-off (SIGNOFF PASS); flat hold misses in shift (-0.7)
     - +6.2
     - 0
     - +0.5
     - 0
     - 0 router violations
     - 30,963
     - 4,133
     - ``top_timing_eco.rst``
   * - top-28
     - kahayan_rbf
     - as top-27 with the patch's hold repair run below its 3 ps target (50 buffers); sign-off (SIGNOFF PASS); flat hold misses in shift at two scan inputs of u_part0 (-0.6)
     - +6.2
     - 0
     - +3.0
     - 0
     - 0 router violations
     - 31,013
     - 4,136
     - ``top_timing_eco.rst``
   * - clean-7
     - both
     - make signoff from a clean checkout of b22dd08, brought to 46c4a9c before the top's slew patch; SIGNOFF PASS at both levels, flat timing and every own check pass (MAKE SIGNOFF PASS, 15 items)
     - +6.2 (top), +4.6 (partition)
     - 0
     - +3.0 (top), +2.7 (partition)
     - 0
     - 0 router violations
     - 31,020 (top, final stage)
     - 4,137 (top)
     - ``clean_rebuild.rst``
   * - kit-4
     - both
     - kit-update ECO of the top on top-28's final database with kit-3's partition: 12 Vt swaps, 40 resized, 77 nets rerouted; sign-off of rbf_part_eco and kahayan_rbf_eco (SIGNOFF PASS); flat hold under the release misses in shift at three scan inputs of u_part0 (-1.2)
     - +8.3 (top), +0.6 (partition)
     - 0
     - +3.4 (top), +3.6 (partition)
     - 0
     - 0 router violations
     - 31,019 (top)
     -
     - ``kit_update.rst``
   * - clean-8
     - all four
     - release 1.0: make signoff with --release from a clean checkout of 5a2b95c; SIGNOFF PASS for rbf_part, rbf_part_eco, kahayan_rbf and kahayan_rbf_eco, flat timing and every own check pass (MAKE SIGNOFF PASS, 29 items, 322 min)
     - +6.2 (top), +8.3 (top ECO), +4.6 and +0.56 (partition, ECO)
     - 0
     - +3.0 (top), +3.4 (top ECO), +2.7 and +3.6 (partition, ECO)
     - 0
     - 0 router violations
     - 31,020 (top), 76,541 (partition)
     - 4,137 (top)
     - ``release.rst``
   * - impl-1
     - rbf_part
     - mended RTL (commit 21ec80e): make signoff stopped in the partition's ECO (RSZ-0074 in rebuffering); ECO again without rebuffering, final, views and sign-off of the partition by hand; top not built
     - -22.9 (-33.0 at global route)
     - -85.3
     - +2.9
     - 0
     - 0 router violations
     - 76,969
     - 11,087
     - ``impl_first.rst``
   * - clean-9
     - both
     - mended RTL (commit 0c0c7d4): make signoff from a fresh clone with the recursion tails' clocks delayed and ECOs without pin swaps; both levels routed and signed off again, kit-update ECO at both levels; the top's first detailed route killed for memory and rebuilt in the run; make signoff's verdict FAIL, then SIGNOFF PASS at all four configurations with --release on its build, after the figures were recorded in runs of their own
     - +9.0 (partition), +8.2 (top), +6.3 and +0.4 (ECO levels)
     - 0
     - +2.2 (partition), +3.4 (top), +3.1 and +2.1 (ECO levels)
     - 0
     - 0 router violations
     - 77,110 (partition), 32,431 (top)
     - 11,099 (partition)
     - ``mended_signoff.rst``
   * - clean-10
     - both
     - mended RTL (commit 4b99c9a): make signoff from a fresh clone, nothing beside it; the partition repeated clean-9 exactly, the top diverged from its clock tree stage on; SIGNOFF PASS at rbf_part, rbf_part_eco and kahayan_rbf, SIGNOFF FAIL at kahayan_rbf_eco (its kit-update ECO repaired on wire-load estimates), flat hold at FF missed on the frozen views; make signoff's verdict FAIL
     - +9.0 (partition), +1.1 (top), +6.3 and -2.9 (ECO levels)
     - 0 (partition, top), -2.9 (top ECO)
     - +2.2 (partition), +2.1 (top), +3.1 and -14.9 (ECO levels)
     - 0
     - 0 router violations
     - 77,110 (partition), 31,795 (top)
     - 11,099 (partition)
     - ``mended_clean_run.rst``
   * - cts-1
     - kahayan_rbf
     - clock tree stage, six runs from one placement of a trial top
     -
     -
     -
     -
     -
     -
     -
     - ``flat_closure.rst``
   * - flat-0
     - kahayan_rbf
     - flat timing patch on a trial top built from early partition views: 340 hold buffers, no top-level path under +0.86 ps flat in func at FF
     -
     -
     -
     -
     - 0 router violations
     -
     -
     - ``flat_closure.rst``
   * - flat-1
     - both
     - the mended flow at THREADS=8 in the working tree: partition ECO on estimates, hold patch, sign-off with --record of rbf_part and rbf_part_eco; the top's timing ECO, slew patch and flat timing patch, then sign-off slack PASS and electrical FAIL (8 pins over the slew limit at SS) with the other checks not run
     - +7.8 (partition), +0.4 (partition ECO), +4.2 (top)
     - 0
     - +3.7 (partition), +4.0 (partition ECO), +3.2 (top)
     - 0
     - 0 router violations
     - 77,124 (partition), 32,653 (top)
     - 10,995 (partition)
     - ``flat_closure.rst``

Cells count the placed standard cells without taps. The bench figures and the
other runs are in the records.
