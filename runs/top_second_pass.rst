Top second pass: legalized tree, new partition views, pad feeds
===============================================================

Run top-8 rebuilt the top from synthesis on the partition of run part-11. Its
views were first written from part-11's tree stage, for floorplan and
placement, and the final views of the routed partition were in place before
the tree stage. The abstract LEF of both is the same file. Changes since
top-7:

* The flow constraints bound the paths from ``scan_en`` and ``scan_mode`` to
  one shift period (10 ns) instead of one core period. At 909 ps the scan
  bypass of the core reset synchronizer read -56.7 ps at global route on a
  trial, on paths that no sign-off mode has, since both modes hold
  ``scan_mode`` constant.
* ``ring_rst_n`` is timed against ``clk`` in the flow and shift constraints,
  so no hold buffers go on it for ``ring_clk``.
* The tree is legalized before it is measured and balanced (run record "Top
  clock tree on the frozen outline").
* M8 and M9 straps stand every 10.8 um instead of 21.6 um.

Figures
-------

.. list-table:: Setup at SS and hold at FF (ps)
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - hold
     - cells
   * - global placement
     - -96.7
     - -259
     -
     - 25,030
   * - detailed placement
     - +3.0
     - 0
     -
     - 25,214
   * - tree, after repair
     - +0.2
     - 0
     - +9.1
     - 28,400
   * - global route, before repair
     - -95.0
     - -6,479
     -
     - 28,400
   * - global route, after repair
     - -9.6
     - -12.6
     - +7.7
     - 29,598
   * - final, extracted
     - -33.9
     - -2,788
     - -5.6
     - 29,598

The register tree after the tree stage's repairs spans 692.3 to 737.9 ps at
the slow corner (5% and 95% at 708.3 and 735.3 ps), and 434.1 to 473.1 ps at
the fast corner. The partitions' clock pins stand at 434.0 ps, against 430.9
ps wanted (the flops' mean of 723.6 ps less the partition's insertion of
292.7 ps from its slow view). Hold repair after the tree added 2,450 buffers
(2,449 in top-7), 160 of them on ``u_part0``'s lane inputs, where the
partition's view asks for 137 ps of hold after its clock pin at the fast
corner.

Global routing left no overflow (M2 16.4%, M4 14.8%, M7 0.3%). The detailed
router took 1,780 s on seven threads with a peak of 10.7 GB and left no
violation.

The worst setup paths after extraction run from the core reset synchronizer's
output through the scan-mode bypass and a chain of weak buffers (``BUFx3`` and
``BUFx5`` with fanouts of 19 to 66 and slews up to 129 ps) to the register
file's gain curve registers, -33.9 ps. Hold misses at ``rst_n`` into the
synchronizer, -1.9 ps in the flow's report.

Timing ECO, not finished
------------------------

The ECO stage of the partition, run on a copy of top-8's filled database,
repaired setup from -33.9 to +5.1 ps (24 cells resized, mostly to a faster Vt)
and hold to +3.0 ps on its own parasitics, with 35 new or resized cells. Its
routing was stopped twice by hand, in the router's first passes, to leave the
machine's memory and cores to the partition's ECO. The top's final stage
still takes the filled database (``TOP_ROUTED``).
