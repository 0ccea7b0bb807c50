# Kahayan-RBF

Kahayan-RBF is the subaperture receive beamformer of a matrix-array ultrasound front end, on ASAP7 at 1.1 GHz. One block takes 64 subaperture channels from the link PHY and forms four receive beams by delay-and-sum with dynamic receive focusing. It is built as four placements of one hardened partition, `rbf_part`, under the top level `kahayan_rbf`, with 26 SRAM macros in all. The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the review of the plan is `doc/design_review.rst`, and what chip integration needs is in `doc/integration.rst`.

![Routed top level of release 1.0](runs/kahayan_rbf_eco_route.png)

The routed top of release 1.0, the kit-update ECO of run clean-8, drawn by `make flow-images` from its final database: four partitions under the lane pins, the output buffer and line table SRAMs and the top's logic on the east side.

**Release 1.0 is commit 2f762a1.** One `make signoff THREADS=8 SIGNOFF_FLAGS=--release` from a clean checkout of commit 5a2b95c, with an empty build folder and an empty HOME (run clean-8, run record "Release 1.0 run"), built both frozen levels and the kit-update ECO at both levels, and read SIGNOFF PASS under the release bars at all four configurations (`rbf_part`, `rbf_part_eco`, `kahayan_rbf`, `kahayan_rbf_eco`). Flat timing across the hierarchy passed in `func` and `shift` at both corners, with the kit's Liberty on the frozen levels and with the release's on the ECO, and every own check passed: MAKE SIGNOFF PASS, 29 items, in 322 min with 35.5 GB of the machine's memory at most. Against 5a2b95c, release 1.0 changes one line of the hand-off script (`flow/handoff_kit.tcl`, which no step of `make signoff` reads: `make handoff` had stopped on the release's views), the run records and documents, and empties `signoff/pending`, whose two rows were the project's own and covered no item of the sign-off command. `make handoff` of release 1.0 then wrote the views of both levels from clean-8's build (22 views a level, with a manifest). No `make signoff` has been run from a clean checkout of 2f762a1 itself. The outline is frozen: the partition is 87.264 x 300.24 um (26,200 um2) and the block 457.056 x 336.96 um (154,010 um2), derived in the specification's Outline section from the placed partition at 52% utilization.

**Main holds six RTL mends after release 1.0 and is not signed off.** The lane start, a lane that loses its start marker, lines queued more than 32,767 samples ahead, the merging of marker error pulses, the history write order and the assertion of the reset synchronizers were mended at commit 21ec80e (run record "RTL mends after release 1.0"); each mend has a test in the project's benches that fails on release 1.0's RTL and passes now. The last layout of main that a `make signoff` from a clean checkout finished is run clean-10's, of commit 4b99c9a (run record "Sign-off run of the mended RTL from a clean checkout"), which ended MAKE SIGNOFF FAIL with 7 of 29 items failed. Its three causes are mended in the flow since (run record "Top closure against flat timing, with estimated ECO nets and a repeatable tree"): the ECO stages estimate the nets that their repairs change instead of timing them on wire-load models, a new stage mends the top's paths that flat timing finds short, the partition has a hold patch on its ECO's routes, and the top's clock tree stage no longer mirrors cells, which had made it differ from run to run. Run flat-1 built both levels with these mends at `THREADS=8` in the working tree, not from a clean checkout, and signed off what it reached with `--record`:

| figure (flat-1) | `rbf_part` | `rbf_part_eco` | `kahayan_rbf` | `kahayan_rbf_eco` |
|---|---|---|---|---|
| verdict, `signoff run --record` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | not signed off: `--only slack,electrical` read slack PASS and **electrical FAIL** | not built in flat-1 |
| setup at SS | +7.80 ps | +0.39 ps | +4.17 ps | |
| hold | +4.8 ps SS, +3.7 ps FF | +6.7 ps SS, +4.0 ps FF | +3.2 ps FF | |
| IR drop, worst rail (limits 0.5% and 1.5%) | 0.461% | 0.466% | not run | |
| power (TT) | 46.6 mW | 46.7 mW | not run | |
| slew (limit 320 ps) | no miss | no miss | **8 pins over at SS, 14 at FF** (worst `slew_patch_1013172/A`, 322 ps SS, 328 ps FF) | |
| flat timing across the hierarchy (our own check) | | | PASS: setup +4.2 ps SS; hold +4.6 ps SS, +3.2 ps FF (`func`); hold +4.7 ps SS, +3.2 ps FF (`shift`) | not run |
| kit-update ECO changes | | 1 of 77,130 (a Vt swap) | | |

The frozen top of flat-1 was not signed off in full: the sign-off command ran its `slack` and `electrical` checks only, and the slew patch's buffers leave the nets that feed them just over the slew limit, which is listed in `signoff/pending`. Flat timing across the hierarchy (`make flat-timing`, our own check) on flat-1's sign-off netlists and SPEF of `rbf_part` and of that top passed in both modes at both corners. No `make signoff` has been run from a clean checkout since these mends, and the top's kit-update ECO was not built in flat-1, so `signoff/pending` also keeps clean-10's misses with their figures and causes. `runs/signoff.csv` holds flat-1's figures for the levels above that it signed off. Release 1.0 (commit 2f762a1) remains the last signed-off layout, with the six defects listed below. The partition's recursion tails are clocked at least 35 ps late, and the ECOs do not swap pins (flow notes). The table that follows is release 1.0's and belongs to its RTL, except where its last column says otherwise.

## Targets and results

Every figure comes from run clean-8, the release run, unless the last column says otherwise; the runs are described in `runs/README.rst`. Slack is setup at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner (FF), with 5% derates and the 27 ps and 8 ps uncertainties. The release columns are timed with the kit release's Liberty (no fractional-drive and no SLVT sequential cell) and its extraction rules (wire capacitance +10% on M1 to M3, +6% on M4 to M7). Figures that rest on the SRAMs' typical-only views are estimates.

| target | limit | frozen design | release 1.0 (kit-update ECO) | source in clean-8 |
|---|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | `signoff run --release` |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks | `signoff run --release` |
| setup at 1.1 GHz, partition | 0 ps | +4.6 ps, TNS 0 | +0.56 ps, TNS 0 | sign-off slack |
| hold, partition | 0 ps | +3.0 ps at SS, +2.7 ps at FF | +4.0 ps at SS, +3.6 ps at FF | sign-off slack |
| setup at 1.1 GHz, top | 0 ps | +6.2 ps, TNS 0 | +8.3 ps, TNS 0 | sign-off slack |
| hold, top | 0 ps | +4.0 ps at SS, +3.0 ps at FF | +7.3 ps at SS, +3.4 ps at FF | sign-off slack |
| port skew at the port registers | 45.5 ps | 26.1 ps partition, 25.2 ps top (SS) | 25.8 ps, 30.1 ps | sign-off clocks |
| flat timing, `func` | 0 ps | setup +4.6 ps; hold +3.2 ps (SS), +2.5 ps (FF) | setup +0.6 ps; hold +5.0 ps (SS), +2.0 ps (FF) | `make flat-timing` on the sign-off netlists and SPEF |
| flat timing, `shift` | 0 ps | setup +677.4 ps; hold +13.0 ps (SS), +1.1 ps (FF) | setup +675.4 ps; hold +17.1 ps (SS), **+0.3 ps** (FF, at the lanes) | `make flat-timing` |
| kit-update ECO: instances changed | under 6% a level | | partition 5 of 76,547 (0.007%, Vt swaps); top 49 of 31,026 (0.158%: 49 resized, 30 of them by Vt, 5 moved; none added or removed) | `flow/kit_eco_count.tcl`; the command's own goal reads 0.0065% and 0.174% |
| kit-update ECO: before, under the release | | | partition setup -9.9 ps (TNS -15.4 ps), 20 slew misses; top setup -11.3 ps (TNS -23.6 ps), 2 slew misses | the ECO stages' first timing |
| cells that the kit update withdraws | none | 0 at both levels | 0 at both levels | `make cells-check`, sign-off with the release's Liberty |
| SLVT share | at most 25% of cells | 6.9% partition, 19.8% top, 8.1% block | 6.9%, 19.9%, 8.1% | `make cells-check` |
| output interval at the full input rate | at most 40 cycles | 40 cycles with the lanes in step; **not met** with skewed lanes, where single intervals reach 45 to 48 cycles (mended after the release, see below) | the same | sign-off bench and goals; `skew_interval` on the release's history writer |
| latency beyond the focusing delay | at most 192 cycles | 123 cycles (117 to 124 over the runs) | the same | sign-off bench and goals |
| bench against the model | every output word | 10 runs pass, 14 of 14 items (top), 13 of 13 (partition); gatesim 20 of 20 at each level | the same | sign-off bench and gatesim |
| coverage | 90% of lines and of branches | top: lines 100% (976 of 976), branches 98.1% (460 of 469); partition: 100% (351 of 351), 96.3% (155 of 161) | the same | sign-off coverage |
| mutants | 26 of 30, 14 of 20 in control logic | release 1.0: top 29 of 30 and 20 of 20; partition 30 of 30 and 19 of 20. Current RTL: top 28 of 30 and 17 of 20, partition 29 of 30 and 19 of 20 | the same | sign-off mutants; current RTL from the draws of run record "Mutant survivors" |
| partition utilization | 52% at RTL freeze | 51.9% placed (part-11), 54.9% routed | 54.9% | `make floorplan-check` |
| die area | goal at RTL freeze | 26,200 um2 partition, 154,010 um2 block | unchanged | sign-off goals and size |
| block aspect ratio | at most 1.5 | 1.36 (457.1 x 337.0 um) | unchanged | `make floorplan-check` |
| channels between partitions | at most 12 um | 5.2 um | unchanged | `make floorplan-check` |
| PLL keep-out | square of one fifth of the width, no cells or metal | 91.4 um square, blocked on every layer, clear | unchanged | `make floorplan-check` |
| IR drop | 0.5% partition, 1.5% top, per rail | partition 0.449% `VDD`, 0.331% `VSS`; top 1.266%, 1.041% | partition 0.452%, 0.331%; top 1.279%, 1.055% | sign-off ir (estimates: SRAM power is the specification's figure) |
| power on the workload (TT) | not limited | 46.4 mW a partition, 207.1 mW the block | 46.6 mW, 207.8 mW | sign-off power |
| DRC, LVS, routing | no violation | pass at both levels, no router marker | pass at both levels | sign-off drc, lvs, routing |
| slew, capacitance, fanout | Liberty's and the SDC's | pass | pass | sign-off electrical |
| scan shift through every chain | every chain | 4 partition chains (2,969 to 2,970 flops), 16 partition and 3 own chains at the top | the same | `make scan-shift` |
| control outputs known after reset | every one | 22 signals known | RTL unchanged | `make reset-known` |
| cells | 28,000 a partition, 16,000 top (estimates) | 76,541 a partition, 31,020 top, 337,184 in the block | the same counts | sign-off placement, `make cells-check` |
| `make signoff` wall time | well inside a session | 322 min for all four configurations and every own check, 35.5 GB of the machine at most | | clean-8 |

What is closed and what is open:

- Release 1.0 keeps the six faults that the mends remove, each described in the run record "RTL mends after release 1.0": lanes that can start one line apart when `LINE_SAMPLES` is written near a marker, a lane that loses its start marker running a line late, lines queued more than 32,767 samples ahead running early, marker error pulses merged by the cycle of their report, single frame intervals of up to 48 cycles with skewed lanes, and a reset asserted across a `clk` edge that can replay the last ring request.
- Closed: block sign-off of the frozen design (SIGNOFF PASS at both levels, flat timing clean, every own check), the kit-update ECO at both levels (SIGNOFF PASS at `rbf_part_eco` and `kahayan_rbf_eco`, 0.16% of the top's instances and 0.007% of the partition's changed, no withdrawn cell), and release 1.0's hand-off views (`make handoff`), all from the one release run, for release 1.0's RTL. The hand-off views of the mended RTL that `make handoff` has written come from run clean-9's build (commit 5936fe9), not from a signed-off run.
- Open for the mended RTL (listed in `signoff/pending`): run clean-10's misses, whose causes are mended in the flow but whose levels have not been signed off since from a clean checkout. Run flat-1 signed off both partition configurations with the mends; the top's results are in the table above. Whether the whole top now repeats at a fixed thread count rests on two runs of its tree stage (run cts-1), not on two builds, and the partition's setup after the kit-update ECO is thin (+0.39 ps at SS).
- Thin: flat hold at the fast corner in `shift` under the release has 0.3 ps left at the lanes of `u_part0` and `u_part3` (`lane_data[29]`, `lane_data[601]`, `lane_valid[12]`), which the slew patch holds with a 10 ps margin. The chip's own input timing at the lanes decides what is left; the integration notes give the budgets.
- Mutant survivors of the current RTL's draws: five (top 8, 101, 108; partition 22, 94) are caught by the unit benches, which the sign-off draw does not run, and two (top 5 and 100) are argued to change no output of the block, without a formal proof (run record "Mutant survivors").
- The block holds 337,184 cells against the plan's 128,000, because the rings of recursion states give every state flop its own select (the specification's Outline section).
- The SRAM macros have no layout and typical-only views in the kit, so their timing, power and IR figures are estimates.

## Tools

The project needs the machine's `signoff` command (the sign-off: only `SIGNOFF PASS` counts), OpenROAD with OpenSTA and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout, Tcl, patch, and Python 3 with NumPy. `.ci/run` installs the Debian packages that the rest needs.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and coverage checks, the mutant draw, the model's tests, the unit benches of the ready count and frame condition, of the reset phase and of the lane front end, our own checks on their bad inputs and the reset check, the partition flow through global placement, the early constraint checks and the floorplan target check |
| `make part-final`, `make part-abstract`, `make top-final` | the flow to GDS and the partition's views (`flow/README.rst`) |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) with a manifest, of the release (the kit-update ECO) into `build/handoff/release` and of the frozen level into `build/handoff/frozen`, from the final results that `make signoff` builds; `doc/integration.rst` describes them |
| `make signoff THREADS=8 SIGNOFF_FLAGS=--release` | every level from a clean checkout to GDS, then the kit-update ECO at both levels (`rbf_part_eco`, `kahayan_rbf_eco`), the sign-off command at all four configurations (while the top is built, the partition is signed off, takes its ECO and is signed off again; the frozen top's sign-off runs while the top's ECO runs), then our own checks on the frozen views and on the ECO's views (flat timing with the release's Liberty and SPEF); a level's build that fails is run once more from the stage that failed before that level is signed off, and its verdict line says so; `SIGNOFF_FLAGS=--release` applies the release bars; at 8 threads the partition repeats the recorded runs stage for stage (run records "Clean rebuilds", "Release 1.0 run" and "Sign-off run of the mended RTL from a clean checkout"), and clean-10's top did not repeat clean-9's from its clock tree stage on, which the tree stage's mirroring caused and no longer does (run record "Top closure against flat timing, with estimated ECO nets and a repeatable tree") |
| `make scan-shift`, `make reset-known`, `make flat-timing`, `make cells-check`, `make floorplan-check` | our own checks, each with a `-fails` target that runs it on a bad input |
| `make power-sources` | prints the IR-drop sources of `signoff/kahayan_rbf.toml` from the top floorplan |
| `python3 -m model.make_cases` | regenerates the bench cases in `tests/cases` from the model |

Build results go to `build/`, which is not kept in the repository.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file; `rtl/models/` holds plain-write simulation models of the SRAM macros |
| `tb/` | the self-checking testbench of `kahayan_rbf`, the unit bench of the ready count and frame condition, the unit bench of the reset synchronizers and ring handshake, and the unit bench of one lane front end |
| `model/` | the bit-exact Python model, its tests and the case generator |
| `tests/cases/` | generated bench cases, and under `floorplan/` and `checks/` the bad inputs of our own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the Tcl stages of the physical flow |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `scripts/` | our own checks (scan shift, reset, flat timing, cells, floorplan targets) and the IR source list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records, layout pictures and report excerpts |
