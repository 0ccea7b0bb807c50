Partition setup timing at placement
===================================

After run part-3 the delay update of ``rbf_part`` was still 209 ps short of
the 909 ps period after placement repair, and 261 ps short at global
placement. Its worst paths started at the slot flops of ``u_frame``, which
drive the 32:1 state select, and about 300 ps of each went into that select
before the update logic saw a stored bit, as the run record on the
partition recursion timing shows.

The select does not have to share the update's cycle. Slots run in a fixed
order, and the state that a slot will update is known a cycle ahead.

Fix, run part-5
---------------

Each update unit now has a 96-bit register in ``rbf_delay_states`` that takes
the state of the next slot. The select of slot ``t + 1`` runs while slot
``t`` is in S0, and the select of slot 0 runs in the cycle in which
``frame_start`` stands in its pin register. The update then goes from that
register, which holds the stored state unchanged, to the write-back in one
cycle, so the architecture's one cycle per state still holds. Slot 0 still
enters S0 two cycles after ``frame_start`` at the pin, and ``psum_valid``
stays 41 cycles after ``frame_start``. No port timing changed.

We checked the order against every write that could meet a select:

* Consecutive slots of one unit serve different states, and each state is
  updated in exactly one slot of a frame. The select therefore never reads
  the state that is written back in the same cycle.
* A state is updated in the same slot of every frame. At the minimum frame
  spacing of 40 cycles its select in the next frame comes 39 cycles after
  its write, and the last write of a frame (slot 31, 33 cycles after
  ``frame_start``) lies 8 cycles before the first select of the next frame.
* A state load writes the state in the cycle after word 3 stands in the
  ``prm_`` pin registers. The first select of a frame reads in the cycle after
  ``frame_start`` is registered, so the last load word must come at least one
  cycle before ``frame_start``, where equal cycles were enough before. The top
  issues a line's first frame at least 56 cycles after the load has ended, so
  the top level does not change.

The range flag (``c = -2`` too big or ``c = 3`` not too big) feeds only a
status pulse. It is now formed from registered ``T`` and ``W`` in the cycle
after the update, so ``stat_error[2]`` pulses one cycle later than before and
its two sign trees no longer load the update's carry-save nodes. The
testbench passed in both sign-off configurations (``rbf_part`` and
``kahayan_rbf``), with a latency of 124 cycles and an output interval of 40,
and so did the model's tests.

Global placement gave -62.3 ps, and placement repair brought the update path
to +1.9 ps. The worst paths left were the status outputs:

.. code-block:: text

     62.7  stat_error[1]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     96.4  place10670/Y (BUFx10_ASAP7_75t_SL)      24.8 fF of wire
    140.8  _056777_/A (INVx3_ASAP7_75t_SL)
    182.2  stat_error[1] (out)
    173.0  data required time
     -9.2  slack (VIOLATED)

The placer had put the ``stat_error`` port flops 134 um north of their pins,
next to the ``error_event`` flops that feed them, because a chain of
flop-to-flop nets gives it no reason to prefer either end.

Fix, run part-6
---------------

``part_global_place.tcl`` now traces each output pin back through its buffers
to the flop that drives it, holds those 104 flops (partial sums, status and
ready count) at their pins in the five lowest rows during global placement,
and frees them for legalization. The worst status output went from -9.2 to
+45.7 ps and the partial sums stayed at about +21 ps. The update path came
out at +1.7 ps after repair with a TNS of 0.

Run part-7 asks placement repair for 30 ps of margin (``-setup_margin 30``),
because the clock tree, routing and the kit update's higher wire
capacitance will take some of it back. Repair stopped at +16.6 ps with
1,362 endpoints under the margin, and the design came out at +17.6 ps after
legalization. The worst path is now spread over the whole update, with no
single step that stands out:

.. code-block:: text

     57.2  u_states.state1[48]$_DFF_P_/QN          selected state register
    124.3  place9930/Y                              register fan-out
    320.4  _065335_/Y                               carry-save levels of candidate G
    625.2  _065849_/Y                               its carry network and sum bit
    763.1  _065853_/Y                               5:1 candidate mux, load and reset
    824.9  u_states.g_state[15].field[56]/D        write-back to 32 states
     17.6  slack (MET)

Results
-------

Run part-7 (no RTL or synthesis change from part-6) reused part-6's global
placement, and a later rebuild from synthesis gave the same figures. Run
part-7a is part-7 with ``ABC_AREA = 1``.

.. list-table::
   :header-rows: 1

   * - figure
     - part-3
     - part-5
     - part-6
     - part-7
     - part-7a
   * - WNS at global placement (ps)
     - -260.9
     - -62.3
     - -66.2
     - -66.2
     - -88.4
   * - TNS at global placement (ps)
     - -1,395,968
     - -61,540
     - -16,749
     - -16,749
     - -382
   * - WNS after placement repair (ps)
     - -208.8
     - -9.2
     - +1.7
     - +17.6
     - +12.8
   * - TNS after placement repair (ps)
     - -1,118,012
     - -17.9
     - 0
     - 0
     - 0
   * - cells after repair
     - 59,738
     - 57,648
     - 57,617
     - 57,682
     - 61,321
   * - flops
     - 11,323
     - 11,633
     - 11,633
     - 11,633
     - 11,633
   * - cell area after repair (um2)
     - 9,286
     - 9,229
     - 9,226
     - 9,233
     - 9,412
   * - SLVT share after repair
     - 9.4%
     - 10.0%
     - 9.8%
     - 10.2%
     - 10.3%
   * - partition outline (um)
     -
     - 99.36 x 239.76
     - 99.36 x 239.76
     - 99.36 x 239.76
     - 101.09 x 239.76

The register adds 192 flops and the delayed range check 118 more.
Synthesis gives 1,683 more cells than for part-3, but after repair the
design has 2,056 fewer, because repair has far less to do.

Judged and not kept
-------------------

ABC's area script (``ABC_AREA = 1``), on the part-6 RTL and scripts, gave
61,803 synthesized cells against 57,964 (6.6% more, not 23% as on the part-2
RTL) and an outline 1.7 um wider. At global placement it took the update path
from -66.2 to -6.5 ps (its -88.4 ps is a scan path from
``frame_samples_q[15]`` to ``scan_out[0]``, which repair closes). After repair
it was no better: -0.4 ps against +1.7 without a margin, and +12.8 against
+17.6 with one. The flow keeps the default script.

We did not place the update units in regions. With the state register in
place, global placement already separates them. In part-7 every state of
unit 0 lies west of x = 39.5 um, and all but 206 of the 3,072 states of
unit 1 lie east of the spine at x = 49.7 um, with each unit's register
between its states and its update logic. A region would only hold what the
placer does by itself.

Not checked
-----------

* All figures are setup at the slow corner with placement parasitics and an
  ideal clock. Hold, the clock tree and routing were not run. The states sit
  behind their own clock gates and the new register does not, so the tree
  will move the capture edge of the update path against its launch edge.
* The held port flops were judged only by setup. Their effect on the hold
  repair at the ports is not known yet.
* The margin of 30 ps was not reached. The update path has no step left that
  a change to one unit would shorten by more than a few tens of
  picoseconds.
