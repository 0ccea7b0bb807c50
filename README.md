# Kahayan-RBF

Kahayan-RBF is the subaperture receive beamformer of a matrix-array ultrasound front end, on ASAP7 at 1.1 GHz. One block takes 64 subaperture channels from the link PHY and forms four receive beams by delay-and-sum with dynamic receive focusing. It is built as four placements of one hardened partition, `rbf_part`, under the top level `kahayan_rbf`, with 26 SRAM macros in all. The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, and the review of the plan is `doc/design_review.rst`.

![Placed top level](runs/kahayan_rbf_place.png)

The design is **not signed off**, and no sign-off run has given a verdict at either level yet. The RTL passes its testbench against the bit-exact model, coverage and the mutant draw, and both levels are placed at 1.1 GHz with positive setup slack. The back end runs to GDS at the top (run top-4, on older RTL and stand-in partition views), while the partition's first pass stopped in hold repair after its clock tree. The RTL is not frozen, so the outline below is not the frozen one.

## Targets and results

Figures come from the runs named in the last column, which are described in `runs/README.rst`. Slack is setup at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the 27 ps uncertainty, from placement parasitics with ideal clocks unless the row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| output interval at the full input rate | at most 40 cycles | 40 cycles | sign-off bench check of `kahayan_rbf` |
| latency beyond the focusing delay | at most 192 cycles | 123 cycles | sign-off bench check of `kahayan_rbf` |
| bench against the model | every output word | 9 runs pass, 13 of 13 items (top), 12 of 12 (partition) | sign-off bench check at both levels |
| bench run time | under 40 s together | 32.6 s in a clean CI run, 39 to 50 s on a machine busy with flow runs | sign-off bench check of `kahayan_rbf` in CI |
| coverage | 90% of lines and of branches | lines 100% (976 of 976), branches 98.1% (460 of 469) | sign-off coverage check of `kahayan_rbf` |
| mutants | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | sign-off mutants check of `kahayan_rbf` |
| setup at 1.1 GHz, partition | 0 ps (within 45 ps at placement) | +31.7 ps after placement repair | part-9 |
| setup at 1.1 GHz, top | 0 ps (within 45 ps at placement) | +1.4 ps after placement repair, on the part-9 partition views | top-6 |
| setup and hold, routed top | 0 ps | -18.4 ps setup, -3.4 ps hold at sign-off (older RTL, stand-in partition views) | top-4 |
| SLVT share | at most 25% of cells | 7.2% partition, 23.4% top | part-9, top-6 |
| cells that the kit update withdraws | none wanted | 0 at both levels | part-9, top-6 |
| partition utilization | 52% | 49.9% placed (outline sized at 51.8% from the synthesized netlist with scan flops) | part-9 |
| block aspect ratio | at most 1.5 | 1.41 (474.3 x 337.0 um) | top-6 floorplan |
| channels between partitions | at most 12 um | 5.2 um | top-6 floorplan |
| PLL keep-out | square of one fifth of the width, no cells or metal | 94.9 um square, placement and routing blockage on every layer | top-6 floorplan |
| cells | 28,000 a partition, 16,000 top (estimates) | 68,568 a partition, 25,277 top (placed) | part-9, top-6 |
| hold, IR drop, DRC, LVS, antennas | sign-off limits | top-4 only: 0 router violations and 0 antenna violations, KLayout DRC and LVS not run; the partition is not routed yet | top-4 |

What is open:

- The partition's clock tree puts its 65 clock gates on a tree of their own beside the register tree, which cost about 90 ps of setup and gave hold misses that repair had not fixed after 75 minutes (run part-r1). The gates must hang from the register tree.
- At the top, hold buffers crowd the lane strip, because the branch from the clock root to the partition pins is mostly wire and does not speed up at the fast corner. Both SRAMs are clocked late (top-4).
- The stitched top netlist drives `scan_out[16]` from two places, because a tie net kept the port's name (sign-off structure and equivalence items of top-4).
- `ring_rst_n` fails removal and hold in shift mode by up to 410 ps, since the flow's constraints never check the resets' hold (top-4).
- The IR sources in `signoff/kahayan_rbf.toml` follow the 452.7 x 306.7 um outline of top-4 and must follow the 300 um partition height.
- The bench's 40 s hold only on a quiet machine (32.6 s in CI, up to 50 s beside flow runs). Mutant survivors still to answer with better tests: a c = +2 candidate bit of the recursion update, gain segment 6 start, and zero completion of a gathered word on single lanes. One more changes nothing visible (a repeated coefficient write of the same word).
- The outline is sized from the synthesized netlist, whose buffers placement removes, so the placed partition is 49.9% full. The sizing at RTL freeze takes the cell area from the placed partition, and the die area then joins the locked limits as a goal.
- No full `make signoff` has been run. Our own checks have run only on placed netlists of earlier RTL, without SPEF: scan shift through every chain passes at both levels, the reset check passes, and flat timing gave -168.9 ps setup and -14.1 ps hold before any clock tree or hold repair.

## Tools

The project needs the machine's `signoff` command (the sign-off: only `SIGNOFF PASS` counts), OpenROAD with OpenSTA and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout, Tcl, patch, and Python 3 with NumPy. `.ci/run` installs the Debian packages that the rest needs.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and coverage checks, the mutant draw, the model's tests, the ready-count unit bench, our own checks on their bad inputs and the reset check, the partition flow through global placement, the early constraint checks and the floorplan target check |
| `make part-final`, `make top-final` | the flow to GDS at each level (`flow/README.rst`) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at each level, then our own checks |
| `make scan-shift`, `make reset-known`, `make flat-timing`, `make cells-check`, `make floorplan-check` | our own checks, each with a `-fails` target that runs it on a bad input |
| `python3 -m model.make_cases` | regenerates the bench cases in `tests/cases` from the model |

Build results go to `build/`, which is not kept in the repository.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; `rtl/models/` holds plain-write simulation models of the SRAM macros |
| `tb/` | the self-checking testbench of `kahayan_rbf` and the unit bench of the ready count |
| `model/` | the bit-exact Python model, its tests and the case generator |
| `tests/cases/` | generated bench cases, and under `floorplan/` and `checks/` the bad inputs of our own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the Tcl stages of the physical flow |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | our own checks: scan shift, reset, flat timing, cells, floorplan targets |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records, layout pictures and report excerpts |
