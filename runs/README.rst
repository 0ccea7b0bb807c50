Runs
====

Each row is one run of the flow or the bench that decided something. Slack
is setup at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 27 ps of
uncertainty, from placement parasitics, before any clock tree. Hold, global
route overflow and DRC are not measured before routing, so those columns
stay empty until the first routed run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - record
   * - part-1
     - rbf_part
     - global placement
     - -561.8
     - -2,202,692
     -
     -
     -
     - 59,182
     - 8,490
     - ``part_recursion.rst``
   * - part-2
     - rbf_part
     - global placement
     - -284.1
     - -1,398,468
     -
     -
     -
     - 58,445
     - 9,219
     - ``part_recursion.rst``
   * - part-3
     - rbf_part
     - detailed placement
     - -208.8
     - -1,118,012
     -
     -
     -
     - 59,738
     - 9,286
     - ``part_recursion.rst``
   * - part-abc
     - rbf_part
     - synthesis
     -
     -
     -
     -
     -
     - 54,483
     -
     - ``part_recursion.rst``
   * - part-4
     - rbf_part
     - global placement
     - -361.2
     - -1,942,749
     -
     -
     -
     - 60,403
     -
     - ``part_recursion.rst``
   * - part-hier
     - rbf_part
     - global placement
     - -284.6
     - -1,512,867
     -
     -
     -
     - 73,582
     - 10,269
     - ``part_recursion.rst``
   * - top-1
     - kahayan_rbf
     - global placement
     - -3,481.9
     - -60,376
     -
     -
     -
     - 27,036
     - 3,650
     - ``top_placement.rst``
   * - top-2
     - kahayan_rbf
     - detailed placement
     - -88.5
     - -6,170
     -
     -
     -
     - 27,631
     - 3,727
     - ``top_placement.rst``
   * - top-3
     - kahayan_rbf
     - detailed placement
     - 0.0 (worst group +59.3)
     - 0
     -
     -
     -
     - 23,544
     - 3,401
     - ``top_placement.rst``
   * - bench-1
     - kahayan_rbf
     - bench
     -
     -
     -
     -
     -
     -
     -
     - ``bench_interval.rst``

Cells count the placed standard cells without taps. The bench figures and the
other runs are in the records.
