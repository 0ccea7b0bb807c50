Partition detailed route memory
===============================

The partition's detailed route (stage 5_2) took up to 24.7 GB on eight
threads in the clean build, and the ECO stage, which routes every signal wire
again, up to 27.6 GB. The top needs 11.0 GB for the same stage. We looked for
the cause with runs mem-1 to mem-7. Each started from a copy of the clean
build's ``5_1_global_route.odb`` and ran the commands of
``flow/part_detailed_route.tcl`` with one setting changed. A probe read VmRSS
and VmHWM from ``/proc`` every 5 s beside the router's own figures, and every
run but mem-7 was stopped once it had shown what it was run for. Memory is
given in the router's MB.

Where the memory goes
---------------------

In the clean log, memory rose from 2,846 MB after track assignment to
8,095 MB at 10% and 15,119 MB at 20% of the first pass, while the violation
count stayed at zero:

.. code-block:: text

   [INFO DRT-0267] cpu time = 00:01:17, elapsed time = 00:00:27, memory = 2846.02 (MB), peak = 2845.13 (MB)
       Completing 10% with 0 violations.
       elapsed time = 00:01:11, memory = 8094.85 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:02:31, memory = 15119.25 (MB).
       Completing 30% with 4201 violations.
       elapsed time = 00:03:42, memory = 17305.21 (MB).

The count moves only at 30%, 60%, 80% and 100%. The router works through its
worker boxes (7 gcells, so 22 x 76 of them on the 153 x 526 gcell grid) in
four checkerboard batches of about 418, and it commits a batch only when its
last worker is done. Every finished worker keeps its data until then. The
runs below settle which part of the growth that is:

- Threads (mem-1, mem-2). Eight and four threads reached 15,113 and
  14,318 MB at 20%, and 17,482 and 16,598 MB at the end of the first batch.
  The growth follows the share of the die that has been routed, not the
  number of workers running.
- Allocator (mem-3). With jemalloc in place of glibc's malloc, memory fell
  from 15,774 MB to 4,232 MB as the first batch was committed, and rose again
  to 11,212 MB by 40%. About 11.5 GB is live worker data held until the batch
  is committed. With glibc the freed pages stay with the process (16,423 MB
  at 30% in mem-2), and each later batch and pass adds on top. The clean
  route reached 22,823 MB in its first pass and 24,714 MB in its second.
  The ECO session holds its timing data as well and begins routing at
  5,339 MB, which is why it ended at 27,626 MB.
- Large blocks (mem-4). A fixed glibc mmap threshold of 128 KiB, which
  returns every large array when it is freed, gave no drop at the commit
  (15,248 MB at 30%). The data held is in small blocks, not in the maze
  grids' arrays.
- Reporting (mem-5). With ``-verbose 0`` and without ``-output_drc`` and
  ``-drc_report_iter_step``, memory followed the same curve (16,768 MB at the
  end of the first batch against 16,598 MB). The router prints no progress at
  ``-verbose 0``, so the two runs were compared at equal wall time. The DRC
  report is written only at every fifth pass and at the end, never within
  the first pass.
- Box size (mem-6). Through ``-single_step_dr`` and ``step_dr`` with 3-gcell
  boxes, memory was at 21,100 MB at 10% and at 24,529 MB when we stopped the
  run. A worker held about 21 MB for 9 gcells, against about 30 MB for 49 at
  the default size, so smaller boxes hold far more per unit of area. The box
  size is not an option of ``detailed_route``.

Pin access ended at 561 MB and guide preparation at 844 MB, before any of
this growth, so we changed none of their options.
``-bottom_routing_layer`` and ``-top_routing_layer`` stop the router
(DRT-0509, DRT-0510), and the stage already limits the layers to M2-M6 with
``set_routing_layers``. ``-droute_end_iter``, ``-or_seed`` and ``-or_k`` do
not change how the first pass is batched and were not run. The partition is
dense for ASAP7 (80,103 instances on 153 x 526 gcells against the top's
33,286 on 801 x 591), and a worker's data grows with the pins and shapes in
its box.

.. list-table:: First pass of the partition's route (MB); the clean route and mem-7 ran to the end
   :header-rows: 1

   * - run
     - setting
     - threads
     - after track assignment
     - 10%
     - 20%
     - 30%
     - end of first pass, or at stop
     - peak
     - time (s)
   * - clean
     - as committed, glibc
     - 8
     - 2,846
     - 8,095
     - 15,119
     - 17,305
     - 21,851
     - 24,714
     - 3,042
   * - mem-1
     - as committed, glibc
     - 8
     - 2,834
     - 8,077
     - 15,113
     - 17,308
     - 17,473
     - 17,482
     - 314
   * - mem-2
     - as committed, glibc
     - 4
     - 2,163
     - 7,304
     - 14,318
     - 16,423
     - 16,593
     - 16,598
     - 514
   * - mem-3
     - jemalloc
     - 4
     - 1,264
     - 6,787
     - 13,637
     - 4,232
     - 11,668
     - 15,774
     - 610
   * - mem-4
     - glibc, mmap threshold 128 KiB
     - 4
     - 1,900
     - 7,213
     - 14,288
     - 15,248
     - 15,394
     - 16,574
     - 604
   * - mem-5
     - ``-verbose 0``, no DRC report
     - 4
     - no progress printed
     -
     -
     -
     - 16,768
     - 16,768
     - 507
   * - mem-6
     - 3-gcell boxes (``step_dr 3 0 3 8 0 8 1.0 1 1``)
     - 4
     - 2,037
     - 21,100
     -
     -
     - 24,529
     - 24,545
     - 472
   * - mem-7
     - jemalloc, complete stage
     - 8
     - 1,407
     - 7,698
     - 14,407
     - 5,146
     - 4,501
     - 22,051
     - 3,157

Peaks are the process's VmHWM, from the probe for the stopped runs and from
the router and ``/usr/bin/time -v`` for mem-7 (22,580,392 kB). The time of a
stopped run is its wall time up to the stop.

Fix
---

Stage 5_2 now runs with jemalloc preloaded. In ``flow/flow.mk`` the new
variable ``PART_ROUTE_PRELOAD`` (``/usr/lib/x86_64-linux-gnu/libjemalloc.so.2``,
from the Debian package ``libjemalloc2``) is passed as ``LD_PRELOAD`` to the
openroad command of the ``5_2_route.odb`` rule. Nothing else in the flow
changed, and ``flow/part_detailed_route.tcl`` is unchanged.

Run mem-7 is the complete stage with this setting on eight threads, as in the
clean build. Its passes left the same 22,728, 2,656, 1,577, 31 and 0
violations, and the final wire length and via counts are the same on every
layer:

.. code-block:: text

   [INFO DRT-0198] Complete detail routing.
   Total wire length = 461036 um.
   Total number of vias = 828141.
   [INFO DRT-0267] cpu time = 06:21:03, elapsed time = 00:51:57, memory = 2417.56 (MB), peak = 22051.16 (MB)

.. list-table:: Stage 5_2 on eight threads
   :header-rows: 1

   * - figure
     - clean build (glibc)
     - mem-7 (jemalloc)
   * - stage wall time (s)
     - 3,042
     - 3,157
   * - router elapsed time
     - 49:41
     - 51:57
   * - peak memory (MB)
     - 24,714
     - 22,051
   * - memory between passes (MB)
     - 21,783 to 22,725
     - 2,417 to 5,901
   * - violations at the end
     - 0
     - 0
   * - wire length (um)
     - 461,036
     - 461,036
   * - vias
     - 828,141
     - 828,141

The mean resident size over mem-7 was 10.2 GB, and only 19% of its samples
were above 15 GB. Other routes shared the machine during mem-7, which can
account for its 4% longer time.

The peak cannot come down much further from the flow. It is set by one batch
of live worker data, some 19 GB on this partition, and neither threads,
reporting nor the allocator reduces that. Smaller batches would need a change
in the router. With 22 GB for the partition's route, about 26 GB of the 48 GB
stay free for other steps.

Not checked
-----------

- The ECO stage still runs on glibc. Its route should gain about as much as
  stage 5_2, but its repair runs in the same session and has not been run
  with jemalloc, so it keeps its 27.6 GB peak until a complete ECO run shows
  the same result. Routing the ECO in a session of its own, without the
  timing data, would also start the route near 2.8 GB in place of 5.3 GB.
- If the library is missing, ld.so prints an error line in the stage log and
  the route runs on glibc with the old peak. ``libjemalloc2`` was installed
  on this machine, and the CI script does not install it.
- Run mem-4 was ended by a SIGTERM at 604 s, after its 30% line, which the
  probe had not sent.
- Boxes larger than 7 gcells were not tried.
