Partition views against flat timing
===================================

The top's own sign-off times the four placements of ``rbf_part`` by the
partition's Liberty views, and flat timing (both netlists, each partition's
SPEF under its instance path) had read hold up to 23.8 ps worse on the lanes
and 12.5 ps worse at the partitions' outputs (runs top-19 to top-21). The top
ECO had made up for it with a 20 ps margin on the outer lanes, 15 ps on the
partitions' scan inputs, 5 ps more hold uncertainty at two clock pins and an
early derate of 0.89 on the partitions' arcs. This record finds the causes.

Method
------

Two sessions read the routed top of run top-21. One is the sign-off's own
timing session (its ``effective.sdc``, the top's SPEF, the partition's views)
and the other is flat timing (``scripts/flat_timing.tcl``). For every port of
every placement each gives the worst slack through the port: at the view's
pin in the first, and at the partition's own first or last leaf pin on the
port's net in the second. The difference, view less flat, is positive where
the view is kinder. Run views-1 reads the views of clean-4 and run views-2
the views that ``flow/part_abstract.tcl`` now writes from the same routed
partition. Flat timing counts the port budgets from the mean clock arrival of
every register in the block and the top from its own, which at FF put the
flat reference 8.7 ps (``func``) and 10.7 ps (``shift``) earlier and at SS
21.1 ps later. That offset is part of every figure on the lanes and the scan
inputs.

Causes
------

* ``write_timing_model`` takes each output's late arrival. At FF the early
  arrival of ``psum_data[27]`` is 242.4 ps against 253.4 ps late, with no
  derate, because the kit gives pin capacitance as a range (2.21 against
  2.78 fF on one clock net).
* The top's ``set_timing_derate -cell_delay`` scales the views' delay arcs
  but never their setup and hold arcs. A lane input's hold arc was 125.0 ps
  where the derated paths give 140.5 ps.
* The input arcs are scalars read with sharp edges, and the partitions' pins
  had no slew limit, so the top brought the coefficient and frame inputs
  140 to 960 ps at SS (lanes 10 to 20 ps).
* The clock pin was read with a sharp edge, where the top brings 13 to 37 ps
  at FF and 22 to 41 ps at SS, which moves the internal latency by about
  3 ps.

Cases we ruled out: the extraction (the flow's SPEF and the sign-off's give
the same arrivals at the partition's outputs), a derate applied twice (the
top derates the delay arcs once) and CRPR (the common path ends at the
partition's clock pin in both).

Fix
---

The view session keeps the writer's view as ``rbf_part_CORNER_raw.lib`` and
replaces three things. Each input's hold arc is the worst hold slack with the
input at the clock's edge and the partition's 5% derate, with sharp edges,
and its setup arc the same at a slew budget of 40 ps (lanes) or 100 ps
(others), which goes into the view as ``max_transition``. The fast view's
clock-to-output tables are the early arrivals at each load of the table. The
clock pin is read at 25 ps (FF) and 32 ps (SS). Without the derate, the
session's own arcs equal the writer's to the last digit, which we checked on
three inputs.

.. code-block:: text

   [INFO FLW-0110] rbf_part_slow.lib: 1168 tables taken from the partition's own timing
   [INFO FLW-0110] rbf_part_fast.lib: 1386 tables taken from the partition's own timing

Residual, view less flat (ps)
-----------------------------

Each cell gives the median and the worst port of the class, view slack less
flat slack, on the routed top of run top-21: views-1 with the views of
clean-4, views-2 with the new ones. The flat reference offset is included on
the lanes and the scan inputs.

.. list-table:: Hold at FF, ``func`` (reference offset +8.7 ps)
   :header-rows: 1

   * - ports
     - pins
     - views-1
     - views-2
   * - lanes
     - 704
     - +21.2 / +23.3
     - +4.8 / +6.2
   * - frame, state load, reset
     - 236
     - -10.6 / +11.1
     - -24.0 / -2.3
   * - coefficients
     - 208
     - -11.1 / +7.9
     - -23.9 / -5.5
   * - scan inputs
     - 16
     - +18.8 / +20.4
     - +3.2 / +4.4
   * - psum and stat outputs
     - 417
     - +12.5 / +14.6
     - +3.5 / +5.4
   * - scan outputs
     - 16
     - +4.1 / +5.8
     - -6.7 / -6.3

.. list-table:: Hold at FF, ``shift`` (reference offset +10.7 ps)
   :header-rows: 1

   * - ports
     - pins
     - views-1
     - views-2
   * - lanes
     - 704
     - +22.5 / +24.6
     - +6.1 / +7.5
   * - frame, state load, reset
     - 236
     - -10.6 / +13.1
     - -24.0 / -0.1
   * - scan inputs
     - 16
     - +20.0 / +21.7
     - +4.5 / +5.7
   * - psum and stat outputs
     - 417
     - +12.5 / +14.6
     - +3.5 / +5.4
   * - scan outputs
     - 12
     - +2.9 / +4.5
     - -7.9 / -7.6

.. list-table:: Setup at SS, ``func`` (reference offset -21.1 ps)
   :header-rows: 1

   * - ports
     - pins
     - views-1
     - views-2
   * - lanes
     - 704
     - +32.1 / +35.8
     - +0.1 / +1.5
   * - frame, state load, reset
     - 236
     - +68.2 / +121.8
     - +27.6 / +80.5
   * - coefficients
     - 208
     - +64.1 / +147.1
     - +31.3 / +105.7
   * - scan inputs
     - 16
     - +35.0 / +38.1
     - -12.1 / -9.2
   * - psum and stat outputs
     - 417
     - -6.0 / -2.9
     - -11.8 / -8.6
   * - scan outputs
     - 16
     - -15.1 / -13.1
     - -21.0 / -19.0

.. list-table:: Hold at SS, ``func`` (reference offset -21.1 ps)
   :header-rows: 1

   * - ports
     - pins
     - views-1
     - views-2
   * - lanes
     - 704
     - +16.3 / +20.2
     - -11.4 / -9.3
   * - frame, state load, reset
     - 236
     - -24.9 / +18.0
     - -47.5 / -4.6
   * - coefficients
     - 208
     - -32.0 / +6.5
     - -54.4 / -15.8
   * - scan inputs
     - 16
     - +11.0 / +15.5
     - -15.5 / -11.6
   * - psum and stat outputs
     - 417
     - +22.2 / +25.4
     - +27.3 / +30.6
   * - scan outputs
     - 16
     - +27.1 / +28.7
     - +32.5 / +33.9

At FF the lanes, the scan inputs and the outputs now differ by a few ps, and
the top ECO's margins are sized from the worst of them (the specification,
"Partition timing views"). Setup at SS on the frame and coefficient inputs
stays kind in views-2 only because top-21 still has the 140 to 960 ps slews
that the new budget forbids. Hold at SS at the outputs is the price of one
delay per arc: the slow view keeps the late arrivals for setup. Flat timing
now judges hold at SS and setup at FF as well, and on top-21 its worst hold at
SS was +3.1 ps inside ``u_part3`` (``func``) and +8.5 ps (``shift``).

Top ECO on the new views
------------------------

Run top-22 took the ECO of ``flow/eco.tcl`` with the margins of views-2 (8 ps
on the lanes, 6 ps on the partitions' scan inputs, an early derate of 0.925
on the partitions' arcs) to clean-4's filled route. Its views still gave the
100 ps slew budget to the ``psum_data`` and ``scan_out`` outputs as well,
because a bus's own capacitance line had taken the budget of the pin before
it, and it stopped at the slew patch on ``u_part1/scan_out[2]``. Run top-23
repeated it with the corrected views. Since clean-4's route had been built
against views without input slew limits, the ECO had to bring 214 nets under
the new budgets:

.. code-block:: text

   repair_design: 636 buffers on 214 nets
   repair_timing -hold: 648 buffers
   router violations 0, changed cells 1,309
   slew patch: 103 load pins, 58 hold buffers

.. list-table:: Flat timing on top-23 (ps)
   :header-rows: 1

   * - mode
     - setup SS
     - hold FF
     - hold SS
   * - ``func``
     - +4.6
     - -1.9 (TNS -34.4)
     - +3.0
   * - ``shift``
     - not recorded
     - -4.2 (TNS -174.0)
     - +8.6

The top's sign-off failed on slack, electrical and record. The build folder
of top-23 was lost with its machine before those items and the flat paths had
been read, so neither failure is diagnosed here. A top built from placement
on with the new views, as ``make signoff`` builds it, no longer needs the
ECO to add the 636 slew buffers, and the next run is judged on such a top.
