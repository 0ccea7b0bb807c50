Top-level clock tree and routing
================================

The first top run past placement (run top-4) took ``kahayan_rbf`` from the
placed database through the clock tree, global and detailed routing, fill and
the final report. It used the top RTL of run top-3 (23,240 cells at
synthesis, 2,885 flops) and the 86.4 x 270 um partition. The block came out
at 452.7 x 306.7 um, an aspect of 1.48, with a 90.5 um keep-out.

Partition views for the clock tree
----------------------------------

The tree builder gives the partition clock pins a macro tree and delays the
register tree until the partitions' flops, counted at the clock tree path
delay of their view, meet the top's. The first attempt used the views of a
placed partition (the 240 um outline), whose clock pin carries the whole
unbuffered clock net:

.. code-block:: text

   pin("clk") capacitance : 2680.7744
   max_clock_tree_path    : 234.6 (slow)

   2348.4  network latency u_part1/clk
   6999.5  network latency u_part0/clk
   [INFO CTS-0036]  inserted 201 delay buffers
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 1458 endpoints with hold violations.

The partition pins were clocked 2.3 to 7.0 ns after the root, and hold at the
lane pins failed by 4.3 ns, so that run was stopped in its repair. A placed partition cannot serve the top's tree.
For run top-4 we built a tree on a copy of the placed 270 um partition in the
top's own build folder, with the settings of the partition flow and no
repair, and wrote slow, typical and fast views from it, one corner a
session. Their clock pin is 27.8 fF and their clock tree path 239 to 319 ps
at the slow corner and 149 to 209 ps at the fast one. These views stand in
until the routed partition's views exist, so every figure below rests on
them and is an estimate.

The first tree on them also stopped, with ``[ERROR CTS-0118] No phyiscal
master cell found for dummy cell INVx2_ASAP7_75t_L``, which the tree builder
gives with both corners loaded. The flow now builds without dummy loads.

SRAM clock pins
---------------

The SRAMs leave the clock net while the tree is built. Put back on the
nearest register leaf net, the line table sat 124 um from its leaf buffer and
was clocked 421 ps after the earliest register. Each SRAM now gets a buffer
of its own beside its pin, fed from the net that feeds the register leaf
buffers and whose driver stands nearest. That driver is still 192 um from the
line table, so the SRAMs remain late:

.. code-block:: text

   264.6  network latency u_line_control.ready_ahead[59]$_SDFF_PN0_/CLK
   671.5  network latency u_line_table.u_memory.u_macro/clk

Hold repair
-----------

After the tree, hold repair at the fast corner found 1,340 endpoints within
its 10 ps margin and inserted 4,718 buffers, so the top grew from 23,350 to
28,350 cells. In a separate session with the same tree, 889 endpoints had
negative hold slack: 620 partition pins, 126 partial-sum registers of the
beam summer, 87 SRAM pins and 56 others.
The tree was balanced at the slow corner, where the macro branch (three
buffers and a 150 um wire to each partition pin) and the partitions' own tree
add up to the top's register latency. At the fast corner the register tree
and the partitions' trees shrink to about 0.6 of their slow delay, but the
wire-dominated macro branch does not, so the partitions' flops end up 30 to
90 ps after the top's. Every lane bit then needs that much delay in front of
its partition pin:

.. code-block:: text

   Startpoint: lane_data[137] (input port clocked by clk)
   Endpoint: u_part0 (rising edge-triggered flip-flop clocked by clk)
     151.0 ^ u_part0/clk (rbf_part)
     194.6   library hold time
     -69.7   slack (VIOLATED)

The four partition pins were also 45 to 56 ps apart. Of the 5,084 hold
buffers in the globally routed database, 3,571 stand in the 4 um lane strip
between the lane pins and the partitions, 1,127 in the south strip and 386
elsewhere.

We propose three changes, none of them run yet: a macro branch of buffers
rather than wire, so that it scales with the corner like the register tree, a
buffer near each SRAM feed driver rather than at the SRAM pin, and a taller
lane strip if the lanes still need hold delay after that.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS slow (ps)
     - TNS slow (ps)
     - hold fast (ps)
     - cells
     - SLVT
     - utilization
   * - placement
     - +0.6
     - 0
     - not timed
     - 23,350
     - 21.6%
     - 73.9%
   * - clock tree, repaired
     - -5.3
     - -8.5
     - +4.6
     - 28,350
     - 17.8%
     - 74.2%
   * - global route, before repair
     - -45.9
     - -1,724.6
     -
     - 28,350
     - 17.8%
     - 74.2%
   * - global route, repaired
     - +0.2
     - 0
     - +9.6
     - 28,806
     - 17.7%
     - 74.2%
   * - routed, extracted
     - -23.5
     - -90.1
     - -4.9
     - 28,806
     - 17.7%
     - 74.2%

Global routing left no overflow on any layer (M2 at 16.2% and M7 at 0.1% of
its capacity), so the run went on to detailed routing.

Detailed routing
----------------

The router's first pass took 42.5 minutes on three threads and left 7,754
violations, nearly all of them on M2 and M3:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4
   EOL                  0    504      0     59      0     36
   Metal Spacing       37    185      0    325      0    106
   Recheck              2   1365      0    798      0    167
   Short                0    803     17    126      0     99
   eolKeepOut           0   2448      0    235      0    163

The later passes brought them to 1,025, 580 and 4, and the fifth to none. The
stage took 115 minutes. The antenna check then found nothing
(``[INFO ANT-0001] Found 0 pin violations.``). The fill stage first stopped
with ``[ERROR DPL-0050] No fillers found for RVTN.``, because only LVT
fillers were offered. It now offers the fillers of all three Vt and placed
706,701 of them.

Final figures
-------------

Extracted with the kit's rules and read for each corner, the routed top
misses setup by 23.5 ps (TNS -90.1 ps) and hold by 4.9 ps:

.. code-block:: text

   Startpoint: u_output_buffer.prefetch_data[326]$_DFFE_PP_
   Endpoint: out_data[38] (output port clocked by clk)
   Startpoint: scan_in[16] (input port clocked by clk)
   Endpoint: u_depth_gain.product_carry_row[102]$_DFF_P_
                                 -4.9   slack (VIOLATED)

The setup misses are the output stream against its 500 ps budget, which had
+0.2 ps on global-route parasitics. The hold miss is the first flop of scan
chain 16, which the flow times with the scan enable free. The flow's own drop
analysis, with bumps on a 50 um grid and no power for the SRAMs or the
partitions, gave a worst drop of 6.9% on VDD and 7.0% on VSS against averages
of 0.5% and 0.4%. We have not yet found where the worst drop lies. These are
flow estimates, and sign-off's own analysis decides.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time (s)
   * - synthesis
     - 178
   * - floorplan
     - 133
   * - placement
     - 357
   * - clock tree
     - 422
   * - global route
     - 461
   * - detailed route
     - 6,905
   * - fill
     - 227
   * - final report
     - 280
   * - GDS
     - 23

The GDS holds the partitions as empty cells, because the routed partition's
layout did not exist yet.

Sign-off's structure check failed on the final netlist with
``fail drivers: 1 nets with drivers that can fight ...: scan_out[16]``.
Synthesis had made the port net ``scan_out[16]`` the constant-zero net of the
top, with a ``TIELOx1`` that also ties SRAM data inputs. Chain stitching moves
the port to a net of its own, but the tie net keeps the port's name, so the
written netlist drives the port from both. The tie net needs a name of its
own when the port leaves it. No cell that the kit
update withdraws was placed at any stage. Utilization counts the partitions
as macros.

Sign-off, first items
---------------------

We ran the sign-off command on this database without drc, with the
partition's stand-in views and no partition layout. The items that had
finished when this record was written:

.. code-block:: text

   PASS  grid, placement, parasitics, corners, crossings, size, design, lock
   FAIL  slack  output_setup/func/SS: -0.018421 ns, ...prefetch_data[326] to out_data[38]
                hold/func/SS: -0.003439 ns, scan_in[16] to ...product_carry_row[102]/SI
                removal/shift/SS: -0.40984 ns, ring_rst_n to u_ring_reset_core_sync.stage[0]/RESETN
                hold/shift/SS: -0.24734 ns, ring_rst_n to u_ring_handshake.u_request_sync.stage[1]/D
   FAIL  electrical  slew/func/SS: 146 pins over, worst ...input_data[108]/SI 0.4023 ns (at most 0.32)
   FAIL  equiv  32 of 1432 macro inputs differ: u_output_buffer.u_memory.u_macro/wd_in[96] ...
   FAIL  structure  scan_out[16]
   ERROR lvs  there is no file build/pd_top/rbf_part/6_final.gds
   ERROR power, ir  the workload fails on the final netlist (outputs 0 of 300)

The equivalence miss is the tie net that shares the name of ``scan_out[16]``
(above). The workload fails because the top was built from RTL that had no
``frame_arm`` and ``stat_settled`` yet, while the testbench and the partition
RTL that sign-off simulates have them, so the lanes never start. The shift-mode
misses on ``ring_rst_n`` come from the flow constraints, which never check the
resets' hold, so no repair saw them. The worst slew miss is a scan link into
the beam summer, and we have not yet looked at the other 145 pins.
