Recursion states in rotating rings
==================================

Run part-7 met setup at placement (+17.6 ps after repair) by selecting the
state of each slot into a register a cycle before its update. That register
put a second clock edge into the loop from the stored state to the updated
state, and the statement of work fixes that loop at one cycle. We took the
register out and now move the states to the update instead of selecting them.

Fix, run part-8
---------------

The 32 states of each update unit form a ring in ``rbf_delay_states``.
Position ``i`` of unit ``u``'s ring holds the state of slot ``i``, that is
``q = {i[4:3], u, i[2:0]}``, while no frame runs. In each slot in S0 the update
reads the head (position 0) and writes the updated state into the tail
(position 31), and every other state moves one place toward the head. The
loop from the head flops to the tail flops is one cycle, with no select in
front of the update and a single register at the write-back. Each state keeps
its own clock gate, enabled while the ring rotates, when the state is loaded,
and during a core reset, which writes zeros through the load path.
``rbf_frame_control`` no longer drives the eight one-hot slot copies, and
``rbf_delay_update`` is unchanged, with the range flag still a cycle late.

We checked the order against the cases that could upset it:

* ``frame_start`` high at the pin in cycle ``c`` puts slot 0 in S0 in cycle
  ``c + 2`` and slot 31 in ``c + 33``. After ``t`` rotations position ``i``
  holds the state of slot ``(i + t) mod 32``, so the head holds slot ``t``'s
  state when slot ``t`` is in S0, and after the 32nd rotation every state is
  back in its own position.
* At the minimum frame spacing of 40 cycles the next frame rotates from
  ``c + 42``, and the rings stand in their own order for the 8 cycles
  between.
* A state load writes its position in the cycle after word 3 stands in the
  ``prm_`` pin registers. The first ``prm_`` word may therefore come 30
  cycles after ``frame_start`` at the earliest, so that word 3 of the first
  state lands after the last rotation. Word 3 of the last state may come as
  late as the cycle of the next ``frame_start``, as before run part-5. The
  top starts a load at least 40 cycles after the last ``frame_start`` and
  issues a line's first frame at least 56 cycles after its load, so the top
  does not change.
* A core reset in mid-frame stops the rings after however many rotations
  they had made. The reset writes zero into every position, so the order of
  a part-rotated ring holds no data, and every line loads all 64 states into
  their own positions before its first frame.

The testbench passed in both sign-off configurations (``kahayan_rbf``, 12 of
12 items, and ``rbf_part``, 11 of 11), with a latency of 123 cycles and an
output interval of 40, and the model's 47 tests passed. Its ``minimum_gap``
run cuts a line with 24 core resets while output words wait and checks the
repeated pass. To see that the bench notices a ring out of order, we ran it
once on a copy in which the rings rotate 33 times a frame (``rotate`` taken
from ``slot_valid | read_valid``). Seven of its eight runs failed, each at
the second output word of a line, the first one read from a ring that had
rotated once too often. The eighth runs no frames. The ``errors`` run
reported:

.. code-block:: text

   BENCH FAIL output word 1 is fffd4100002cffff0ffffe4f, expected fffd3400018500009a000054 (cycle 32373, ring cycle 36784)

The bench never loads a state near a frame, so we checked the load rule with a
short directed simulation (Icarus) of ``rbf_frame_control`` and
``rbf_delay_states`` behind pin registers, with an update that adds one to
each state and the 64 positions compared after every step. It loads 64
states, runs a frame, loads state 37 with its first word a given number of
cycles after ``frame_start``, runs a frame with word 3 of a load in the cycle
of ``frame_start``, and resets the rings 12 cycles into a frame before a full
load and one more frame. With the load at 30 and at 29 cycles every
position matched. At 28 the loaded state stood one place off:

.. code-block:: text

   MISMATCH after frame and load state 36 place 20 has 55555, expected 36008
   MISMATCH after frame and load state 37 place 21 has 37008, expected 55555
   RING FAIL offset 28, 4 mismatches

At 29 word 3 is written in the last rotation into the place where its state
arrives anyway. The rule keeps 30, so that a load never meets a rotation.
This simulation is not part of the repository.

Results
-------

Two things besides the ring changed since part-7. The partition is now 280 um
high, and the lane front ends carry the arm and realignment logic, 448 flops
that part-7 was placed without. We therefore also placed the unchanged part-7
RTL with the current lanes at 280 um (run part-7h). All three runs ask repair
for 30 ps of margin.

.. list-table::
   :header-rows: 1

   * - figure
     - part-7
     - part-7h
     - part-8
   * - WNS at global placement (ps)
     - -66.2
     - -137.8
     - -38.4
   * - TNS at global placement (ps)
     - -16,749
     - -210,230
     - -53.6
   * - worst update path at global placement (ps)
     - -66.2
     - -79.6
     - +24.6
   * - WNS after placement repair (ps)
     - +17.6
     - -31.8
     - +31.0
   * - worst update path after repair (ps)
     - +17.6
     - -17.9
     - +32.6
   * - TNS after placement repair (ps)
     - 0
     - -4,867
     - 0
   * - synthesized cells
     - 57,964
     - 62,248
     - 78,120
   * - cells after repair
     - 57,682
     - 62,969
     - 68,830
   * - flops
     - 11,633
     - 12,083
     - 11,641
   * - cell area after repair (um2)
     - 9,233
     - 9,869
     - 10,268
   * - SLVT share after repair
     - 10.2%
     - 10.3%
     - 9.0%
   * - utilization after repair
     - 52.5%
     - 53.0%
     - 49.9%
   * - partition outline (um)
     - 99.36 x 239.76
     - 88.56 x 280.80
     - 96.77 x 280.80

Against part-7h the rings move the update path from -79.6 to +24.6 ps at
global placement and from -17.9 to +32.6 ps after repair, with 442 fewer
flops. The worst path of part-7h after repair is a scan output
(``prm_data_q[10]`` to ``scan_out[1]``, -31.8 ps) that repair did not close,
and the worst of part-8 is a lane path, ``frame_words_q[3]`` to a lane
position (+31.0 ps). The update path of part-8 is 1.6 ps behind it, and no
step of it stands out:

.. code-block:: text

    104.1  u_states.g_unit[0].g_position[0].field[59]$_DFF_P_/QN   head of ring 0, 10.2 fF
    242.1  place7101/Y                                               head fan-out
    347.2  _090282_/Y                                                carry-save levels
    538.0  _090361_/Y                                                threshold sign
    717.8  _091163_/Y                                                choice of c
    825.5  u_states.g_unit[0].g_position[31].field[26]$_DFF_P_/D    tail of ring 0
     32.6  slack (MET)

The head flops are ``SDFHx1``, which repair may not resize, and they drive up
to 10 fF. Their clock-to-output delay of 104 ps against about 57 ps for the
part-7 register is the largest single step left.

The rings cost area. Every state flop now has its own 2:1 select between the
next position and the load word, where part-7 shared one select per unit.
After repair part-8 has 5,861 cells (9.3%) and 399 um2 (4.0%) more than
part-7h. Synthesis maps each select as a ``NAND2`` and an ``OA211`` and adds
a ``BUFx2`` in front of the flop, about 6,000 buffers that global placement
removes again. The outline is sized from the synthesized netlist, so these
buffers make the partition 8.2 um wider than part-7h, and it is only 49.9%
full after repair.

Clock activity
--------------

Each state was clocked once a frame. In the rings every state of a unit is
clocked in each of the 32 slots of a frame. At frames 40 cycles apart:

.. list-table::
   :header-rows: 1

   * - flop-cycles per frame
     - part-7
     - part-8
   * - 64 states of 96 bits
     - 6,144
     - 196,608
   * - select registers, 192 flops clocked every cycle
     - 7,680
     -
   * - one-hot slot copies, 256 flops clocked every cycle
     - 10,240
     -
   * - sum
     - 24,064
     - 196,608

The rings add 172,544 flop-cycles a frame. The partition's other flops
without a clock gate (5,446 in part-8) give about 218,000, so the partition
clocks its flops about 71% more often than in part-7 (about 414,000 against
242,000 a frame), and the 64 state gates are open 32 cycles a frame instead
of one.

Not checked
-----------

* All figures are setup at the slow corner with placement parasitics and an
  ideal clock. Hold, the clock tree and routing were not run. The rings shift
  from one gated clock to the next through a single select, so hold at the
  fast corner depends on the skew between the 64 state gates.
* Power was not analysed. The clock activity above counts flop clock edges
  only.

Run part-9: the lane path and a 300 um outline
----------------------------------------------

Part-7h showed a second path next to the update: the pin register of
``frame_samples`` (N) drove the late-marker subtraction of all 16 lane
positions across the partition.

.. code-block:: text

    Startpoint: frame_words_q[0]$_DFF_P_
    Endpoint: g_lane[3].u_frontend.position[13]$_SDFFE_PP0P_
                                -137.8   slack (VIOLATED)

Each lane now keeps the start of its current line in a register, so a late
marker moves the position back to that register, and N reaches the north
band through a register stage of its own. With the rings the partition grew
to 96.8 um at a height of 280 um, which would give the block an aspect of
about 1.59, so part-9 takes the rings, the lane change and a height of 300
um (90.7 um wide, block aspect about 1.40).

.. list-table::
   :header-rows: 1

   * - figure
     - part-7h
     - part-8
     - part-9
   * - height (um)
     - 280
     - 280
     - 300
   * - WNS at global placement (ps)
     - -137.8
     - -38.4
     - -53.4
   * - WNS / TNS after placement repair (ps)
     - -31.8 / -4,867
     - +31.0 / 0
     - +31.7 / 0
   * - cells after repair
     - 62,969
     - 68,830
     - 68,568
   * - utilization after repair
     - 53.0%
     - 49.9%
     - 49.9%
   * - SLVT share
     - 10.3%
     - 9.0%
     - 7.2%

In part-9 the worst paths after repair are the ring update (head to tail,
+31.7 ps) and a scan link to ``scan_out[0]``. The lane path no longer shows
among them. The outline is still sized from the synthesized netlist, whose
6,000 or so buffers in front of the state flops global placement removes, so
the placed partition is 49.9% full against the 52% that the sizing aims at.
The sizing at RTL freeze will take the cell area from the placed partition.
