Top-level placement
===================

The first global placement of ``kahayan_rbf`` (run top-1) reported a WNS of
-3,482 ps. The path ran from the ``scan_mode`` port through the bypass of the
ring reset synchronizer and the reset mask to ``ring_out``:

.. code-block:: text

   Startpoint: scan_mode (input port)
   Endpoint: ring_out[1] (output port clocked by ring_clk)
                         909.0  909.0   max_delay
                       -4000.0 -3091.0   output external delay
                               -3481.9   slack (VIOLATED)

The flow's constraints bounded ``scan_mode`` and the raw resets by a
one-period ``set_max_delay`` to every endpoint, and the 4 ns output budget of
the ring then left a negative requirement. The fix is in the flow
constraints: ``scan_mode`` is held low as in the functional mode, and the
bounds on ``scan_en`` and the resets cover their paths into registers.

Run top-2 reached detailed placement with -88.5 ps. Its netlist was
synthesized before the top RTL was pipelined, and every failing path lay in
the depth gain, from the gain queue into the 23 by 16 bit products:

.. code-block:: text

   -88.5  u_depth_gain.queue_gain[2]/QN -> u_depth_gain.multiply_low[29]/D
   -71.7  u_depth_gain.queue_gain[14]/QN -> u_depth_gain.multiply_high[31]/D
   -56.5  u_beam_summer.input_data[21]/QN -> u_beam_summer.pair_west[42]/D

The pipelined top RTL reduces each product and its rounding constant to two
rows in one stage and adds them in the next, splits the beam summer's adds
into halves, and copies the gain per beam one cycle early. Its own
register-to-register paths were all positive after placement in a separate
run on the same partition abstract (worst +55 ps in the depth gain); the
ports ``out_ready`` (+27 ps) and ``out_data`` (+4 ps) have the least margin.
Run top-3 placed the pipelined top RTL (23,240 cells at synthesis, 2,885
flops) around the abstract of the part-3 partition. Global placement left
-44.7 ps (TNS -1,478 ps), and after repair and detailed placement no path
of the core clock was negative. The stage report clips WNS at zero; the
worst path listed is a ``scan_en`` path bounded to one core period, with
+59.3 ps. Utilization of the top's own rows was 73.2% and SLVT 21.5% of its
cells. These figures rest on the partition's placed timing views, so the
paths inside the partitions are not part of them.

Runs top-5 and top-6 placed the top RTL with the second plan review's
changes (lane arm, gain per record, ring handshake reset, owed zero words)
around placed views of the current partition. Those views come from a
session of our own on the placed partition database with placement
parasitics, since the flow's view stage now reads the routed partition, so
the figures rest on partition timing without a clock tree. Top-5 used a
280 um partition with the select register and the lane change (-45.9 ps after
placement repair, not kept) and top-6 the 300 um rings partition of part-9.

.. list-table::
   :header-rows: 1

   * - figure
     - top-5
     - top-6
   * - partition
     - 89.4 x 280.8 um
     - 90.7 x 300.2 um
   * - block
     - 467.9 x 317.5 um, aspect 1.47
     - 474.3 x 337.0 um, aspect 1.41
   * - keep-out
     - 93.6 um square
     - 94.9 um square
   * - WNS / TNS after placement repair (ps)
     - +2.5 / 0
     - +1.4 / 0
   * - cells placed
     - 25,304
     - 25,277
   * - SLVT share
     - 23.4%
     - 23.4%
   * - utilization of the top's rows
     - 74.1%
     - 74.2%

The SLVT share is 30.6% at synthesis and falls to 23.4% in placement, close
to the 25% limit, so a repair step that swaps more cells to SLVT needs
watching.
