Top clock tree on the frozen outline
====================================

Run top-7 placed the top on the frozen outline (457.056 x 336.96 um) with
views of the partition written from its built tree (run part-10), and then
built the top's tree.

Placement
---------

With views written from the placed partition (no tree yet), placement repair
ended at +2.1 ps with no failing endpoint: 25,187 cells, SLVT 23.5%, 74.3% of
the rows outside the partitions, no cell that the kit update withdraws.

The stock tree
--------------

The builder levels the register tree by stages, six on every path, but not by
delay. The top's 3,187 flops lie in an L, 1,014 in the south strip under the
partitions and 2,173 in the east strip under the keep-out, and the branches
of the tree cross the partitions on long wires. At the slow corner the flops
of the south strip were clocked at about 360 ps and those of the east strip
at 550 to 590 ps:

.. code-block:: text

   Clock clk
    215.8         network latency u_depth_gain.product_sum_row[106]$_DFF_P_/CLK
            671.0 network latency u_line_table.u_memory.u_macro/clk
   ---------------
    215.8   671.0 latency
            455.2 skew

Setup after repair was -33.8 ps and hold -147.9 ps, on scan links between
flops of the two strips, which repair gave up on after 112 buffers
(``RSZ-0064``).

Other settings of the builder, each taken to the tree on a copy of the placed
top, moved the spread only a little:

.. list-table:: Flop clock arrival at the slow corner (ps)
   :header-rows: 1

   * - builder setting
     - south strip mean
     - east strip mean
     - 5% to 95%
   * - stock (``-sink_clustering_enable -repair_clock_nets``)
     - about 360
     - about 555
     - 
   * - ``-balance_levels``, no ``-repair_clock_nets``
     - 355.7
     - 485.0
     - 337.0 to 555.5
   * - ``-balance_levels -obstruction_aware``
     - 396.4
     - 493.9
     - 379.0 to 558.3
   * - ``-balance_levels``, clusters of 12 within 40 um
     - 374.9
     - 480.4
     - 354.6 to 548.4

Balancing the tree
------------------

The tree stage now balances the register tree itself. It walks the tree from
the clock port down and puts buffers at the head of every subtree whose
latest flop is early, until it reaches the 98th percentile of all flops, in
three passes. Balanced at the slow corner alone, the flops came within 52 ps
of each other there, but at the fast corner the east strip was still 177 ps
late, because its branches were long wires whose delay barely changes between
the corners. The stage now first puts repeaters on every clock wire longer
than 40 um (``repair_clock_nets -max_wire_length 40``, 160 buffers), so that
every branch is mostly buffer delay, and the balance holds at both corners:

.. code-block:: text

   [INFO FLW-0078] register tree at the fast corner: flops from 385.0 to 444.0 ps, 5% and 95% at 397.2 and 438.0 ps
   [INFO FLW-0073] register tree balanced: flops from 631.1 to 704.4 ps at the slow corner, 5% and 95% at 640.8 and 703.0 ps

The partitions' clock pins stand on the builder's macro branch. Each must lead
the top's flops by the partition's own insertion delay, which the stage takes
from the slow view as the middle of its shortest and longest clock paths
(311.4 ps). The stage puts buffers at the head of that branch until the pins
reach it:

.. code-block:: text

   [INFO FLW-0076] partition clock pins at 166.8 ps, wanted 372.7 ps (flops 684.0, insertion 311.4): 7 buffers at max_length5580
   [INFO FLW-0077] partition clock pins at 369.0 ps

The price is latency: the top's flops are now clocked about 690 ps after the
clock port at the slow corner, and the 5% derates count on the part of it
that two flops do not share.

Legalizing before the balance
-----------------------------

The sign-off run of top-7 failed port skew: the output buffer's prefetch
registers were clocked at 846.5 ps against a mean of 702.3 ps at SS, 144 ps
late, where the stage had reported no flop later than 704.4 ps. The same
measurement on the stage's own database, after its repairs, gave the latest
flops at 817 ps. The builder places some branch buffers over the partitions,
where there are no rows, and the balance measured the tree there. Detailed
placement after the balance then moved them to the nearest rows, up to 100 um
away. One level-2 buffer of the east strip ended at (367.7, 140.1) um, on the
strip's west edge, with its subtree head 150 um away at the south strip, and
that wire alone took 111 ps at the slow corner with estimated parasitics (173
ps extracted).

The stage now legalizes the tree right after the builder, again after the long
wires get their repeaters, and before every balancing pass. Taken from the
same placed database (with the partition views of part-10), the flops per unit
after the stage's repairs, at the slow corner with estimated parasitics:

.. list-table:: Flop clock arrival at the slow corner (ps), before and after
   :header-rows: 1

   * - unit
     - top-7 mean
     - top-7 latest
     - legalized mean
     - legalized latest
   * - beam summer
     - 674.4
     - 708.0
     - 701.2
     - 714.9
   * - depth gain
     - 701.4
     - 789.7
     - 693.6
     - 714.8
   * - output buffer prefetch
     - 737.5
     - 788.4
     - 700.5
     - 713.9
   * - register file
     - 725.4
     - 816.9
     - 694.1
     - 715.7

.. code-block:: text

   [INFO FLW-0073] register tree balanced: flops from 612.3 to 718.8 ps at the slow corner, 5% and 95% at 667.5 and 714.5 ps
   [INFO FLW-0079] register tree after repair: flops from 613.3 to 717.7 ps at the slow corner, 5% and 95% at 667.2 and 712.9 ps
