=============================
Kahayan-RBF integration notes
=============================

``kahayan_rbf`` is the subaperture receive beamformer of the matrix-array
ultrasound front end, a hardened block on ASAP7 at 1.1 GHz. It takes 64
subaperture channels from the adjacent link PHY on its north edge and delivers
four receive beams as a valid/ready stream on its south edge, with an 8-bit
register ring for control. The ASIC carries two of them. Inside, four
placements of one hardened partition, ``rbf_part`` (``u_part0`` to
``u_part3`` from west to east), each serve 16 channels, and the top adds the
partial beams, applies the depth gain and buffers the output. Function,
ports and registers are given in the interface specification, and the
floorplan and clocking in the design plan, which is the specification.

These notes give what the chip needs to place, power, clock and time the
block. Each figure names the run that made it, as listed in the run table.

Sign-off state
==============

Release 1.0 is commit 2f762a1. One ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` from a clean checkout of commit 5a2b95c, which
differs from it only in the hand-off script, the records and the documents
(run clean-8, run record "Release 1.0 run"), read SIGNOFF PASS under the release bars for the
frozen levels (``rbf_part``, ``kahayan_rbf``) and for the kit-update ECO
(``rbf_part_eco``, ``kahayan_rbf_eco``). Flat timing across the hierarchy
passed in ``func`` and ``shift`` at SS and FF on both, and every own check
passed. The views of release 1.0 are those of the ECO. Flat hold at FF in
``shift`` under the release has 0.3 ps left at the lanes (see Timing views
against flat timing); the README lists it with the other open items.

Main after release 1.0 holds six RTL mends (run record "RTL mends after
release 1.0") and is not signed off. The last ``make signoff`` from a clean
checkout of main, of commit 4b99c9a (run clean-10, run record "Sign-off run
of the mended RTL from a clean checkout"), failed at ``kahayan_rbf_eco`` and
in flat timing at the top's ports. The flow has been mended since (run record
"Top closure against flat timing, with estimated ECO nets and a repeatable
tree"), and run flat-1, a build in the working tree, signed off
``rbf_part`` (setup +7.80 ps, hold +3.7 ps at FF) and ``rbf_part_eco``
(+0.39 ps, +4.0 ps) with the mends. Its top passed the sign-off's slack check (setup +4.17 ps,
hold +3.16 ps) and failed its electrical check (8 pins just over the slew
limit at SS), and was not signed off in full. Flat timing across the
hierarchy on its views passed in ``func`` and ``shift`` at both corners
(hold +3.2 ps at FF). No clean-checkout run of
the mended flow has been made, and the README lists what stays open. The
hand-off views that ``make handoff`` wrote for the mended RTL at commit
5936fe9 come from run clean-9's build. The figures in the rest of these notes
are release 1.0's unless they name a later run; the block's ports and
outline are unchanged.

Hand-off views
==============

``make handoff`` collects the views of release 1.0 from the kit-update ECO's
final results into ``build/handoff/release`` (see Kit release), and the same
views of the frozen level into ``build/handoff/frozen``. It builds nothing of
the flow: ``make signoff`` builds both. A missing result, a view that fails to
build, an empty view or a top GDS whose ``rbf_part`` cell is empty stops it
with a ``FAIL`` line and leaves no manifest. ``MANIFEST`` lists every view
with its SHA-256 and the commit of the checkout that wrote it, and
``sha256sum -c MANIFEST`` in the level's folder checks a copy.
``HANDOFF_RELEASE_PART_DIR`` and ``HANDOFF_RELEASE_TOP_DIR`` name other ECO
folders.

.. list-table:: Views of ``kahayan_rbf`` (folder ``kahayan_rbf``)
   :header-rows: 1

   * - file
     - contents
     - made by
   * - ``kahayan_rbf.gds``
     - layout with both levels merged
     - the top's final stage
   * - ``kahayan_rbf.lef``
     - abstract: outline, pins, obstructions
     - ``write_abstract_lef`` on the final database
   * - ``kahayan_rbf_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model per corner, ``func`` mode
     - ``write_timing_model``, one corner a session
   * - ``kahayan_rbf.v``
     - final netlist, without fillers and taps
     - the top's final stage
   * - ``kahayan_rbf_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the top's own nets
     - the top's final stage
   * - ``kahayan_rbf_func.sdc``, ``kahayan_rbf_shift.sdc``
     - constraints by mode
     - the sign-off SDC of the mode, read on the final database

The folder ``rbf_part`` holds the partition's GDS, LEF, Liberty, netlist and
SPEF at the three corners, and its SDC by mode, under the same pattern of
names. The top uses them for its four placements, and the chip needs the
partition's netlist and SPEF only to time across the hierarchy. The top's
netlist instantiates ``rbf_part`` and the two top SRAMs as cells.

Notes on the views:

* The SRAM macros (``fakeram_256x64``, ``fakeram_32x46``,
  ``fakeram7_2048x39``, ``fakeram_256x128``) have no layout in the kit and
  are empty cells in the GDS. Their Liberty is the kit's typical view, which
  serves every corner, so timing through them takes a 10% derate each way in
  the SDC, and figures that rest on them are estimates.
* The kit has one set of extraction rules, so the three SPEF files of a level
  hold the same extraction.
* The LEF obstructs M1 to M8 and the threshold layers over the block, as far
  as its shapes reach (from x 0.864 um), except the PLL keep-out, which is
  left free on every layer. M9 carries only the supply straps, which are the
  block's power pins, and the pad layer has no obstruction. The kit's technology
  LEF has no overlap layer, so the outline stays the full rectangle, and the
  chip's placement check must let the PLL overlap the block in that square.
* The top's Liberty is written as the partition's (the specification's
  Partition timing views section). It is read from the functional hand-off
  SDC without driving cells or the 5% derates. The inputs' setup and hold arcs
  carry the block's own 5%, hold is read with sharp input edges and setup at a
  40 ps input slew, which the view gives every input as ``max_transition``.
  The fast view's clock-to-output arcs are the early arrivals. ``rst_n`` and
  ``ring_rst_n`` reach registers of both clocks, so their arcs stay as the
  writer gives them. Every arc is
  read at a clock slew of 32 ps (slow), 28 ps (typical) and 25 ps (fast) at
  ``clk`` and ``ring_clk``, the slews that the block's own tree brings to the
  partitions' clock pins, and the chip's clocks should arrive near them.
  ``shift`` has no Liberty view and is timed from the netlists and SPEF with
  ``kahayan_rbf_shift.sdc``.
* The hand-off SDC is the sign-off SDC of its mode, read on the final
  database. It names with ``-reference_pin`` the register from whose clock
  arrival the port budgets count, which sign-off finds as the SDC is read,
  and it propagates the clocks. The driving cells and the 5% derates are left
  to the chip, which applies its own to the block as to its other cells.
  Every exception keeps its written reason.

Outline and pins
================

.. list-table:: Outline (frozen with the RTL, the specification's Floorplan section)
   :header-rows: 1

   * - item
     - figure
   * - block
     - 457.056 x 336.96 um, 154,010 um2, aspect 1.36
   * - partitions
     - 87.264 x 300.24 um each, R0, lower left at x 0.864, 93.312, 185.76 and
       278.208 um, y 30.24 um
   * - PLL keep-out
     - 91.412 um square at the north-east corner, lower left at 365.644,
       245.548 um, no cells and no metal on any layer
   * - signal layers
     - M2 to M7 (partitions M2 to M6, crossed by the top on M7 only)
   * - supply layers
     - M8 and M9, over the whole block but the keep-out

Every signal pin is on M5, 0.024 um wide and 0.2 um deep at the die edge.

.. list-table:: Pins
   :header-rows: 1

   * - pins
     - count
     - edge
     - place
   * - ``lane_valid``, ``lane_data``
     - 704
     - north
     - in lane order, each straight above the partition pin it feeds, so
       lanes 16p to 16p + 15 lie over ``u_partp``, west of the keep-out
   * - ``out_data``, ``out_valid``, ``out_ready``, ``ring_clk``,
       ``ring_rst_n``, ``ring_in``, ``ring_out``
     - 116
     - south
     - evenly from x 366.5 to 456.0 um, under the keep-out, in that order
   * - ``scan_in`` and ``scan_out`` of chains 4p to 4p + 3
     - 8 per partition
     - south
     - from 2 to 12 um east of the west edge of ``u_partp``
   * - ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[18:16]``, ``clk``,
       ``scan_out[18:16]``
     - 10
     - south
     - evenly from x 175.2 to 191.2 um, under the middle of the partition row

The 862 pins are all the ports of the interface specification's Block ports
section.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at SS. The grid
runs from M1 and M2 rails through M5 and M6 straps inside the partitions and
in the top's own area to straps over the whole block.

.. list-table:: Straps over the whole block
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch
   * - M7
     - north-south
     - 0.544 um
     - 10.8 um
   * - M8
     - east-west
     - 1.6 um
     - 10.8 um
   * - M9
     - north-south
     - 1.6 um, the block's ``VDD`` and ``VSS`` pins
     - 10.8 um

The straps stop at the keep-out. The chip must feed the M9 straps of both
nets from its own grid at points on a grid of about 50 um, each joining about
16 um of its strap, because the drop analysis places its sources so (the
specification's Layers and power section). The M8 straps spread the current
to the M9 straps between the feed points.

The specification's static drop limit of 2% per rail is shared between the
levels, 0.5% inside a partition and 1.5% at the top, because the drops add.
The analysis holds the feed points at the nominal supply, so the chip's own
drop down to the M9 straps is not part of these 2%.

.. list-table:: Static drop and power
   :header-rows: 1

   * - figure
     - limit
     - measured
     - run
   * - drop inside a partition
     - 0.5% per rail
     - 0.452% ``VDD``, 0.331% ``VSS`` (frozen: 0.449%, 0.331%)
     - clean-8
   * - drop at the top
     - 1.5% per rail
     - 1.279% ``VDD``, 1.055% ``VSS`` (frozen: 1.266%, 1.041%)
     - clean-8
   * - power on the workload (TT)
     - not limited
     - 46.6 mW a partition, 207.8 mW the block (frozen: 46.4 mW, 207.1 mW)
     - clean-8

The drop figures are estimates, since the SRAM power is the specification's
figure (1.5 mW per 256x64, 0.6 mW per 32x46, 2.5 mW for the 2048x39 and
2.0 mW for the 256x128).

Clocks
======

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - drives
   * - ``clk``
     - 909 ps (1.1 GHz)
     - 10 ns
     - the partitions and every top unit but the ring interface
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - the ring interface

Both clocks enter on the south edge. The block was closed with 27 ps of setup
and 8 ps of hold uncertainty on both clocks in both modes, the
specification's figures, which must cover the jitter that the chip brings to
the pins. The Liberty views are read at the clock slews given above.

The block's own tree takes ``clk`` from its pin to the top's registers in
725 ps at SS, 556 ps at TT and 461 ps at FF on release 1.0, the mean
arrival at its registers that the sign-off command reads (718, 550 and
456 ps on the frozen top, run clean-8), and the partitions' clock pins are
balanced to the same registers. The Liberty views give the insertion delay
of the final tree at each corner as ``min_clock_tree_path`` and
``max_clock_tree_path`` of ``clk``, and the chip's tree must balance the
block's clock pin by them.

Every port budget counts from the mean clock arrival at the block's
registers, not from the clock pin, which is why the hand-off SDC names a
reference register. The port registers stand within the specification's
skew of that mean.

.. list-table:: Clock figures
   :header-rows: 1

   * - figure
     - limit
     - measured
     - run
   * - skew at the top's port registers
     - 45.5 ps
     - 30.1 ps at SS, 34.8 ps at FF, 0 of 401 over
     - clean-8
   * - mean clock arrival at the top's registers
     - none
     - 725 ps at SS, 461 ps at FF
     - clean-8

I/O budgets
===========

The chip's neighbours must meet these external delays, counted from the
clock at the reference register. A minimum of 0 means that an input must not
change before that clock edge, and that the receiver of an output needs no
hold time after it. Outputs are timed into 10 fF,
about 50 um of wire and one buffer input. Inputs must arrive within the
40 ps slew that the Liberty view gives as ``max_transition``.

.. list-table:: External delays in ``func``
   :header-rows: 1

   * - ports
     - clock
     - max
     - min
     - neighbour
   * - ``lane_valid``, ``lane_data``
     - ``clk``
     - 320 ps input
     - 0
     - the link PHY beside the north edge, launching on ``clk`` with its
       clock-to-output and wire within 320 ps
   * - ``out_data``, ``out_valid``
     - ``clk``
     - 500 ps output
     - 0
     - the stream receiver, wire and setup within 500 ps
   * - ``out_ready``
     - ``clk``
     - 450 ps input
     - 0
     - the stream receiver
   * - ``ring_in``, ``scan_in[18]``
     - ``ring_clk``
     - 4 ns input
     - 0
     - ``ring_out`` of the previous block in the ring
   * - ``ring_out``, ``scan_out[18]``
     - ``ring_clk``
     - 4 ns output
     - 0
     - ``ring_in`` of the next block in the ring
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - ``clk``
     - 364 ps input and output
     - 0
     - the scan path, 40% of the period at each end

In ``shift`` every input and output but ``scan_en`` and ``scan_mode`` has
4 ns of external delay on its clock, 40% of the 10 ns period, and 0 ns
minimum.

Between two blocks of the ring, the sender's clock-to-output, the wire and
the ``ring_clk`` skew between the blocks must fit in the receiver's 4 ns.
``ring_out`` leaves from the one register stage between ``ring_in`` and
``ring_out`` (the interface specification, Register ring), and its arc is in
the Liberty view.

The hand-off SDC keeps these exceptions, each with its reason:

* ``rst_n`` and ``ring_rst_n`` are bounded to one core period (909 ps) to
  their synchronizers, and their hold is not checked in ``func``.
* The ring-to-core request words, the handshake reset and the core-to-ring
  response words are bounded to one core period, and their hold between the
  unrelated clocks is not checked. Each crossing is a held word behind a
  two-flop synchronizer.
* ``scan_en`` and ``scan_mode`` are 0 in ``func`` and 1 in ``shift`` by case
  analysis.

Resets
======

Both resets are active low and asynchronous at the pins. Each synchronizer
has a catch flop that the pin clears asynchronously, so a pulse shorter than
a clock period is still taken, and two plain flops behind it on the clock of
the domain, so every register takes assertion and release at the same edge.
``rst_n`` has one on ``clk``, ``ring_rst_n`` one on ``clk`` and one on
``ring_clk``, and the two together one on ``ring_clk`` for the ring
handshake. ``scan_mode`` bypasses them all, and must be held low in
operation. Either reset may come alone, at any time and in mid-traffic. What
each reset clears, and the first access after each, is given in the
interface specification (Resets, and First access after a reset). In short,
lane words count from the fourth rising ``clk`` edge with ``rst_n`` high,
and a ring header from the third rising ``ring_clk`` edge with ``ring_rst_n``
high.

Scan
====

The block brings out 19 chains, all on the south edge.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - clock
     - flops of
   * - ``4p + c``, partition ``p`` chain ``c`` (0 to 15)
     - ``clk``
     - partition
   * - 16 and 17
     - ``clk``
     - top
   * - 18
     - ``ring_clk``
     - top, ring interface

To shift, the tester holds ``scan_en`` and ``scan_mode`` high and runs both
clocks at 100 MHz. The kit's scan flops have only a ``QN`` output, so every
link inverts, and a bit comes out inverted once for each flop it passed. The
clock gates take their test enable from ``scan_en``. The catch flops of the
reset synchronizers are on no chain, and their plain flops are. In release
1.0 each partition chain holds 2,969 or 2,970 flops (11,879 a partition), and
the top's own chains 16, 17 and 18 hold 1,591, 1,592 and 63. Release 1.0's
reset synchronizers had no plain flops, so the top's chains grow by those
flops and the handshake's new flop at the next layout. The project's scan
shift check passed through every chain of the routed netlists of the frozen
design and of release 1.0 (run clean-8).

Timing views against flat timing
================================

The top times the partitions by their Liberty views, and flat timing with both
netlists and their SPEF finds what the views miss. The specification's
Partition timing views section gives the residual, the top's hold slack less
the flat one at FF, and the hold margins that the top's ECO and slew patch
take at the partitions' ports because of it.

.. list-table:: Hold at FF, view against flat timing, and the top's margins
   :header-rows: 1

   * - ports
     - residual
     - run
     - held by
   * - lanes
     - 7.5 ps (``shift``)
     - top-21
     - 8 ps hold margin in the ECO, 10 ps in the slew patch
   * - partition scan inputs
     - 5.7 ps on top-21, 10.9 and 11.0 ps on top-28 (``shift``)
     - top-21, top-28
     - 6 ps in the ECO, 12 ps in the slew patch
   * - ``psum_`` and ``stat_`` outputs
     - 5.4 ps
     - top-21
     - early derate 0.925 on the partitions' arcs
   * - frame, state-load and coefficient inputs
     - none
     - top-21
     - none

Flat timing also takes its reference from every register in the block, which
at FF puts it 8.7 ps (``func``) and 10.7 ps (``shift``) earlier than the top's
own. The residual at the scan inputs moved by 5 ps between two tops, so the
chip should judge hold at the partitions' inputs from the netlists and SPEF
of both levels, not from the Liberty view alone. On release 1.0, flat hold at
FF has 0.3 ps left in ``shift`` at ``lane_data[29]`` of ``u_part0``, and
0.4 ps at ``lane_data[601]`` (``u_part3``) and ``lane_valid[12]``
(``u_part0``); in ``func`` the same lanes keep 2.0 ps (run clean-8). The
lanes' minimum input delay is therefore the budget with the least room at
the block's edge. How the top's own Liberty
view compares with the block's sign-off timing has not been measured.

Kit release
===========

The frozen views are built with ASAP7 as installed, the kit's Liberty at SS
(0.63 V, 100 C), TT and FF (0.77 V, 25 C) and its extraction rules. The kit release withdraws
every fractional-drive cell and every SLVT sequential cell, 237 cells of the
kit's Liberty (204 and 33, run release-tech-1, record "Kit release technology
setup"), and raises wire capacitance by 10% on M1 to M3 and 6% on M4 to M7.
Neither level of the frozen netlists uses a withdrawn cell, nor does either
level of release 1.0 (run clean-8).

Release 1.0 is the kit-update ECO on the frozen routed databases: the pins,
the outline, the ports and the logic are those of the frozen level (the
sign-off command's frozen check reads 0 changes in each), and only cell
sizes and Vt changed, with 5 of 76,547 instances of the partition (0.007%)
and 49 of the top's 31,026 (0.158%, each partition placement counted once)
changed; 5 of the top's resized cells also moved (run clean-8, run record
"Release 1.0 run"). Its views are built from the ECO's final results with
the release's Liberty, which ``make release-kit`` writes first, so a
withdrawn cell left in a netlist stops the view sessions. Its SPEF comes from
the ECO's extraction with the release's rules. The chip should time the block
with the release's Liberty and capacitance, as these views were made.
