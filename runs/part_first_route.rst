First routing pass of the partition
===================================

Run part-r1 took the partition RTL of run part-3 (``TAPS`` 4, setup -209 ps
at placement) through the new outline, the clock tree, routing and the final
stages. It was a pass to bring up the back end, so it was routed although
setup was known to fail.

Outline
-------

The partition is 270 um high, which with the area at 52% gives 86.4 um of
width. Four partitions with 5.184 um channels make a row of 361.2 um, the row
is four fifths of the block width (451.5 um), and with the 5 um lane strip and
the 30 um south strip the block is 305 um high, an aspect of 1.48. At the old
height of 240 um the partition was 98.5 um wide and the block's aspect about
1.86.

From ``2_2_scan.odb`` (scan flops in, before placement):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 86.400 x 270.000 um
   * - core
     - 84.672 x 267.840 um, 22,679 um2
   * - cells, of which scan flops
     - 56,281, 11,323
   * - cell area with scan flops
     - 8,826 um2
   * - SRAM area
     - 2,945 um2
   * - utilization, cells and SRAMs
     - 51.9% (52.3% with the taps)

Clock tree
----------

The first tree stopped in the builder:

.. code-block:: text

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx3_ASAP7_75t_SL.

The builder picks its dummy load from the libraries and then finds no master
for it. We build the tree with ``-dont_use_dummy_load``.

The builder puts the 65 clock gates on a tree of their own beside the
registers, from the clock pin down:

.. code-block:: text

    [INFO CTS-0011]  Clock net "clk" for macros has 65 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 5128 sinks.

The two trees share nothing but the port, so the 5% derate counts on the
whole latency of both. On the worst path a frame slot flop on the register
tree is clocked at 349.5 ps (late) and the recursion state flop that captures
it, behind its gate, at 272.3 ps (early), and setup fell from -212.7 ps at
placement to -304.7 ps before any repair. At the slow corner, midway between
early and late, the flops outside the gates arrive at 306 to 352 ps (median
326) and the 6,144 gated state flops at 288 to 332 ps (median 306).
``-balance_levels`` gave the same setup figures to the last picosecond.

Repair after the tree
---------------------

``repair_timing -setup`` on the built tree did not finish one pass: we
stopped it after 37 minutes with the whole TNS as its target and after 22
minutes with the worst paths only, with no iteration reported in either. Hold
repair with a 10 ps margin had not finished after 46 minutes. Before repair,
on the same tree, the fast corner showed these hold misses:

.. list-table::
   :header-rows: 1

   * - endpoints
     - slack < 0
     - slack < 5 ps
     - slack < 10 ps
   * - recursion state flops
     - 1,146
     - 3,882
     - 5,142
   * - other flops and SRAM pins
     - 917
     - 971
     - 1,170

We take the state flops' hold misses to come from the same split of the
tree, which the derate skews both ways, but we have not yet read a failing
hold path of a state flop. The stages after the tree now repair only hold,
with no margin, and may give up setup for it, because the state flops that
miss hold also end update paths that fail setup.

With no margin, 2,049 endpoints missed hold at the start of the repair. The
repair took the port registers first and then scan inputs (``SI``):

.. code-block:: text

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% | -63.296 | -29803.631 | lane_data_q[142]$_DFF_P_/D
         1630 |       0 |    2042 |            0 |    +1.2% | -27.945 |  -8094.029 | u_frame.g_copy[3].slots[2]$_SDFF_PP0_/SI

A global route of the placed database, before the tree, had no overflow,
with M2 at 39% and M3 at 46% of their resources and a total of 472 mm of
wire.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - global placement
     - placement
     - clock tree, before repair
   * - setup WNS, slow (ps)
     - -298.1
     - -212.7
     - -304.7
   * - setup TNS, slow (ns)
     - -1,528
     - -1,173
     - -1,566
   * - hold WNS, fast (ps)
     -
     -
     - -63.3
   * - cells
     - 59,797
     - 59,952
     -
   * - cell area (um2)
     - 9,303
     - 9,321
     -
   * - utilization
     - 54.0%
     - 54.1%
     -
   * - SLVT share
     - 8.3%
     - 9.5%
     -
   * - withdrawn cells
     - 0
     - 0
     -

Open
----

The hold repair after the tree was stopped at iteration 1,650, about 75
minutes in, with hold WNS -27.9 ps and TNS -8.0 ns at the fast corner and
2,062 buffers added. Global route, detailed route, the final stages and
sign-off did not run on this pass. Setup repair on the built tree is not
solved, and the cure we expect for both setup and hold is a tree in which the
clock gates hang from the register tree, so that the gated and free flops
share most of their clock path. The partition RTL has meanwhile moved to
rotating rings of states (run part-9: +31.7 ps after placement repair at a
height of 300 um), so the next pass starts from that RTL and outline.
