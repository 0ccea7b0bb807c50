# Kahayan-RBF

Kahayan-RBF is the subaperture receive beamformer of a matrix-array ultrasound front end, on ASAP7 at 1.1 GHz. One block takes 64 subaperture channels from the link PHY and forms four receive beams by delay-and-sum with dynamic receive focusing. It is built as four placements of one hardened partition, `rbf_part`, under the top level `kahayan_rbf`, with 26 SRAM macros in all. The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, the review of the plan is `doc/design_review.rst`, and what chip integration needs is in `doc/integration.rst`.

![Routed top level](runs/kahayan_rbf_route.png)

The routed top of run clean-4, drawn by `make flow-images` from its final database: four partitions under the lane pins, the output buffer and line table SRAMs and the top's logic on the east side.

Both levels are signed off by the `signoff` command in one `make signoff` from a clean checkout (run clean-4, commit 8e08725): SIGNOFF PASS for the partition `rbf_part` on its routed database after its timing ECO, and SIGNOFF PASS for the top `kahayan_rbf` around four placements of it after its own timing ECO, which moves the port registers' clock leaves toward the mean arrival, and its slew and hold patch. Since then the top ECO also holds `out_ready`, `ring_rst_n` and the partition outputs against flat timing. Run from clean-4's route with the committed scripts (run top-21), it gives SIGNOFF PASS for the top again, but a whole `make signoff` of the current commit has not been run (clean-5 stopped when the machine ran out of memory). The block is **not signed off as a whole**: flat timing across the hierarchy meets setup in both modes but misses hold at the fast corner by 0.03 ps (func) and 1.3 ps (shift) at three outer lane inputs, which stand in `signoff/pending` (run record "Top timing ECO"). The RTL is frozen, and with it the outline: the partition is 87.264 x 300.24 um (26,200 um2) and the block 457.056 x 336.96 um (154,010 um2), derived in the specification's Outline section from the placed partition at 52% utilization. Every open item is listed in `signoff/pending` and below.

## Targets and results

Figures come from the runs named in the last column, which are described in `runs/README.rst`. Slack is setup at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner (FF), with 5% derates and the 27 ps and 8 ps uncertainties. Figures that rest on the SRAMs' typical-only views are estimates.

| target | limit | measured | run |
|---|---|---|---|
| sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass | clean-4 (`make signoff` from a clean checkout); part-11e and clean-3 gave the same figures |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass | top-21, the committed ECO on clean-4's route; clean-4 (`make signoff` from a clean checkout, with the ECO of top-17) read SIGNOFF PASS too |
| setup at 1.1 GHz, partition | 0 ps | +4.6 ps at SS, TNS 0 (-22.1 ps before the ECO) | clean-4, sign-off |
| hold, partition | 0 ps | +3.0 ps at SS, +2.7 ps at FF (-5.3 ps at FF before the ECO) | clean-4, sign-off |
| setup at 1.1 GHz, top | 0 ps | +21.1 ps at SS, TNS 0 (clean-4: +15.9 ps) | top-21, sign-off |
| hold, top | 0 ps | +15.1 ps at SS, +1.6 ps at FF (clean-4: +0.25 ps at FF) | top-21, sign-off |
| port skew at the top's port registers | 45.5 ps | 34.1 ps at SS, 35.9 ps at FF, 0 of 401 over | top-21, sign-off |
| flat timing across the hierarchy | 0 ps | func: +4.6 ps setup (slow), **-0.03 ps hold** (fast, TNS -0.1 ps); shift: +647.6 ps setup, **-1.3 ps hold** (fast, TNS -10.9 ps) | `make flat-timing` on top-21 and clean-4's partition; clean-4 read -5.9 and -7.6 ps, top-14 met all four (+4.6, +2.5, +674.7, +1.0 ps) |
| output interval at the full input rate | at most 40 cycles | 40 cycles | clean-4, sign-off bench and goals checks of `kahayan_rbf` |
| latency beyond the focusing delay | at most 192 cycles | 123 cycles (117 to 124 over the runs) | clean-4, sign-off bench and goals checks of `kahayan_rbf` |
| bench against the model | every output word | 10 runs pass, 14 of 14 items (top), 13 of 13 (partition); the same runs pass on the synthesized and final netlists (gatesim 20 of 20 at each level) | clean-4, sign-off bench and gatesim checks |
| coverage | 90% of lines and of branches | top: lines 100% (976 of 976), branches 98.1% (460 of 469); partition: 100% (351 of 351), 96.3% (155 of 161) | clean-4, sign-off coverage checks |
| mutants | 26 of 30, 14 of 20 in control logic | pass at both levels: 29 of 30 and 20 of 20 (top), 30 of 30 and 19 of 20 (partition) | clean-4, sign-off mutants checks (run record "Mutant survivors") |
| SLVT share | at most 25% of cells | 6.9% partition, 21.2% top, 8.2% block | `make cells-check` in clean-4 |
| cells that the kit update withdraws | none wanted | 0 at both levels | `make cells-check` in clean-4 |
| partition utilization | 52% at RTL freeze | 51.9% placed (part-11), 54.9% routed | routed figure from `make floorplan-check` in clean-4 |
| die area | goal at RTL freeze | 26,200 um2 partition (87.264 x 300.24 um), 154,010 um2 block (457.056 x 336.96 um) | frozen outline; sign-off size check of clean-4 |
| block aspect ratio | at most 1.5 | 1.36 (457.1 x 337.0 um) | `make floorplan-check` in clean-4 |
| channels between partitions | at most 12 um | 5.2 um | `make floorplan-check` in clean-4 |
| PLL keep-out | square of one fifth of the width, no cells or metal | 91.4 um square, placement and routing blockage on every layer, clear | `make floorplan-check` in clean-4 |
| IR drop | 0.5% partition, 1.5% top, per rail | partition 0.45% VDD, 0.33% VSS; top 1.14% VDD, 1.08% VSS with each partition at its own 46.4 mW; all estimates, since SRAM power is the specification's figure | clean-4, sign-off ir checks |
| power on the workload | not limited | 46.4 mW a partition, 207.3 mW the block (TT) | clean-4, sign-off power checks |
| DRC, LVS, routing | no violation | pass at both levels; no router marker | clean-4, sign-off drc, lvs and routing checks |
| slew, capacitance, fanout | Liberty's and the SDC's | pass at both levels | clean-4, sign-off electrical checks |
| scan shift through every chain | every chain | 4 partition chains and 19 top chains pass on the routed netlists | `make scan-shift` in clean-4 |
| control outputs known after reset | every one | 22 signals known | `make reset-known` in clean-4 |
| cells | 28,000 a partition, 16,000 top (estimates) | 76,541 a partition after the ECO, 30,427 top; 336,591 in the block (routed) | clean-4 |

What is open:

- Flat timing across the hierarchy misses hold at the fast corner on the top of top-21: func -0.03 ps (TNS -0.1 ps) and shift -1.3 ps (TNS -10.9 ps), at three outer lane inputs of `u_part0`. Flat timing reads these lanes 23.8 ps worse than the top's sign-off, while the top ECO gives them 20 ps of port margin and 3 ps of repair margin. A wider lane margin has not been run. The earlier misses at `out_ready`, `ring_rst_n` and the partition outputs are met on top-21.
- The current commit has not been through a whole `make signoff` from a clean checkout. Its partition scripts equal those of clean-4, and its top ECO was run on clean-4's route (top-21). The attempt (clean-5) stopped when the partition's router was killed for lack of memory.
- Mutant survivors: one of the top's draw changes no output under any input, and one of the partition's draw changes only the cycle of frames and outputs, which no bench check can see (the specification's Verification section). Neither has a formal proof, and the sign-off mutant check proved neither equivalent.
- The block holds 336,591 cells against the plan's 128,000, because the rings of recursion states give every state flop its own select (the specification's Outline section).
- The kit-update ECO has not been started.

## Tools

The project needs the machine's `signoff` command (the sign-off: only `SIGNOFF PASS` counts), OpenROAD with OpenSTA and OpenROAD-flow-scripts with the ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout, Tcl, patch, and Python 3 with NumPy. `.ci/run` installs the Debian packages that the rest needs.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and coverage checks, the mutant draw, the model's tests, the ready-count unit bench, our own checks on their bad inputs and the reset check, the partition flow through global placement, the early constraint checks and the floorplan target check |
| `make part-final`, `make part-abstract`, `make top-final` | the flow to GDS and the partition's views (`flow/README.rst`) |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty, netlist, SPEF, SDC) with a manifest into `build/handoff/frozen`, from the final results, which it does not build; `doc/integration.rst` describes them |
| `make signoff THREADS=8` | every level from a clean checkout to GDS, the sign-off command at each level (the partition's while the top is built), then our own checks; 8 threads repeat the recorded runs stage for stage at both levels (run record "Clean rebuilds") |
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
