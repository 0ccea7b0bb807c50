Partition setup timing and the recursion update
===============================================

The first placement of ``rbf_part`` (run part-1, first complete RTL, TAPS 4)
missed setup by 562 ps at global placement. Every unit of the read pipeline
had negative paths, and the worst by far was the one-cycle delay update, which
the architecture fixes at one cycle from the stored state to the updated
state. Worst slack per group, before any repair (ps):

.. code-block:: text

     4096   -561.8  u_frame -> u_states
        1   -494.1  u_frame -> u_update1
       45   -346.3  u_crossbar0 -> u_interpolator0
       16   -325.2  u_ready -> u_ready
       62   -281.9  g_lane -> u_ready
       11   -272.6  u_interpolator1 -> u_interpolator1
       38   -245.8  u_interpolator0 -> u_accumulator

The update path arrived at 1406 ps against 845 ps required. About 300 ps went
into the 32:1 state select, about 1000 ps into the threshold sums (each a
sum of six operands with the square of K), and the rest into the write-back
fan-out of 32 states.

Fix, run part-2
---------------

We stored two redundant fields next to U, K, E and G: ``Q = K^2`` and
``W = U + K``. Each threshold sign is then a carry-save sum of four terms
(``E + G + Q + aW + b``), and the candidates for the next state need no
square on the path. The state grew from 65 to 94 bits (4,160 to 6,016 flops),
which is the size the plan gave. The partition assembles the four load words
of a state and writes it whole when the last word arrives, so the line table
layout did not change. The other units were pipelined inside their stages:
a carry-save multiplier array in the interpolator, a staged minimum for the
ready count, registered marker compares in the lane front end, and separate
complete-word and partial-word arbiters in the history writers.

.. list-table::
   :header-rows: 1

   * - figure
     - part-1
     - part-2
     - part-3
   * - WNS at global placement (ps)
     - -561.8
     - -284.1
     - -260.9
   * - WNS after placement repair (ps)
     - not run
     - not run
     - -208.8
   * - synthesized cells
     - 52,686
     - 54,483
     - 56,281
   * - flops
     - 8,733
     - 11,304
     - 11,323

Run part-3 wrote the final carry of each threshold sign as an explicit
parallel-prefix network, registered the accumulator's slot decode and added
a register stage before the status ports. The update path improved only to
-261 ps at global placement, because synthesis maps the prefix networks back
into chains of 11 to 14 AO21, AO222 and MAJ cells:

.. code-block:: text

     77.8  u_frame.g_copy[5].slots[26]/QN   select copy
    324.5  place13716/Y                     32:1 select done
    514.7  _066599_/Y                       carry-save levels done
    844.6  _066690_/Y                       sign after 11 chained AO cells
    934.4  place10252/Y                     pick fan-out
   1045.8  _069786_/Y                       5:1 candidate mux
   1113.9  place9857/Y                      write-back fan-out

Two synthesis settings were tried on the part-2 RTL and rejected. A tighter
ABC period (600 ps instead of 909, run part-abc) gave the identical netlist,
cell for cell. Hierarchical synthesis with every module kept (run part-hier)
gave 73,582 cells at global placement and -284.6 ps, no better than flat.

Run part-4 hand-mapped the carry tree of each choice sign (five levels of
``AO21`` and ``AND2`` kit cells, which synthesis keeps as written) and the
pick and candidate mux in four copies per unit, and finished the range flag
in the next cycle. The tree itself took 132 ps instead of about 330, but
global placement got worse, -361.2 ps against -260.9:

.. code-block:: text

    305  32:1 select done
    734  carry-save rows and tree leaves (mostly RVT XNOR2, 52 to 79 ps each)
    866  five AO21 levels
   1003  sign and pick
   1195  candidate mux and write-back fan-out

With the kit cells in place, synthesis no longer saw the logic in front of
them as part of a long path and mapped the carry-save rows with slower cells,
which cost more than the tree saved. An ABC period of 450 ps gave a netlist
identical to the one at 909 ps. The part-4 RTL was not kept; the range flag
change (finishing it one cycle later) is worth taking on its own.

One more synthesis setting was tried on the part-2 RTL: ABC's area script
(``ABC_AREA = 1``), which on this kit maps for delay. Global placement gave
-196 ps and a TNS of -974 ns, against -284 ps and -1,398 ns, for 23% more
cells and 8% more cell area (the outline widens from 97 to 101 um). It is the
cheapest gain found so far and has not been adopted yet, because it was
judged only at global placement and on the older RTL.

Open
----

The update path is still 209 ps short after placement repair, which is 23% of
the period against the aim of about 5%. Hand-mapping helps only if it covers
the whole S0 path, select and candidate adders included, or if repair can
swap the slower cells in front of it. Finishing the range flag, which only
feeds a status pulse, in the next cycle is the other step. The interpolator
and accumulator paths (-125 ps) and the status port paths (-57 ps, a
flop-to-pin distance) remain as well.

The unit map of part-3 (``rbf_part_units.png``: lane front ends in yellow,
recursion states in green) shows the 64 states spread over the whole south
band, with the two update units in the grey areas between them. Each update
unit reads and writes only its own 32 states, so grouping each unit with its
states is the placement step to try with the hand-mapped logic.
