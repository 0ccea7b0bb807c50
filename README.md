# Kahayan-RBF

Kahayan-RBF is the subaperture receive beamformer of a matrix-array ultrasound front end, on ASAP7 at 1.1 GHz. One block takes 64 subaperture channels from the link PHY and forms four receive beams by delay-and-sum with dynamic receive focusing. It is built as four placements of one hardened partition, `rbf_part`, under the top level `kahayan_rbf`, with 26 SRAM macros in all. The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, and the review of the plan is `doc/design_review.rst`.

![Routed top level](runs/kahayan_rbf_route.png)

The design is **not signed off**. The RTL is frozen, and with it the outline: the partition is 87.264 x 300.24 um (26,200 um2) and the block 457.056 x 336.96 um (154,010 um2), derived in the specification's Outline section from the placed partition at 52% utilization. Both levels are routed to GDS on the frozen RTL and outline, and `signoff` has given a verdict at each level; every miss is listed in `signoff/pending` and below.

## Targets and results

Figures come from the runs named in the last column, which are described in `runs/README.rst`. Slack is setup at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner (FF), with 5% derates and the 27 ps and 8 ps uncertainties.

| target | limit | measured | run |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | SIGNOFF OPEN: 24 checks pass; routing, ir, slack and electrical open in `signoff/pending` | sign-off run of `rbf_part` on part-10 |
| sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; power, ir, slack, clocks, electrical, exceptions and levels fail (exceptions pass with the constraints as committed) | sign-off run of `kahayan_rbf` on top-7 |
| setup at 1.1 GHz, partition | 0 ps | -72.7 ps at SS, 268 endpoints (+30.1 ps after placement) | part-10, sign-off |
| hold, partition | 0 ps | -3.0 ps at FF, 16 endpoints | part-10, sign-off |
| setup at 1.1 GHz, top | 0 ps | -353 ps at SS on the ring reset, -134 ps on the top's own paths in the flow report | top-7, sign-off |
| hold, top | 0 ps | -15.7 ps at SS, -10.0 ps at FF | top-7, sign-off |
| flat timing across the hierarchy | 0 ps | -353.2 ps setup (func, slow), -26.7 ps hold (func, fast), +440.1 ps setup and -22.5 ps hold in shift | `make flat-timing` on the sign-off netlists and SPEF |
| output interval at the full input rate | at most 40 cycles | 40 cycles | sign-off bench check of `kahayan_rbf` |
| latency beyond the focusing delay | at most 192 cycles | 123 cycles | sign-off bench check of `kahayan_rbf` |
| bench against the model | every output word | 9 runs pass, 13 of 13 items (top), 12 of 12 (partition) | sign-off bench check at both levels |
| coverage | 90% of lines and of branches | lines 100% (976 of 976), branches 98.1% (460 of 469) | sign-off coverage check of `kahayan_rbf` |
| mutants | 26 of 30, 14 of 20 in control logic | top draw 28 of 30 and 20 of 20; partition draw 30 of 30 and 18 of 20 | sign-off mutants checks |
| SLVT share | at most 25% of cells | 6.7% partition, 19.3% top, 8.0% block | `make cells-check` on the routed netlists |
| cells that the kit update withdraws | none wanted | 0 at both levels | `make cells-check` on the routed netlists |
| partition utilization | 52% at RTL freeze | 51.9% placed, 54.2% routed | part-10 |
| die area | goal at RTL freeze | 26,200 um2 partition (87.264 x 300.24 um), 154,010 um2 block (457.056 x 336.96 um) | frozen outline |
| block aspect ratio | at most 1.5 | 1.36 | top-7 floorplan |
| channels between partitions | at most 12 um | 5.2 um | top-7 floorplan |
| PLL keep-out | square of one fifth of the width, no cells or metal | 91.4 um square, placement and routing blockage on every layer | top-7 floorplan |
| IR drop | 0.5% partition, 1.5% top, per rail | 0.76% VDD, 0.68% VSS partition; top not computed | sign-off ir checks |
| DRC, LVS, antennas | no violation | partition: DRC and LVS pass, 2 M4 spacing faults from the router; top: DRC (313 of 1,564 windows), LVS, routing and antennas pass | sign-off drc, lvs, routing checks |
| scan shift through every chain | every chain | 4 partition chains and 19 top chains pass on the routed netlists | `make scan-shift` |
| control outputs known after reset | every one | 22 signals known | `make reset-known` |
| cells | 28,000 a partition, 16,000 top (estimates) | 74,414 a partition, 32,522 top, 330,178 in the block (routed) | part-10, top-7 |

What is open:

- Partition setup, -72.7 ps: the port registers of the `prm_`, `coef_` and lane inputs sit behind up to five hold buffers, because a 200 ps input budget with no credited minimum delay leaves a window of about 130 ps for setup against about 45 ps asked for hold (`runs/part_route.rst`). The next pass widens that window.
- Top setup and recovery on `ring_rst_n`, -353 ps and -194 ps: 37 hold buffers that the flow added for the reset's shift-mode hold against `ring_clk`. The shift and flow constraints now time that reset against `clk`, so the next build adds none; on this database the change moves the miss to `ring_out` in shift (-213 ps).
- Top port skew, 144 ps against 45 ps at the output buffer's port registers, and the top's own paths at -134 ps through hold buffers in the depth gain.
- Slew at both levels (158 and 192 pins, up to 441 ps against 320 ps). The repair after global route now keeps a 20% margin; it has not run yet.
- Partition IR drop 0.76% against 0.5% at a coefficient memory; the top's IR drop is not computed, because the power workload clocks the ring at 0.8 ns and the bench cannot yet run it at 10 ns.
- Two router spacing faults between abutting history banks in the partition.
- Flat timing: -353.2 ps setup (the ring reset) and -26.7 ps hold in func, -22.5 ps hold in shift.
- A timing ECO on the routed partition (`make part-eco`, `flow/part_eco.tcl`) crashed in the resizer's buffer removal, so the final stage takes the filled database by default (`PART_ROUTED=5_3_fill`).
- `make signoff` has not yet run from a clean checkout: the levels were built stage by stage, and the sign-off command and our own checks then ran on them.
- Mutant survivors: two of the top's draw cannot be seen from the ports, and two of the partition's draw are not reached by any bench run (the specification's Verification section).
- The block holds 330,178 cells against the plan's 128,000, because the rings of recursion states give every state flop its own select (the specification's Outline section).

## Tools

The project needs the machine's `signoff` command (the sign-off: only `SIGNOFF PASS` counts), OpenROAD with OpenSTA and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout, Tcl, patch, and Python 3 with NumPy. `.ci/run` installs the Debian packages that the rest needs.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and coverage checks, the mutant draw, the model's tests, the ready-count unit bench, our own checks on their bad inputs and the reset check, the partition flow through global placement, the early constraint checks and the floorplan target check |
| `make part-final`, `make part-abstract`, `make top-final` | the flow to GDS and the partition's views (`flow/README.rst`) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command at each level, then our own checks |
| `make scan-shift`, `make reset-known`, `make flat-timing`, `make cells-check`, `make floorplan-check` | our own checks, each with a `-fails` target that runs it on a bad input |
| `make power-sources` | prints the IR-drop sources of `signoff/kahayan_rbf.toml` from the top floorplan |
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
| `scripts/` | our own checks (scan shift, reset, flat timing, cells, floorplan targets) and the IR source list |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records, layout pictures and report excerpts |
