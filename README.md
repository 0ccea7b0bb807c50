# Kahayan-RBF

Kahayan-RBF is the subaperture receive beamformer of a matrix-array ultrasound front end, on ASAP7 at 1.1 GHz. One block takes 64 subaperture channels from the link PHY and forms four receive beams by delay-and-sum with dynamic receive focusing. It is built as four placements of one hardened partition, `rbf_part`, under the top level `kahayan_rbf`, with 26 SRAM macros in all. The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the review of the plan is `doc/design_review.rst`, and what chip integration needs is in `doc/integration.rst`.

![Routed top level of the kit-update ECO](runs/kahayan_rbf_eco_route.png)

The routed top of the kit-update ECO (run kit-4), drawn by `make flow-images` from its final database: four partitions under the lane pins, the output buffer and line table SRAMs and the top's logic on the east side.

The frozen design is signed off: one `make signoff` from a clean checkout (run clean-7) gave SIGNOFF PASS at `rbf_part` and `kahayan_rbf`, flat timing across the hierarchy passed in `func` and `shift` at both corners, and every own check passed (MAKE SIGNOFF PASS, 15 items). Clean-7 began at commit b22dd08 and was brought to 46c4a9c before the top's slew patch, which that commit changed. The kit-update ECO reads SIGNOFF PASS at both levels (`rbf_part_eco` and `kahayan_rbf_eco`, run kit-4), but on the top of an earlier trial (top-28), on which flat timing with the release's Liberty misses hold in `shift` at the fast corner by 1.2 ps. **Release 1.0 is not cut**: `make signoff` with the ECO levels has not yet run from a clean checkout. The RTL is frozen, and with it the outline: the partition is 87.264 x 300.24 um (26,200 um2) and the block 457.056 x 336.96 um (154,010 um2), derived in the specification's Outline section from the placed partition at 52% utilization. Every open item is listed in `signoff/pending` and below.

## Targets and results

Figures come from the runs named in the last column, which are described in `runs/README.rst`. Slack is setup at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner (FF), with 5% derates and the 27 ps and 8 ps uncertainties. Figures that rest on the SRAMs' typical-only views are estimates.

| target | limit | measured | run |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass | clean-7 (`make signoff` from a clean checkout); clean-6 gave the same figures |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass | clean-7 |
| setup at 1.1 GHz, partition | 0 ps | +4.6 ps at SS, TNS 0 | clean-7, sign-off |
| hold, partition | 0 ps | +2.7 ps at FF | clean-7, sign-off |
| setup at 1.1 GHz, top | 0 ps | +6.2 ps at SS, TNS 0 | clean-7, sign-off |
| hold, top | 0 ps | +3.0 ps at FF | clean-7, sign-off |
| port skew at the top's port registers | 45.5 ps | clocks check passes, 16 of 16 items | top-27, sign-off |
| flat timing across the hierarchy | 0 ps | func: +4.6 ps setup (SS), +3.2 ps hold (SS), +2.5 ps hold (FF); shift: +677.4 ps setup (SS), +13.0 ps hold (SS), +1.1 ps hold (FF) | clean-7, `make flat-timing` on the sign-off command's netlists and SPEF |
| output interval at the full input rate | at most 40 cycles | 40 cycles | top-27, sign-off bench and goals checks of `kahayan_rbf` |
| latency beyond the focusing delay | at most 192 cycles | 123 cycles (117 to 124 over the runs) | top-27, sign-off bench and goals checks of `kahayan_rbf` |
| bench against the model | every output word | 10 runs pass, 14 of 14 items (top), 13 of 13 (partition); the same runs pass on the synthesized and final netlists (gatesim 20 of 20 at each level) | clean-6 and top-27, sign-off bench and gatesim checks |
| coverage | 90% of lines and of branches | top: lines 100% (976 of 976), branches 98.1% (460 of 469); partition: 100% (351 of 351), 96.3% (155 of 161) | clean-6 and top-27, sign-off coverage checks |
| mutants | 26 of 30, 14 of 20 in control logic | pass at both levels: 29 of 30 and 20 of 20 (top), 30 of 30 and 19 of 20 (partition) | clean-6 and top-27, sign-off mutants checks (run record "Mutant survivors") |
| SLVT share | at most 25% of cells | 6.9% partition, 19.9% top, 8.1% block | `make cells-check` on top-27 |
| cells that the kit update withdraws | none | 0 at both levels, frozen and after the partition's kit-update ECO | `make cells-check` on top-27; kit-1 |
| partition utilization | 52% at RTL freeze | 51.9% placed (part-11), 54.9% routed | routed figure from `make floorplan-check` on clean-6 |
| die area | goal at RTL freeze | 26,200 um2 partition (87.264 x 300.24 um), 154,010 um2 block (457.056 x 336.96 um) | frozen outline; sign-off size checks of clean-6 and top-27 |
| block aspect ratio | at most 1.5 | 1.36 (457.1 x 337.0 um) | `make floorplan-check` on top-27 |
| channels between partitions | at most 12 um | 5.2 um | `make floorplan-check` on top-27 |
| PLL keep-out | square of one fifth of the width, no cells or metal | 91.4 um square, placement and routing blockage on every layer, clear | `make floorplan-check` on top-27 |
| IR drop | 0.5% partition, 1.5% top, per rail | partition 0.45%, top 1.27%, with each partition at its own 46.4 mW; all estimates, since SRAM power is the specification's figure | clean-6 and top-27, sign-off ir checks |
| power on the workload | not limited | 46.4 mW a partition, 207.1 mW the block (TT) | clean-6 and top-27, sign-off power checks |
| DRC, LVS, routing | no violation | pass at both levels; no router marker | clean-6 and top-27, sign-off drc, lvs and routing checks |
| slew, capacitance, fanout | Liberty's and the SDC's | pass at both levels | clean-6 and top-27, sign-off electrical checks |
| scan shift through every chain | every chain | 4 partition chains and 19 top chains pass on the routed netlists | `make scan-shift` on top-27 |
| control outputs known after reset | every one | 22 signals known | `make reset-known` in clean-6 |
| cells | 28,000 a partition, 16,000 top (estimates) | 76,541 a partition after the ECO, 30,963 top; 337,127 in the block (routed) | top-27 |
| kit-update ECO | SIGNOFF PASS at each level, under 6% of instances changed, no withdrawn cell | partition: SIGNOFF PASS for `rbf_part_eco`, 5 of 76,547 instances changed (0.007%, Vt swaps), setup -9.9 to +0.56 ps under the release; top: SIGNOFF PASS for `kahayan_rbf_eco`, 49 of 31,019 instances changed (0.158%), setup -11.3 to +8.3 ps, hold +3.4 ps at FF; flat hold under the release **-1.2 ps** in `shift` (FF) | kit-1, kit-4 on top-28's top (run record "Kit update") |

What is open:

- Release 1.0: `make signoff` with the kit-update ECO at both levels has not yet run from a clean checkout, so the ECO has not been signed off on the frozen top that the scripts build (clean-7's), and `make handoff` has not written the release's views from such a run.
- Flat timing with the release's Liberty and SPEF misses hold at the fast corner in `shift` on kit-4 by 1.2 ps (TNS -2.6 ps) at `scan_in[0]`, `scan_in[2]` and `scan_in[1]` of `u_part0`. Kit-4's top is top-28's, whose slew patch gave those inputs 6 ps of margin; the scripts now give 12 ps, with which clean-7's frozen flat timing passes (+1.1 ps).
- Mutant survivors: one of the top's draw changes no output under any input, and one of the partition's draw changes only the cycle of frames and outputs, which the bench's output timing check does not catch either (the specification's Verification section). Neither has a formal proof.
- The block holds 337,127 cells against the plan's 128,000, because the rings of recursion states give every state flop its own select (the specification's Outline section).

## Tools

The project needs the machine's `signoff` command (the sign-off: only `SIGNOFF PASS` counts), OpenROAD with OpenSTA and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout, Tcl, patch, and Python 3 with NumPy. `.ci/run` installs the Debian packages that the rest needs.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and coverage checks, the mutant draw, the model's tests, the ready-count unit bench, our own checks on their bad inputs and the reset check, the partition flow through global placement, the early constraint checks and the floorplan target check |
| `make part-final`, `make part-abstract`, `make top-final` | the flow to GDS and the partition's views (`flow/README.rst`) |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) with a manifest, of the release (the kit-update ECO) into `build/handoff/release` and of the frozen level into `build/handoff/frozen`, from the final results that `make signoff` builds; `doc/integration.rst` describes them |
| `make signoff THREADS=8` | every level from a clean checkout to GDS, then the kit-update ECO at both levels (`rbf_part_eco`, `kahayan_rbf_eco`), the sign-off command at all four configurations (the partition's two while the top is built, the frozen top's while the top's ECO runs), then our own checks on the frozen views and on the ECO's views (flat timing with the release's Liberty and SPEF); 8 threads repeat the recorded runs stage for stage at both levels (run record "Clean rebuilds") |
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
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records, layout pictures and report excerpts |
