Partition routed on the frozen outline
======================================

Run part-10 went on from the repaired tree (``part_clock_tree.rst``) through
global and detailed routing, fill, extraction, GDS and the three timing views.

Global route
------------

Global routing left no overflow, with M2 at 40.5% and M3 at 48.8% of their
capacity, M4 and M5 at 9% and 15%, and 583 mm of wire. On its parasitics
setup read -78.5 ps (TNS -11.5 ns), against -11.7 ps on placement
estimates. Hold repair on the routed wires found 239 endpoints and added 408
buffers, and it may give up setup there.

Detailed route
--------------

The first stage script stopped at once:

.. code-block:: text

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The layers now come from ``set_routing_layers``, as at the top. The router
then took 4,286 s on eight threads and up to 24.8 GB. Its passes left 23,328,
2,473, 1,399, 37 and 4 violations, and from the sixth pass to the sixtieth the
same two:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_odd0.u_sram.u_macro net:even_data0\[0\]
       bbox = (17.5600, 217.1520) - (17.5840, 217.2000) on Layer M4

The same spacing fault stands at ``u_odd1`` and ``even_data1[0]``. In both,
the wire of the even bank's lowest data pin passes within the spacing of the
odd bank's top edge, where the two banks of a column stand without a gap.
The fill stage first offered only LVT fillers; it now offers those of all
three Vt, like the top's.

Final figures
-------------

Extracted with the kit's rules and read for each corner:

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - after the tree
     - global route
     - final
   * - setup WNS (ps)
     - +30.1
     - -11.7
     - -78.5
     - -69.9
   * - setup TNS (ns)
     - 0
     - -0.29
     - -11.5
     - -10.1
   * - hold WNS, fast (ps)
     -
     - -19.7
     - +0.5
     - -3.0
   * - cells
     - 68,721
     - 74,004
     - 74,414
     - 74,414
   * - utilization
     - 51.9%
     - 54.1%
     - 54.2%
     - 54.2%

SLVT is 6.7% of the cells, and no cell that the kit update withdraws is
placed. The 280 failing setup endpoints are the port registers of the
``prm_``, ``coef_`` and lane inputs. Their paths are the input buffer and up
to five hold buffers:

.. code-block:: text

   Startpoint: prm_addr[5] (input port clocked by clk)
   Endpoint: prm_addr_q[5]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
     1035.2 v input external delay
     1069.6 v hold14809/Y (BUFx2_ASAP7_75t_R)
     ...
     1229.7 v prm_addr_q[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     -69.9   slack (VIOLATED)

An input keeps 200 ps of the period inside the partition, and its minimum
delay credits nothing from outside. With the reference flop and the port
register sharing only the first two buffers of a 330 ps tree, the derates
leave about 130 ps of path for setup at the slow corner and ask for about
45 ps at the fast corner for hold. Each repair stage reads the SDC afresh and
picks its own reference flop, and the repairs after the tree and after global
route added hold buffers until the window was overrun. The cure we expect is
a wider window: crediting the top register's clock-to-output in the minimum
input delay, and giving the inputs more than 200 ps of the period, since the
top's wires to the partition pins need much less than the 509 ps they keep.

A timing ECO on the routed database (``flow/part_eco.tcl``, now ``flow/eco.tcl``) was written to
repair these on extracted parasitics. It crashed in its first setup repair:

.. code-block:: text

   Signal 11 received
    3# rsz::Resizer::stitchTrees(...)
    4# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
    6# rsz::UnbufferMove::doMove(sta::Path const*, float)

The final stage therefore took the filled database of this run without the
ECO (``PART_ROUTED=5_3_fill``).

.. list-table:: Wall time (s), eight threads
   :header-rows: 1

   * - synthesis
     - floorplan
     - global placement
     - placement
     - tree
     - repair after the tree
     - global route
     - detailed route
     - fill
     - final
     - GDS
     - views
   * - 206
     - 105
     - 363
     - 215
     - 108
     - 306
     - 448
     - 4,286
     - 127
     - 290
     - 22
     - 197
