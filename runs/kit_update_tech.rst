Kit release technology setup
============================

Run release-tech-1 built the technology files of the kit release from the
installed ASAP7 kit and measured what the release's extraction rules do to
the routed partition. We ran these on commit 9403cbc with the release files
added, at four threads:

.. code-block:: text

   make release-kit THREADS=4
   make release-caps THREADS=4 RELEASE_CAPS_DB=/var/cache/kahayan/clean/build/flow/rbf_part/6_final.odb
   make release-kit-fails THREADS=4

The database is the frozen partition's final database from the clean
rebuild. The extraction sessions only read it.

Withdrawn cells
---------------

The 45 Liberty files that ``flow/kit.tcl`` names, with TT added, hold 606
cells in three corners each. The generator withdrew 237 of them and kept 369.

.. list-table:: Withdrawn cells by group and Vt (release-tech-1)
   :header-rows: 1

   * - group
     - LVT
     - RVT
     - SLVT
     - total
   * - fractional drive
     - 69
     - 69
     - 66
     - 204
   * - SLVT sequential
     - 0
     - 0
     - 33
     - 33
   * - total
     - 69
     - 69
     - 99
     - 237

* The SLVT sequential cells are the 33 cells of the SLVT SEQ files: 9
  flops, 6 latches, 10 clock gates and 8 scan flops. No other SLVT file has a
  flop, latch, state table or clock gate.
* Three SLVT clock gates (``ICGx2p67DC``, ``ICGx5p33DC``, ``ICGx6p67DC``) also
  have a fractional drive. They are listed once, as SLVT sequential, so each
  Vt has 69 fractional drives in all. The LVT and RVT SEQ files lose the same
  three clock gates.
* We matched the hand-kept ``withdrawn_patterns`` of ``flow/kit.tcl`` against
  the 606 names once. They select the same 237 cells.
* Neither final netlist of the clean rebuild (``rbf_part`` and
  ``kahayan_rbf``) holds one of the 237 cells by name.

The generator's check passed on every item:

.. code-block:: text

   PASS release/liberty_withdrawn: no withdrawn cell in the release Liberty (711 cell views removed)
   PASS release/liberty_kept: 1107 cell views kept
   PASS release/liberty_unchanged: kept cells and library text identical to the kit
   PASS release/rules_resistance: every resistance entry unchanged
   PASS release/rules_scaled: entries scaled by layer: M1 117 M2 213 M3 264 M4 311 M5 323 M6 315 M7 278
   PASS release/rc: M1 M2 M3 M4 M5 M6 M7 and the wire estimates scaled, resistance and vias unchanged
   RELEASE CHECK PASS: 10 items, 0 failed

The build and its check took 15 s at four jobs. ``release-kit-fails`` took
0.6 s and failed on each planted fault as it should:

.. code-block:: text

   FAIL release/liberty_withdrawn: withdrawn cells still in the release Liberty (33): DFFASRHQNx1_ASAP7_75t_SL in ...
   FAIL release/liberty_kept: kept cells lost (1): BUFx2_ASAP7_75t_R in asap7sc7p5t_INVBUF_RVT_SS_nldm_220122
   FAIL release/rules_resistance: resistance entries changed (1): line 15 (M1 RESOVER)
   FAIL release/rules_scaled: layers without a scaled capacitance entry (7): M1, M2, M3, M4, M5, ...
   FAIL release/rc: faults in setRC.tcl (1): -layer M2 resistance changed

OpenSTA read all 45 release files with no warnings beyond the kit's own
(1111 and 1212), the three empty SLVT SEQ files included.

Capacitance by layer group
--------------------------

Every capacitance entry of the OpenRCX rules sits in the table of the layer
of the wire being measured, and the extracted capacitance is a sum of table
values times lengths. It is therefore linear in the entries. We extracted the
database four times: with the kit's rules, with the release's, with only M1
to M3 scaled by 1.10 and with only M4 to M7 scaled by 1.06. A group's kit
capacitance is its single-group run less the kit run, divided by 0.10 or
0.06. Its release capacitance adds the release run less the other group's
single-group run. The sum is over the ``*D_NET`` totals of 77,150 nets, so a
coupling capacitance counts once on each of its nets.

.. list-table:: Net capacitance of the partition (pF, release-tech-1)
   :header-rows: 1

   * - layers
     - kit
     - release
     - ratio
   * - M1 to M3
     - 59.590
     - 65.549
     - 1.1000
   * - M4 to M7
     - 16.606
     - 17.602
     - 1.0600
   * - total
     - 76.190
     - 83.145
     - 1.0913

The ratios are exactly 1.10 and 1.06 because the two groups share no
entry. Capacitance between an M3 net and an M4 net is taken from the M3
table for the M3 net and from the M4 table for the M4 net, so each side
moves by its own layer's factor. The method holds up in two ways:

* The release run's change (+6,955.398 fF) equals the sum of the two
  single-group changes to within 0.001 fF.
* The two groups add up to 6.5 fF (0.009%) more than the kit total. Five
  nets account for all of it. Scaling M1 to M3 lifts five coupling
  capacitances over OpenRCX's 0.1 fF grounding threshold (1,058,474 coupling
  capacitances against 1,058,469 in the kit run), and each of these nets gains
  about 0.11 fF more than a linear change.

Per net, 72,628 of the 72,633 nets above 0.05 fF rise by a ratio between 1.06
and 1.10. The five threshold nets rise by 1.103 to 1.128. The partition
routes signals on M2 to M6, so the M4 to M7 group holds only M4 to M6 here.
78% of the partition's wire capacitance lies on M1 to M3. The kit run
reproduces the flow's own extraction, since its SPEF equals
``rbf_part_slow.spef`` of the frozen build in every line but the date.
``release-caps`` took 2 min 34 s for the four extractions and the summary,
with at most 620 MB.

The release's ``setRC.tcl`` scales each layer's estimate by that layer's
factor. The ``set_wire_rc`` estimates for signals and clocks blend every
layer, so they take 1.10, which is 0.8% above the 1.091 that the partition
shows.

Not checked
-----------

* Nothing was timed with the release. Setup and hold under the new
  capacitance belong to the ECO.
* The top was not extracted. It routes M7 over the partitions, so its split
  between the groups will differ from the partition's.
* The release Liberty alone does not stop a run on a withdrawn cell. On
  ``tests/cases/checks/withdrawn_cells.v`` OpenROAD gave warning ORD-2011
  (LEF master without a Liberty cell) for ``NAND2xp33_ASAP7_75t_R`` and
  ``DFFHQNx1_ASAP7_75t_SL`` and timed no path through them. OpenSTA gave
  warning 198 and made black boxes of them.
* The LEF, GDS and SRAM views are the kit's. ``FILLERxp5`` is a half-site
  filler that exists only in the LEF and stays.
* We read "wire capacitance on M1 to M3" as the rules tables of wires on
  those layers. No other source of the split was compared.
* The check compares the release with the kit it came from, so a fault in
  the kit itself would pass.
