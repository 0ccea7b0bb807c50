Top routed on the frozen outline
================================

Run top-7 went on from the balanced tree (``top_clock_tree.rst``) to GDS.
It used views of the partition written from its built tree (run part-10,
``make part-views-early``) up to the final stage, which read the views of
the routed partition.

After the tree
--------------

Setup repair after the tree ended at +4.6 ps with no failing endpoint, and
hold repair at +8.0 ps with 2,449 hold buffers. Most of them delay
``ring_rst_n``, which the flow constraints now time for hold against its own
clock, as shift mode does, and the inputs of the partitions. The top then held
29,785 cells, SLVT 20.5%, 74.6% of its rows.

Global route
------------

The first global route stage stopped after its last repair:

.. code-block:: text

   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The hold buffers of the repair gathered where an incremental route could not
place them. The stage now routes the whole block again after that repair,
with 50 congestion passes, and that route ended without overflow (M2 at
16.2%, M4 at 15.3%, M7 at 0.3%). On the routed wires setup read -28.6 ps
before the repair (407 endpoints) and +0.1 ps after it, hold 774 endpoints
before and +10.0 ps after, with 114 more hold buffers. The whole route after
the repair then moved setup to -95.3 ps (TNS -1.9 ns), with hold at +3.9 ps.

Detailed route
--------------

The router took 2,073 s on six threads. Its passes left 9,228, 1,116, 742,
26, 6, 5, 5 and 0 violations, and the antenna check found none:

.. code-block:: text

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

Final figures
-------------

Extracted with the kit's rules, read for each corner, with the routed
partition's views:

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - after the tree
     - global route
     - final
   * - setup WNS (ps)
     - +2.1
     - +4.6
     - -95.3
     - -134.2
   * - setup TNS (ns)
     - 0
     - 0
     - -1.9
     - -6.8
   * - hold WNS, fast (ps)
     -
     - +8.0
     - +3.9
     - -10.0
   * - cells
     - 25,187
     - 29,785
     - 32,522
     - 32,522
   * - SLVT share
     - 23.5%
     - 20.5%
     - 19.3%
     - 19.3%

The worst setup paths run from ``u_depth_gain.scaled`` to
``u_depth_gain.word_data`` in the east strip through 18 hold buffers:

.. code-block:: text

   Startpoint: u_depth_gain.scaled[24]$_DFF_P_
   Endpoint: u_depth_gain.word_data[2]$_DFF_P_
     784.5 v u_depth_gain.scaled[24]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     825.7 v hold11767/Y (BUFx2_ASAP7_75t_R)
     ...
     -134.2   slack (VIOLATED)

We have not yet found which hold check asked for them. The flow
constraints also time ``scan_mode`` through the bypass of the reset
synchronizers into the core reset net, which misses by 45 ps in the flow
report; sign-off holds ``scan_mode`` at a constant in both modes, so these
paths exist only in the flow.

.. list-table:: Wall time (s), six threads
   :header-rows: 1

   * - synthesis
     - floorplan
     - placement
     - tree
     - global route
     - detailed route
     - fill
     - final
     - GDS
   * - 103
     - 109
     - 262
     - 314
     - 1,690
     - 2,073
     - 161
     - 186
     - 37
