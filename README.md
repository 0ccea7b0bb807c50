# Kahayan-RBF

Kahayan-RBF is the subaperture receive beamformer of a matrix-array ultrasound front end, on ASAP7 at 1.1 GHz. One block takes 64 subaperture channels from the link PHY and forms four receive beams by delay-and-sum with dynamic receive focusing. It is built as four placements of one hardened partition, `rbf_part`, under the top level `kahayan_rbf`, with 26 SRAM macros in all. The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, and the review of the plan is `doc/design_review.rst`.

![Routed top level](runs/kahayan_rbf_route.png)

Both levels are signed off by the `signoff` command: the partition `rbf_part` on its routed database after its timing ECO (run part-11e) and the top `kahayan_rbf` around four placements of it after its own timing ECO and slew patch (run top-14), each with SIGNOFF PASS. Flat timing across the hierarchy meets setup and hold in both modes on their sign-off netlists. The block is **not signed off as a whole**. `make signoff` from a clean checkout reached a verdict at both levels: SIGNOFF PASS for the partition, which it repeated exactly, and SIGNOFF FAIL for the top, whose rebuilt route left the ECO 9.4 ps short of setup and 10.5 ps over the port skew limit, with flat timing missing too (run record "Clean rebuilds"). Those misses stand in `signoff/pending`. The RTL is frozen, and with it the outline: the partition is 87.264 x 300.24 um (26,200 um2) and the block 457.056 x 336.96 um (154,010 um2), derived in the specification's Outline section from the placed partition at 52% utilization. Every open item is listed in `signoff/pending` and below.

## Targets and results

Figures come from the runs named in the last column, which are described in `runs/README.rst`. Slack is setup at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner (FF), with 5% derates and the 27 ps and 8 ps uncertainties. Figures that rest on the SRAMs' typical-only views are estimates.

| target | limit | measured | run |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks pass | sign-off run of `rbf_part` with `--record` on part-11e (part-11 after its timing ECO); part-11 before the ECO read FAIL, with slack open and a stale pending row |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass | sign-off run of `kahayan_rbf` with `--record` on top-14 (top-8 after its timing ECO and slew patch); top-12 also read SIGNOFF PASS, top-10 before the patch SIGNOFF OPEN on one slew pin, top-8 FAIL; the top rebuilt by `make signoff` from a clean checkout read SIGNOFF FAIL (slack, port skew) |
| setup at 1.1 GHz, partition | 0 ps | +4.6 ps at SS (-22.1 ps before the ECO) | part-11e, sign-off |
| hold, partition | 0 ps | +3.0 ps at SS, +2.7 ps at FF (-6.9 and -5.3 ps before the ECO) | part-11e, sign-off |
| setup at 1.1 GHz, top | 0 ps | +5.4 ps at SS, on an output budget (+18.6 ps at the registers; -33.9 ps on top-8, before the ECO) | top-14, sign-off |
| hold, top | 0 ps | +5.0 ps at SS, +3.2 ps at FF (-13.8 ps at SS and -5.6 ps at FF on top-8) | top-14, sign-off |
| port skew at the top's port registers | 45 ps | pass | top-14, sign-off |
| flat timing across the hierarchy | 0 ps | func: +4.6 ps setup (slow), +2.5 ps hold (fast); shift: +674.7 ps setup, +1.0 ps hold (fast) | `make flat-timing` on the sign-off netlists and SPEF of part-11e and top-14; on top-12 hold missed by 2.5 ps (func) and 4.1 ps (shift) |
| output interval at the full input rate | at most 40 cycles | 40 cycles | sign-off bench check of `kahayan_rbf` |
| latency beyond the focusing delay | at most 192 cycles | 123 cycles | sign-off bench check of `kahayan_rbf` |
| bench against the model | every output word | 10 runs pass, 14 of 14 items (top), 13 of 13 (partition) | sign-off bench checks of top-14 and of the partition (`--only bench,mutants`, with the `long_lines` run) |
| coverage | 90% of lines and of branches | lines 100% (976 of 976), branches 98.1% (460 of 469) | sign-off coverage check of `kahayan_rbf` on top-14 |
| mutants | 26 of 30, 14 of 20 in control logic | pass at both levels: 29 of 30 and 20 of 20 (top), 30 of 30 and 19 of 20 (partition) | sign-off mutants checks (`--only mutants`) of both levels on the bench with the coefficient write cut (run record "Mutant survivors") |
| SLVT share | at most 25% of cells | 6.9% partition, 20.5% top, 8.1% block | `make cells-check` on the routed netlists of part-11e and top-14 |
| cells that the kit update withdraws | none wanted | 0 at both levels | `make cells-check` on the routed netlists |
| partition utilization | 52% at RTL freeze | 51.9% placed, 54.9% routed | part-11 |
| die area | goal at RTL freeze | 26,200 um2 partition (87.264 x 300.24 um), 154,010 um2 block (457.056 x 336.96 um) | frozen outline; sign-off goals check passes |
| block aspect ratio | at most 1.5 | 1.36 | top-8 floorplan (top-14 keeps it) |
| channels between partitions | at most 12 um | 5.2 um | top-8 floorplan |
| PLL keep-out | square of one fifth of the width, no cells or metal | 91.4 um square, placement and routing blockage on every layer | top-8 floorplan |
| IR drop | 0.5% partition, 1.5% top, per rail | partition 0.45% VDD, 0.33% VSS; top 1.26% VDD, 1.22% VSS with each partition at its own 46.4 mW; all estimates, since SRAM power is the specification's figure | sign-off ir checks of part-11e and top-14 |
| power on the workload | not limited | 46.4 mW a partition, 207.7 mW the block (TT) | sign-off power checks of part-11e and top-14 |
| DRC, LVS, routing | no violation | pass at both levels; no router marker | sign-off drc, lvs and routing checks |
| slew, capacitance, fanout | Liberty's and the SDC's | pass at both levels (one pin 1.6 ps over on top-10, before the slew patch) | sign-off electrical checks of part-11e and top-14 |
| scan shift through every chain | every chain | 4 partition chains and 19 top chains pass on the routed netlists | `make scan-shift` on part-11e and top-14 |
| control outputs known after reset | every one | 22 signals known | `make reset-known` |
| cells | 28,000 a partition, 16,000 top (estimates) | 76,541 a partition after the ECO, 30,168 top; 336,332 in the block (routed) | part-11e, top-14 |

What is open:

- The top as `make signoff` rebuilds it from a clean checkout misses setup by 9.4 ps (`out_ready` into the output buffer's counters), port skew by 10.5 ps at 6 of 401 port registers, and flat timing in both modes (func -19.0 ps setup and -4.8 ps hold, shift -7.7 ps hold). Run top-14, routed stage by stage from the database of top-8, passes all of them. The rebuilt top needs its own ECO pass, which has not been run. That run also gave no verdict for the top's floorplan check (run record "Clean rebuilds").
- Mutant survivors: one of the top's draw changes no output under any input, and one of the partition's draw changes only the cycle of frames and outputs, which no bench check can see (the specification's Verification section). Neither has a formal proof.
- The block holds 336,332 cells against the plan's 128,000, because the rings of recursion states give every state flop its own select (the specification's Outline section).

## Tools

The project needs the machine's `signoff` command (the sign-off: only `SIGNOFF PASS` counts), OpenROAD with OpenSTA and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout, Tcl, patch, and Python 3 with NumPy. `.ci/run` installs the Debian packages that the rest needs.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and coverage checks, the mutant draw, the model's tests, the ready-count unit bench, our own checks on their bad inputs and the reset check, the partition flow through global placement, the early constraint checks and the floorplan target check |
| `make part-final`, `make part-abstract`, `make top-final` | the flow to GDS and the partition's views (`flow/README.rst`) |
| `make signoff THREADS=8` | every level from a clean checkout to GDS, the sign-off command at each level (the partition's while the top is built), then our own checks; 8 threads repeat the recorded partition stage for stage (run record "Clean rebuilds") |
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
