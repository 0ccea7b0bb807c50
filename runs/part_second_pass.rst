Partition second pass: port budgets, bank gap and coefficient grid
==================================================================

Run part-11 rebuilt the partition from synthesis with four changes that the
sign-off run of part-10 called for (run record "Partition routed on the frozen
outline"):

* Inputs keep 300 ps inside the partition instead of 200 ps, and the inputs
  that the top drives from its own registers (``frame_``, ``prm_``, ``coef_``,
  ``rst_n``) credit 50 ps of minimum delay. The port registers had a window of
  about 130 ps for setup against about 45 ps asked for hold, and the hold
  buffers in front of them cost 73 ps of setup.
* The two history banks of each column stand 1.08 um apart. Abutting, the
  wire of an even bank's lowest data pin ran along the odd bank's top edge and
  left two M4 spacing faults.
* The M5 straps over a coefficient memory stand every 1.08 um instead of
  2.16 um. The memory read 0.76% of drop on VDD against the partition's 0.5%.
* Hold is repaired with a 10 ps margin after the tree (was 6 ps) and 8 ps after
  global route (was none), and global route repairs the worst fifth of the
  setup endpoints.

Figures
-------

.. list-table:: Setup at SS and hold at FF (ps), part-10 against part-11
   :header-rows: 1

   * - stage
     - part-10 WNS
     - part-10 hold
     - part-11 WNS
     - part-11 TNS
     - part-11 hold
   * - global placement
     - -38.4
     -
     - -29.5
     - -91
     -
   * - detailed placement
     - +30.1
     -
     - +31.2
     - 0
     -
   * - tree, before repair
     - -58.6
     -
     - -36.7
     - -807
     -
   * - tree, after repair
     - -11.7
     - -19.7
     - +9.1
     - 0
     - +6.9
   * - global route
     - -78.5
     - +0.5
     - +2.6
     - 0
     - +8.0
   * - final, extracted
     - -69.9
     - -3.0
     - -22.1
     - -107
     - -5.3

Hold repair after the tree added 6,578 buffers (4,175 in part-10), most of
them in chains in front of the SRAMs' data and address pins, which ask for
about 50 ps of hold at the fast corner. The partition holds 76,473 cells,
11,041 um2, 54.9% of the core.

Global routing left no overflow (M2 40.9%, M3 49.0%, M4 9.5%, M5 15.0%). The
detailed router took 3,610 s on eight threads, of which about 15 minutes ran
beside a second copy of the same stage that a top-level make had started by
mistake. Its passes left 22,728, 2,656, 1,577, 31 and 0 violations, so the
bank gap removed the two spacing faults of part-10. Wire length is 464 mm.

The worst setup paths after extraction run from a lane's gathered-word flag
(``g_lane[9].u_frontend.complete_valid``) to the odd history bank's write data
register, -22.1 ps. The worst hold paths run from the update units to the
recursion state registers, -5.3 ps, where the extracted wires came out
shorter than the global routes.

Timing ECO
----------

The ECO stage repairs the last misses on the routed, filled database with its
extracted wires, routes the changed nets again and fills. Its first run, on a
copy of part-10 with the new constraints, no longer crashed once buffer
removal was left out (``-skip_buffer_removal``): setup went from -32.5 to
-1.7 ps and hold from -3.0 to +3.0 ps with 92 new or resized cells. Its
router then reported about a million markers, because the stage had extracted
the wires in its own session, and extraction drops the router's patches from
the block. Extraction now runs in a session of its own (``flow/extract.tcl``),
and the repair reads its SPEF.

On part-11 the repair took setup from -22.1 to +5.4 ps (11 cells resized) and
hold from -6.9 to +3.1 ps (68 buffers) on its own parasitics. Its router
stopped at the first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_states.g_unit\[1\].g_position\[25\].field\[62\]$_DFF_P_/SI does not have access point

That pin belongs to a flop beside a new buffer, on a net that the stage had
not touched. The stage then also routed again the nets of every cell within
1 um of a new, resized or moved cell: 2,621 nets instead of 158. One such run
was killed by the machine when two sign-off runs and the router (25.7 GB on
four threads) ran together. The next one left 6,471, 778 and 758 markers in
its first passes and then stopped the same way on four scan pins of recursion
state flops:

.. code-block:: text

   [ERROR DRT-1231] Pin u_states.g_unit\[0\].g_position\[13\].field\[76\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_states.g_unit\[0\].g_position\[9\].field\[58\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_states.g_unit\[1\].g_position\[11\].field\[76\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_states.g_unit\[1\].g_position\[25\].field\[62\]$_DFF_P_/SI does not have access point

The stage now routes every signal wire again from new global routes, with the
placement of the repair kept. Run so on part-11 (eight threads, 3,707 s for
the stage, of which 56 minutes and 27.9 GB at the peak in the router), the
repair gave the same 78 cells, and the router's passes left 22,572, 2,698,
1,334, 43, 2, 2 and 0 violations.

The final stage on that database, extracted and read for each corner:

.. list-table:: Final figures of part-11, filled database and after the ECO
   :header-rows: 1

   * - figure
     - filled
     - after the ECO
   * - setup WNS at SS (ps)
     - -22.1
     - +4.6
   * - setup TNS at SS (ps)
     - -107.2
     - 0
   * - hold at FF (ps)
     - -5.3
     - +2.7
   * - cells
     - 76,473
     - 76,541
   * - cell area (um2)
     - 11,041
     - 11,046

The final stage now takes the ECO's database by default (``PART_ROUTED``).

