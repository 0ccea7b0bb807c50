Partition clock tree on the frozen outline
==========================================

Run part-10 took the frozen RTL and outline (87.264 x 300.24 um) through
placement and the clock tree. The tree stage is now split in two: the tree
itself (``4_1_tree.odb``) and the repair after it (``4_1_cts.odb``), so that
a change to the repair does not rebuild the tree.

Placement
---------

Global placement ended at -38.4 ps (TNS -50 ps) and placement repair at
+30.1 ps with no failing endpoint. The partition placed 68,721 cells and
3,628 taps in 10,294 um2, 51.9% of the core with the SRAMs, against the 52%
that the outline was sized for.

The gated branch
----------------

The builder still treats the 65 clock gates like macros and gives them a
branch of their own beside the register tree:

.. code-block:: text

    [INFO CTS-0011]  Clock net "clk" for macros has 65 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 5684 sinks.

It balances the gates' clock pins, not the 6,144 flops behind them. At the
slow corner the gated flops arrived at 311.5 ps on average and the others at
328.0 ps. The tree stage now finds the head of the gated branch (the highest
buffer above the gates whose input net reaches no other flop) and puts
buffers in front of it until the two means are within 8 ps. One buffer was
enough:

.. code-block:: text

    [INFO FLW-0062] mean clock arrival at the slow corner: gated flops 311.5 ps, other flops 328.0 ps
    [INFO FLW-0063] buffer 1 on the gated branch: gated flops 333.7 ps, other flops 328.0 ps
    [INFO FLW-0065] mean clock arrival at the fast corner: gated flops 198.8 ps, other flops 208.1 ps

The gated flops scale a little differently between the corners, so at the
fast corner they stay about 9 ps early.

The reference pin
-----------------

The port budgets count from the register nearest the mean clock arrival,
which the SDC picks as it is read. Every stage after the tree read the SDC
before it estimated the wires, so the pick was made on a tree without wire
delay. It fell on a gated state flop that sits 28 ps before the mean at the
fast corner, and 2,445 endpoints then missed hold, the port registers by up
to 94 ps. The stages now create the clocks, estimate the wires and only then
read the SDC (``read_sdc_on_tree`` in ``flow/util.tcl``), and the final
stages and the views read their SPEF before the SDC. The reference is now a
lane flop at the mean (330.1 ps slow, 202.9 ps fast).

The hold misses did not go away with it. The port registers sit at the ends
of the register tree, 10 to 25 ps after the mean, and share only its first
two buffers with the reference flop, so the 5% derates count on about 300 ps
of clock path each way. A lane input then needs about 50 ps of delay at the
fast corner:

.. code-block:: text

   Endpoint: lane_data_q[133]$_DFF_P_
     190.9   reference flop clock, early
     201.6   data arrival time
     239.4   port register clock, late
     252.7   data required time
     -51.2   slack (VIOLATED)

The SRAM inputs need about 50 ps as well, because the macros' hold time is
50 ps, and most of the other misses are scan links between flops on
different branches.

Figures
-------

.. list-table::
   :header-rows: 1

   * - tree
     - setup WNS / TNS after the tree (ps)
     - hold endpoints missed
     - setup WNS / TNS after repair (ps)
     - hold WNS after repair (ps)
     - hold buffers
   * - stock tree, SDC before the wires
     - -41.6 / -231
     - 2,438
     - -4.4 / -4.4
     - -44.1
     - 830 (stopped)
   * - gated branch balanced, SDC before the wires
     - -24.2 / -176
     - 2,445
     - -9.4 / -73
     - -38.7
     - 4,458
   * - gated branch balanced, SDC on the wires
     - -58.6 / -155
     - 2,445
     - -11.7 / -285
     - -19.7
     - 4,175

With the last tree the partition holds 74,004 cells and fills 54.1% of the
core. What is left after repair lies on the port inputs, where the window
between setup and hold is narrow: setup misses of up to 11.4 ps on
``coef_data`` inputs, whose registers are behind the coefficient clock gate
and three hold buffers deep, and hold misses of up to 20 ps on ``prm_addr``,
``frame_offset`` and lane inputs, which repair did not fix without breaking
setup. These go on to routing and are for the ECO stage on the routed
database.
