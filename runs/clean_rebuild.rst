Clean rebuild of the partition (partial)
========================================

We started ``make signoff THREADS=8`` in a fresh clone of commit a12737f, with
an empty ``build/`` and an empty HOME, to see whether the flow repeats the
recorded partition from committed files alone. The run was stopped at the
partition's timing ECO, after 1 h 49 min, because the top's ECO and sign-off
needed the memory that the ECO's routing takes (about 28 GB). It gave no
sign-off verdict.

Every stage report up to the extraction before the ECO is the same file as in
the build of run part-11, which ran stage by stage at the same thread count:

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
     - reports against part-11
   * - synthesis
     - 223
     - cell list identical
   * - floorplan and scan swap
     - 82
     -
   * - global placement
     - 594
     - identical
   * - detailed placement
     - 186
     - identical, and the netlist too
   * - clock tree and its repair
     - 101 and 454
     - identical
   * - global route
     - 435
     - identical
   * - detailed route
     - 3,584
     - identical (0 violations)
   * - fill and extraction
     - 125 and 37
     - the timing report on the extracted wires is identical

The synthesized netlist differs only in the source paths of its attributes,
which name the checkout's folder, and the databases differ in bytes that the
reports do not show. The partition's ECO, final
stage, views and sign-off, and the whole top, were not rebuilt in this run.
