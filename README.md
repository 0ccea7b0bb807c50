# Kahayan-RBF

Kahayan-RBF is the subaperture receive beamformer of a matrix-array ultrasound front end, on ASAP7 at 1.1 GHz. One block takes 64 subaperture channels from the link PHY and forms four receive beams by delay-and-sum with dynamic receive focusing. It is built as four placements of one hardened partition, `rbf_part`, under the top level `kahayan_rbf`, with 26 SRAM macros in all. The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, and the review of the plan is `doc/design_review.rst`.

![Placed top level](runs/kahayan_rbf_place.png)

The design is **not signed off**. The RTL passes its testbench against the bit-exact model, both levels are placed at 1.1 GHz, and setup timing at placement still misses the target at the partition. Clock trees, routing, GDS and the sign-off runs have not been done yet.

## Targets and results

Figures come from the runs named in the last column, which are described in `runs/README.rst`. Slack is setup at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the 27 ps uncertainty, from placement parasitics with ideal clocks.

| target | limit | measured | run |
|---|---|---|---|
| output interval at the full input rate | at most 40 cycles | 40 cycles | sign-off bench check, workload run |
| latency beyond the focusing delay | at most 192 cycles | 124 cycles | sign-off bench check |
| bench against the model | every output word | 8 runs pass, 12 of 12 items | sign-off bench check at both levels |
| mutants | 85% of 30, 70% of 20 | 26 of 30, 15 of 20 | sign-off mutants check of the top |
| setup at 1.1 GHz, partition | 0 ps (within 45 ps at placement) | -208.8 ps | part-3, after placement repair |
| setup at 1.1 GHz, top | 0 ps (within 45 ps at placement) | no negative path after placement (-44.7 ps at global placement), on the partition's timing views | top-3 |
| SLVT share | at most 25% of cells | 9.4% partition, 21.5% top | part-3, top-3 |
| cells that the kit update withdraws | none wanted | 0 at both levels | part-3, top-3 |
| partition utilization | 52% | 53.9% placed (outline sized at 51.9%) | part-3 |
| block aspect ratio | at most 1.5 | 1.83 (506.7 x 276.5 um): missed | top-2 floorplan |
| channels between partitions | at most 12 um | 5.2 um | top-2 floorplan |
| PLL keep-out | square of one fifth of the width, no cells or metal | 101.3 um square, placement and routing blockage on every layer | top-2 floorplan |
| cells | 28,000 a partition, 16,000 top (estimates) | 56,281 a partition, 23,240 top (synthesis) | part-3 synthesis, top synthesis |
| hold, IR drop, DRC, LVS, antennas, power | sign-off limits | not run yet: no clock tree or routing | |

What is open: the partition misses setup in its one-cycle recursion update (about 209 ps) and in the interpolator (about 125 ps); the block outline must be re-derived, since partitions at 52% utilization and 240 um high give the block an aspect ratio of 1.83 (a partition height of about 270 um or more brings the aspect under 1.5); clock trees, routing and the sign-off runs are still to come. The bench runs take about 44 s together under load, over the 40 s the bench check asks for.

## Tools

The project needs the machine's `signoff` command (the sign-off: only `SIGNOFF PASS` counts), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, and Python 3 with NumPy. `.ci/run` installs the Debian packages that the rest needs.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design and bench checks at both levels, the model's tests, the partition flow through global placement, the early constraint checks and the floorplan target check |
| `make part-place`, `make top-place` | the flow through detailed placement at each level (`flow/README.rst`) |
| `python3 -m model.make_cases` | regenerates the bench cases in `tests/cases` from the model |

Build results go to `build/`, which is not kept in the repository.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; `rtl/models/` holds plain-write simulation models of the SRAM macros |
| `tb/` | the self-checking testbench of `kahayan_rbf` |
| `model/` | the bit-exact Python model, its tests and the case generator |
| `tests/cases/` | generated bench cases; `tests/floorplan/` a bad floorplan for the check's own test |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the Tcl stages of the physical flow |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | the floorplan and scan target check |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records, layout pictures and report excerpts |
