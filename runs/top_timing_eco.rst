Top timing ECO on the signed-off partition
==========================================

Runs top-9 to top-14 start from the filled database of run top-8 (run record
"Top second pass: legalized tree, new partition views, pad feeds") and take
the views of the partition after its own timing ECO (run part-11e), which
signed off. The views' clock insertion moved by 0.2 ps at most and the LEF
is the same file, so the top was not built again. Each run is the ECO stage
(``flow/eco.tcl`` with ``ECO_LEVEL=kahayan_rbf``): extraction of the filled
database, repair on the extracted wires, every signal wire routed again, and
the final stage on the result.

Top-8 had missed setup by 33.9 ps on the synchronized core reset, hold at
``scan_in[16]`` and the line table's address, removal in shift at the core
reset synchronizer, an output by 0.1 ps, and the slew limit on nine pins. Flat
timing had also found hold misses of up to 13.5 ps on the lanes of ``u_part0``
and ``u_part3`` and on the partitions' scan inputs, and 3.6 ps on a path from
the top's line control into ``u_part3``, all of which the top's own analysis
saw met.

Port hold margins (top-9)
-------------------------

Flat timing counts the port budgets from the mean clock arrival of every
register in the block. The partitions' registers make up most of them, and
their mean lies about 10 ps ahead of the top's own registers at FF. The lane
registers of the outer partitions sit at the ends of the longest clock
branches. The ECO stage therefore lowers the minimum input delay of the outer
lanes (15 ps), the partitions' scan inputs (15 ps), the core reset and
``out_ready`` (10 ps) before hold repair. It also runs a slew repair with a
10% margin.

.. code-block:: text

   [INFO RSZ-0046] Found 202 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 202 hold buffers.
   [INFO FLW-0080] 244 new or resized cells, 30904 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

The repair reached +5.1 ps of setup on its own estimate. Once every wire had
been routed again the final stage read -19.6 ps (TNS -829 ps): 117 paths from
the core reset synchronizer to the register file's gain curve, through a chain
of buffers with fanouts of 19 to 80 and transitions up to 220 ps, and 5 paths
from ``out_ready``, where a hold buffer at a fanout point cost 50 ps. A
broadcast net to the four partitions' unread ``prm_data[31]`` stayed at
345 ps of transition.

Reset launch and slew margin (top-10)
-------------------------------------

The synchronizer's two flops were moved up their branch of the register tree
by the ECO script until their clock came at least 50 ps earlier at SS. The
script walks up from their leaf net by query, and moved them two buffers up:

.. code-block:: text

   [INFO FLW-0083] core reset synchronizer moved 2 buffers up to clkbuf_balance_169_net, 53.8 ps earlier at SS

On the routed database of top-9 that move alone took the worst reset path
from -19.6 to +41.5 ps, and the shortest reset paths kept 14.8 ps of hold at
FF. ``out_ready`` lost its margin, the slew repair took a 20% margin, and
the outer partitions' clock pins got 5 ps more hold uncertainty for the path
into ``u_part3`` that flat timing had found.

.. code-block:: text

   [INFO RSZ-0034] Found 71 slew violations.
   [INFO RSZ-0038] Inserted 64 buffers in 64 nets.
   [INFO RSZ-0046] Found 342 endpoints with hold violations.
   [INFO FLW-0080] 450 new or resized cells, 30904 nets to route again

The final stage read +4.9 ps of setup and +2.6 ps of hold. A quick sign-off
run (``--only slack,electrical``) passed every slack item, setup, hold,
removal and output setup among them, and failed the slew limit on one pin by
1.6 ps (321.6 ps at a scan input of the beam summer, driven by a register
output that also drives three gates). Flat timing on the flow's netlists and
extraction left hold misses of 3.1 ps on ``out_ready`` and up to 1.2 ps on
four outer lane inputs.

The full sign-off run on top-10 (``signoff run --record``) read:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 737 s
           fail slew/func/SS: 1 pins over; worst u_beam_summer.input_data[194]$_DFF_P_/SI 0.3216 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst u_beam_summer.input_data[194]$_DFF_P_/SI 0.3216 ns (at most 0.32)
   PASS  slack        45 of 45 items passed, 764 s
   SIGNOFF OPEN kahayan_rbf (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup was +7.8 ps and hold +2.6 ps at sign-off, and DRC, LVS, IR drop, port
skew, levels and every other check passed. Flat timing on its netlists and
SPEF met setup in ``func`` at the slow corner (+4.6 ps).

Wider margins (top-11, not taken)
---------------------------------

A trial from the same filled database raised the slew margin to 40% and the
outer lanes' hold margin to 20 ps, gave ``out_ready`` 5 ps, and had hold
repair keep 15 ps of setup slack. It inserted 586 slew buffers and 506 hold
buffers (1,133 changed cells). The final stage read +7.7 ps of setup and no
slew miss, but -9.1 ps of hold at the line table's address and -3.1 ps in the
beam summer, which the repair had left at +3.0 ps before routing. It was not
taken further.

Slew patch (top-12)
-------------------

The last slew miss was mended on the routed database of top-10 by a stage of
its own (``flow/slew_patch.tcl``, make target ``top-patch``). It reads a fresh
extraction, lists every load pin over the limit from the timing report,
fails on a driver pin or a line it cannot parse, puts one buffer in front of
each load pin, and routes only the two nets of each buffer again.

.. code-block:: text

   [INFO FLW-0092] 1 load pins over the slew limit: u_beam_summer.input_data[194]$_DFF_P_/SI
   max displacement            5.0 u
   [INFO DRT-0199]   Number of violations = 0.

Detailed routing took seven passes over the whole block (about 20 minutes)
for the two nets. The final stage read +5.3 ps of setup, +3.0 ps of hold and
no pin over the slew limit.

The full sign-off run on top-12 (``signoff run --record``) signed the top off:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 616 s
   PASS  slack        45 of 45 items passed, 636 s
   PASS  ir           2 of 2 items passed, 1029 s
   PASS  drc          3 of 3 items passed, 2895 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS kahayan_rbf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +8.7 ps at SS in ``func`` (the core reset into the register file)
and hold +7.7 ps at SS and +3.0 ps at FF. IR drop is 1.26% on VDD and 1.22%
on VSS with each partition at its own 46.4 mW, and the block takes 207.7 mW
on the workload. Our own checks on its netlists passed scan shift through all
23 chains and the cell count (SLVT 20.6% at the top, 8.1% in the block, no
withdrawn cell).

Flat timing
-----------

``make flat-timing`` on the sign-off netlists and SPEF of part-11e and top-12:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - top-8 (ps)
     - top-12 (ps)
     - top-14 (ps)
     - what misses on top-12
   * - func, slow, setup
     - -33.9
     - +4.6
     - +4.6
     -
   * - func, fast, hold
     - -12.6
     - -2.5 (TNS -8.2)
     - +2.5
     - ``out_ready`` into the output buffer's counters, five lane inputs of
       ``u_part0``
   * - shift, slow, setup
     - +673.7
     - +674.7
     - +674.7
     -
   * - shift, fast, hold
     - -13.8
     - -4.1 (TNS -45.0)
     - +1.0
     - ``out_ready``, 35 lane inputs of the outer partitions by up to 3.0 ps,
       ``ring_rst_n`` at the ring reset's core synchronizer by 0.8 ps

The remaining misses are on inputs whose hold the top's own run, which sees
only its own registers, finds met. ``out_ready`` has no margin in the ECO,
because a hold buffer at its fanout point cost 14 ps of setup in top-9. The
15 ps on the outer lanes left misses of up to 1.4 ps in ``func`` and 3.0 ps
in ``shift``, and we have not yet looked into why ``shift`` reads worse.
Neither margin was changed again in this pass.

Margins for flat timing (top-13, not taken)
-------------------------------------------

A trial from the same filled database as top-10 kept every setting of top-10
and the slew patch, and raised the outer lanes' hold margin to 20 ps and gave
``out_ready`` and ``ring_rst_n`` 6 ps each. Hold repair again put the buffer
for ``out_ready`` at its fanout point:

.. code-block:: text

   hold9970/Y (BUFx2_ASAP7_75t_R)      45.6 ps at SS, ahead of place4541 (fanout 10)
   -14.6   slack (VIOLATED)            out_ready to u_output_buffer.out_valid

The final stage read -14.6 ps of setup (TNS -59.6 ps) and +0.8 ps of hold.
Flat timing at the fast corner in ``func`` and ``shift``, on the flow's
netlists and extraction, found no hold miss, so the wider lane margin covers
the lanes and 6 ps covers ``ring_rst_n``.
The hold of ``out_ready`` needs its delay on the branches to the two counters
that flat timing names, not at the fanout point, and that has not been
written.

Buffers at the two counters (top-14)
------------------------------------

top-14 keeps the margins of top-13 for the lanes (20 ps) and ``ring_rst_n``
(6 ps) and gives ``out_ready`` none. After hold repair the ECO puts one
BUFx2 (LVT) in front of the D pin of each of the two registers that flat
timing named, ``total_count[0]`` and ``prefetch_count[0]`` of the output
buffer. Both had 95 ps of setup slack at SS on top-12. Flat timing on
top-12 had shown the miss behind the shared fanout point:

.. code-block:: text

   10   10.1   13.8   18.7  461.8 ^ place4541/Y (BUFx6f_ASAP7_75t_L)
    1    0.7    5.1   12.4  509.9 v _32509_/Y (AND2x2_ASAP7_75t_R)
                            509.9 v u_output_buffer.total_count[0]$_SDFF_PN0_/D
                             -2.5   slack (VIOLATED)

The ECO changed 591 cells (503 hold buffers) and routed with no violation,
and the slew patch again mended one pin (the scan input of
``u_beam_summer.input_data[194]``). The final stage read +5.7 ps of setup and
+3.2 ps of hold. On the flow's netlists and extraction, flat timing then met
every check, the worst ``out_ready`` path at +5.4 ps
(``prefetch_read[1]``).

Sign-off with ``--record`` on top-14 read SIGNOFF PASS for kahayan_rbf
(29 checks):

.. code-block:: text

   PASS  slack        45 of 45 items passed, 750 s
   PASS  ir           2 of 2 items passed, 1526 s
   PASS  drc          3 of 3 items passed, 4200 s
   SIGNOFF PASS kahayan_rbf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS flat_timing/func/fast/hold: WNS 2.5 ps, TNS 0.0 ps, extracted parasitics
   PASS flat_timing/shift/fast/hold: WNS 1.0 ps, TNS 0.0 ps, extracted parasitics

Setup is +5.4 ps at SS, on the output budget of ``out_data[30]``
(+18.6 ps at the registers), and hold is +5.0 ps at SS and +3.2 ps at FF.
IR drop (1.26% and 1.22%) and power (207.7 mW) are as on top-12, and DRC took
4,200 s. ``make flat-timing`` on the sign-off netlists and SPEF of part-11e
and top-14 then passed in both modes at both corners (the top-14 column
above), as did ``make scan-shift`` and ``make cells-check``.

.. list-table:: Final stage, setup at SS and hold at FF (ps)
   :header-rows: 1

   * - run
     - WNS
     - TNS
     - hold
     - slew over 320 ps
     - changed cells
   * - top-8
     - -33.9
     - -2,788
     - -5.6
     - 9 pins (sign-off)
     -
   * - top-9
     - -19.6
     - -829
     - +1.5
     - 2 pins
     - 244
   * - top-10
     - +4.9
     - 0
     - +2.6
     - 1 pin
     - 450
   * - top-11
     - +7.7
     - 0
     - -9.1
     - 0 pins
     - 1,133
   * - top-12
     - +5.3
     - 0
     - +3.0
     - 0 pins
     - 451
   * - top-13
     - -14.6
     - -60
     - +0.8
     - 0 pins
     - 590
   * - top-14
     - +5.7
     - 0
     - +3.2
     - 0 pins
     - 591

Port register clocks on the rebuilt route (top-15 to top-17)
------------------------------------------------------------

The top that ``make signoff`` rebuilds from a clean checkout has its own
global and detailed routes, and the ECO of top-14 on them missed setup by
9.4 ps and port skew by 10.5 ps (run record "Clean rebuilds"). Port skew holds
every register on a port path to within 45.5 ps (5% of the period) of the mean
clock arrival of all the top's registers. On that route the tree clocked the
leaf of six of the output buffer's prefetch registers 53 ps before the mean
at SS, and four other leaves that hold port registers 35 to 38 ps early. The
setup miss is on ``out_ready``, whose hold repair put buffers at a fanout
point that the count registers share.

These runs start from the filled database of the clean rebuild and use the
partition views of that run, at 8 threads like ``make signoff``:

- top-15 delayed every register of an early leaf by a buffer at the leaf's
  head and fed late leaves from one level higher. Setup came out at +15.9 ps,
  but hold at FF missed by 11.1 ps on registers of the delayed leaves that
  are on no port path, and flat timing saw the same miss. It was not taken.
- top-16 delayed only the port registers' clock pins of a leaf and gave the
  hold repair 12 ps of setup margin. The ECO left hold 5.4 ps short at FF on
  the routed database, so the slew patch stage now repairs hold at FF on the
  extracted routes as well. The machine running top-16 was replaced before
  its final stage, and its scripts, databases and logs were lost with it.
  The figures of top-15 and top-16 are the ones noted while they ran.
- top-17 is top-16 written again with the same rules: a leaf whose port
  registers come more than 25 ps early gets a BUFx12 (LVT) ahead of those
  clock pins alone, and a leaf more than 30 ps late whose sinks are at least
  80% port registers is fed from its parent's input net, where the parent
  lies within 40 um. A second pass reads the arrivals again.

.. code-block:: text

   [INFO FLW-0087] pass 1: clknet_leaf_127_clk_regs, 6 port registers of 11 sinks from -53.3 ps, delayed
   [INFO FLW-0088] pass 1: clknet_leaf_143_clk_regs, 14 port registers of 14 sinks from 40.5 ps, fed from net5618
   [INFO FLW-0087] pass 2: port_clock_net_39605, 6 port registers of 6 sinks from -29.9 ps, delayed
   [INFO FLW-0089] port register clocks: 5 leaves delayed, 8 raised
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 635 hold buffers.
   [INFO FLW-0080] 722 new or resized cells, 31017 nets to route again
   [INFO FLW-0095] hold at FF -0.7 ps on the routed database
   [INFO FLW-0096] 4 new or resized cells, 8 nets to route again

The ECO routed with no violation, and the patch stage added four hold
buffers. The final stage read +13.4 ps of setup at SS and +3.0 ps of hold at
FF.

The sign-off command on top-17, with ``signoff/pending`` holding none of the
top's rows, passed every check that it reached: slack (45 of 45 items), clock
checks with port skew (16 of 16), gate-level simulation (20 of 20), bench (14
of 14), IR drop and mutants. The machine was replaced while the run was in
its DRC step, so top-17 has no verdict of its own, and its flat timing was
not run. Its scripts were committed, and the fourth clean rebuild (clean-4,
run record "Clean rebuilds") built the same top line for line and read
SIGNOFF PASS for it, with +15.9 ps of setup at SS and +0.25 ps of hold at FF.
Flat timing on that top misses hold at the fast corner by 5.9 ps (func) and
7.6 ps (shift) on ``out_ready`` and ``ring_rst_n``.

.. list-table:: ECO variants on the rebuilt route
   :header-rows: 1

   * - run
     - port register clocks
     - hold repair setup margin
     - setup at SS (ps)
     - hold at FF (ps)
     - taken
   * - clean-3
     - unchanged
     - none
     - -7.8 (final stage), -9.4 (sign-off)
     - +1.2 (sign-off)
     - no (SIGNOFF OPEN)
   * - top-15
     - whole early leaves delayed, late leaves raised
     - none
     - +15.9
     - -11.1
     - no
   * - top-16
     - port register pins of early leaves delayed
     - 12 ps
     - not reached
     - -5.4 on the routed database
     - lost
   * - top-17
     - as top-16, second pass, hold repair at FF in the patch stage
     - 12 ps
     - +13.4 (final stage), +15.9 (sign-off of clean-4)
     - +3.0 (final stage), +0.25 (sign-off of clean-4)
     - yes

Flat hold at the output ready port and the partition outputs
-------------------------------------------------------------

Flat timing on the top of clean-4 missed hold at FF from ``out_ready`` into
the output buffer's counters (-5.9 ps func, -7.6 ps shift) and from
``ring_rst_n`` into its core-side synchronizer (-1.2 ps shift), where the
top's own sign-off held them with +0.3 ps and +6.7 ps. The port budgets count
from the register nearest the mean clock arrival. The top's sign-off takes
``u_depth_gain.queue_gain[57]``, clocked at 425.6 ps at FF, and flat timing
takes a register of ``u_part3`` clocked at 419.4 ps (func) or 417.7 ps
(shift), so the external delay starts 6.2 ps and 7.9 ps earlier there. Every
trial below starts from clean-4's filled route and its partition views, with
8 threads.

Top-18 gave ``out_ready`` and ``ring_rst_n`` a 14 ps port margin in the ECO's
hold repair. The repair met the margin, but its buffers sat after the shared
fanout point of ``out_ready``, and once routed they drove their loads slowly:

.. code-block:: text

   0.0 1213.0 v input external delay
  25.4 1294.2 v place4519/Y (BUFx6f_ASAP7_75t_SL)
  48.9 1344.0 v hold9903/Y (BUFx2_ASAP7_75t_R)
  49.6 1396.0 v hold10171/Y (BUFx2_ASAP7_75t_R)
       1555.5   data arrival time
        -17.3   slack (VIOLATED)

The final stage read -17.3 ps of setup at SS (TNS -35.7 ps, three counter
bits), so its sign-off was stopped.

Top-19 kept the 14 ps margin for ``ring_rst_n`` only. After the hold repair,
each D pin that ``out_ready`` reaches got up to three buffers of its own while
it was short of the margin at FF and kept 45 ps of setup at SS (``FLW-0090``,
6 buffers on 4 pins). The final stage read +24.3 ps of setup and +2.5 ps of
hold, and the sign-off command read SIGNOFF PASS (30 checks): setup +22.2 ps
at SS, hold +2.5 ps at FF, port skew 34.5 ps at SS and 36.4 ps at FF, IR drop
1.14%. Flat timing met hold at every ``out_ready`` and ``ring_rst_n``
endpoint (``ring_rst_n`` +7.6 ps in shift mode) but now missed it by 2.1 ps
in both modes at the beam summer's input registers, from the partitions'
accumulators:

.. code-block:: text

   OPEN flat_timing/func/fast/hold: WNS -2.1 ps, TNS -11.2 ps, extracted parasitics
   OPEN flat_timing/shift/fast/hold: WNS -2.1 ps, TNS -12.4 ps, extracted parasitics

   u_part1/u_accumulator.psum_data[27]  ->  u_beam_summer.input_data[111]   -2.1
   u_part1/u_accumulator.psum_data[66]  ->  u_beam_summer.input_data[150]   -1.4
   u_part1/u_accumulator.psum_data[19]  ->  u_beam_summer.input_data[103]   -1.3

The top's sign-off held the same path with +12.2 ps. Its partition arc from
``u_part1/clk`` to ``psum_data[27]`` reads 242.3 ps in the fast view, while
flat timing adds up 229.8 ps from the same pin through the partition's clock
tree, the register and its output buffer, and the top's clock reaches
``u_part1/clk`` 2.1 ps later in the view. Clean-4 had the same offset on
these paths, with more hold slack at the top. Two more changes followed:

- Buffers at the D pin alone left ``total_count[2]`` without a buffer, since
  it has only 33 ps of setup at SS. The loop now walks back from each short
  D pin along the inputs with the least hold slack, and puts the buffer on
  the first pin that keeps 45 ps of setup. On top-19's final database this
  took ``total_count[2]`` from -1.6 to +1.8 ps against the 14 ps margin, by a
  buffer on a side input of its carry logic (top-20 runs this version).
- The hold repair reads the partitions' arcs with an early derate of 0.89 in
  place of 0.95, which brings the view's 242.3 ps to 227.0 ps. On top-19's
  final database 58 partition output paths then read under 3 ps, the worst
  at -3.1 ps (``input_data[111]``), against -2.1 ps in flat timing (top-21
  runs this version).

Top-20 ran the walking loop (8 buffers on 6 pins, ``total_count[2]`` and
``total_count[3]`` on side inputs) and read SIGNOFF PASS with +20.3 ps of
setup and +2.9 ps of hold at the final stage (+20.3 ps and +2.9 ps at
sign-off). Its flat timing repeated top-19's miss at the partition outputs
(-2.1 ps in both modes), which it does not address.

Top-21 added the early derate on the partitions' arcs. The hold repair
inserted 675 buffers against top-20's 636, and the ECO changed 770 cells. The
sign-off command read SIGNOFF PASS (30 checks): setup +21.1 ps at SS, hold
+1.6 ps at FF, port skew 34.1 ps at SS and 35.9 ps at FF. Flat timing now met
hold at every partition output and at ``out_ready``, but three outer lane
inputs of ``u_part0`` came out just short:

.. code-block:: text

   OPEN flat_timing/func/fast/hold: WNS -0.0 ps, TNS -0.1 ps, extracted parasitics
   OPEN flat_timing/shift/fast/hold: WNS -1.3 ps, TNS -10.9 ps, extracted parasitics

   lane_data[132]  ->  u_part0/lane_data_q[132]    -1.3 (shift)
   lane_valid[14]  ->  u_part0/lane_valid_q[14]    -1.3
   lane_data[149]  ->  u_part0/lane_data_q[149]    -1.3

The top's sign-off holds these paths with +22.5 ps in shift mode (+23.4 ps on
top-20, where flat timing met them), so flat timing reads them 23.8 ps worse
than this level. The ECO gives the outer lanes 20 ps of port margin and the
hold repair 3 ps more, which leaves them at the edge in every run, and the
reroute of top-21 moved them 0.9 ps. A wider lane margin has not been run, so
the miss stands in ``signoff/pending``.

.. list-table:: Flat hold at FF (ps) on clean-4's route
   :header-rows: 1

   * - run
     - top ECO change
     - top setup / hold at sign-off
     - flat func
     - flat shift
     - worst flat endpoints
   * - clean-4
     - none
     - +15.9 / +0.25
     - -5.9
     - -7.6
     - ``out_ready``, ``ring_rst_n``
   * - top-18
     - 14 ps margin on ``out_ready`` and ``ring_rst_n`` in the hold repair
     - -17.3 / +1.8 (final stage)
     - not run
     - not run
     -
   * - top-19
     - ``ring_rst_n`` margin, ``out_ready`` buffers at the D pins
     - +22.2 / +2.5
     - -2.1
     - -2.1
     - partition outputs to the beam summer
   * - top-20
     - ``out_ready`` buffers on the first pin with 45 ps of setup
     - +20.3 / +2.9
     - -2.1
     - -2.1
     - partition outputs to the beam summer
   * - top-21
     - as top-20, with an early derate of 0.89 on the partitions' arcs
     - +21.1 / +1.6
     - -0.0 (TNS -0.1)
     - -1.3 (TNS -10.9)
     - outer lanes into ``u_part0``

The slew patch on the top of clean-6 (top-24 to top-27)
-------------------------------------------------------

Run clean-6 built the top with the corrected partition views from its
floorplan on and failed its sign-off on one setup path (-5.9 ps, inside the
depth gain) and on the slew of the eight buffers that its slew patch had put
at the partitions' constant ``frame_samples[1:0]`` inputs (4.9 ns at SS).
Flat timing missed hold at FF at ``prefetch_read[1]`` from ``out_ready``
(-2.0 ps ``func``, -2.8 ps ``shift``) and at two lanes of ``u_part0``
(-0.4 ps ``shift``). Each trial below starts from a copy of clean-6's top
with its partition, and runs the make targets of its commit from the stage
that the commit changes.

* Top-24 ran the ECO again with 5 ps more margin on the lanes and the
  partitions' scan inputs and an early derate of 0.905, from top-23's flat
  miss of 4.2 ps. Its hold repair took 242 buffers in place of 71, and its
  slew patch stopped in the router on a scan enable pin beside the new cells
  (``DRT-1231``). We did not take it further, since clean-6 showed where the
  misses were.
* Top-25 kept clean-6's ECO and gave the slew patch a setup repair by size
  and Vt alone, and hold repair with 10 ps on the lanes and 18 ps on
  ``out_ready``. It was stopped after a clean route, once the tie net had
  been found.
* Top-26 gave each constant load over the limit a tie cell of its own. Its
  route was clean, but the 18 ps on ``out_ready`` in the hold repair put the
  buffers at shared fanout points of the output buffer's counters, and setup
  fell to -27.4 ps (``out_ready`` to ``prefetch_count[1]``), as in top-13.
* Top-27 mends ``out_ready`` as the ECO does: each D pin that is short of the
  18 ps margin and keeps 45 ps of setup at SS gets up to three buffers of its
  own.

.. code-block:: text

   [INFO FLW-0100] 7 D pins from out_ready short of the 18 ps margin
   [INFO FLW-0101] u_output_buffer.prefetch_read[1]$_SDFFE_PN0P_/D: 2 buffers, hold 11.3 ps with the margin, setup 62.7 ps
   [INFO FLW-0101] u_output_buffer.prefetch_count[0]$_SDFF_PN0_/D: 0 buffers, hold 0.6 ps with the margin, setup 35.8 ps
   [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   [INFO FLW-0096] 22 new or resized cells, 42 nets to route again

Top-27 read SIGNOFF PASS (30 checks: setup +6.2 ps at SS, hold +4.0 ps at SS
and +0.5 ps at FF, IR 1.27%, 207.1 mW), and scan shift, the cell check and
both floorplan checks passed on its netlists. Flat timing, run on its final
netlists with the flow's SPEF:

.. code-block:: text

   PASS flat_timing/func/slow/setup: WNS 4.6 ps, TNS 0.0 ps, extracted parasitics
   PASS flat_timing/func/slow/hold: WNS 3.2 ps, TNS 0.0 ps, extracted parasitics
   PASS flat_timing/func/fast/setup: WNS 137.2 ps, TNS 0.0 ps, extracted parasitics
   PASS flat_timing/func/fast/hold: WNS 0.5 ps, TNS 0.0 ps, extracted parasitics
   PASS flat_timing/shift/slow/setup: WNS 677.4 ps, TNS 0.0 ps, extracted parasitics
   PASS flat_timing/shift/slow/hold: WNS 11.7 ps, TNS 0.0 ps, extracted parasitics
   PASS flat_timing/shift/fast/setup: WNS 790.8 ps, TNS 0.0 ps, extracted parasitics
   OPEN flat_timing/shift/fast/hold: WNS -0.7 ps, TNS -4.8 ps, extracted parasitics

The misses are ``lane_valid[0]`` and ``lane_data[86]`` into ``u_part0`` and
``scan_in[2]`` into ``u_part0/stat_settled``. The patch had read the worst
hold with its margins at +0.5 ps and repairs hold only below zero, so the
10 ps lane margin never reached the 3 ps repair target. Flat timing on
clean-6 with the sign-off's SPEF gave the same figures as with the flow's
SPEF, so the flow's figures stand for the sign-off's here.

Hold repair below its target (top-28)
-------------------------------------

Top-28 runs the slew patch of commit b22dd08 on clean-6's ECO database, at
8 threads, with the sign-off at ``-j 4``. The patch now repairs hold whenever
the worst hold with the port margins is below the repair's own 3 ps target.
It read +0.5 ps, as in top-27, and the repair placed 50 buffers:

.. code-block:: text

   [INFO FLW-0095] hold at FF 0.5 ps on the routed database
   [INFO FLW-0097] setup at SS -5.7 ps on the routed database
   [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   [INFO RSZ-0046] Found 50 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 50 hold buffers.
   [INFO FLW-0096] 72 new or resized cells, 142 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

The final stage read +3.6 ps of setup at SS and +3.0 ps of hold at FF, with
31,013 cells. The sign-off command read SIGNOFF PASS (30 checks, 2 h 14 min
at ``-j 4``, 75 min of it in DRC): setup +6.2 ps at SS, hold +3.0 ps at FF,
4,136.2 um2 of cells, 207.1 mW. Scan shift, the reset check, the cell check
and both floorplan checks passed on its netlists. Flat timing on the
sign-off's netlists and SPEF:

.. code-block:: text

   PASS flat_timing/func/slow/setup: WNS 4.6 ps, TNS 0.0 ps, extracted parasitics
   PASS flat_timing/func/slow/hold: WNS 3.2 ps, TNS 0.0 ps, extracted parasitics
   PASS flat_timing/func/fast/setup: WNS 137.2 ps, TNS 0.0 ps, extracted parasitics
   PASS flat_timing/func/fast/hold: WNS 1.6 ps, TNS 0.0 ps, extracted parasitics
   PASS flat_timing/shift/slow/setup: WNS 677.4 ps, TNS 0.0 ps, extracted parasitics
   PASS flat_timing/shift/slow/hold: WNS 13.0 ps, TNS 0.0 ps, extracted parasitics
   PASS flat_timing/shift/fast/setup: WNS 790.8 ps, TNS 0.0 ps, extracted parasitics
   OPEN flat_timing/shift/fast/hold: WNS -0.6 ps, TNS -0.8 ps, extracted parasitics

The lanes now pass. The two misses are the scan inputs of ``u_part0``:
``scan_in[2]`` into ``stat_settled`` (-0.6 ps) and ``scan_in[0]`` into
``frame_words_q[12]`` (-0.2 ps), both through eight hold buffers. A timing
session on top-28's final database with the flow's SDC and the ECO's port
margins read these pins at +4.3 and +4.8 ps with their 6 ps margin, so this
level reads them 10.9 and 11.0 ps better than flat timing does, about twice
the 5.7 ps that views-2 measured on top-21's tree (run record "Partition
views"). The slew patch now gives the partitions' scan inputs 12 ps of
margin (commit 46c4a9c), which at the 3 ps target leaves about 4 ps in flat
timing. The scan inputs' paths have over 600 ps of setup slack in
``shift``, and the repair keeps 10 ps of setup margin with the flow's SDC,
which leaves the scan enable free.
