# Kahayan-RBF

Kahayan-RBF is the subaperture receive beamformer of a matrix-array ultrasound front end, on ASAP7 at 1.1 GHz. One block takes 64 subaperture channels from the link PHY and forms four receive beams by delay-and-sum with dynamic receive focusing. It is built as four placements of one hardened partition, `rbf_part`, under the top level `kahayan_rbf`, with 26 SRAM macros in all. The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, and the review of the plan is `doc/design_review.rst`.

![Placed top level](runs/kahayan_rbf_place.png)

The design is **not signed off**. The RTL passes its testbench against the bit-exact model, both levels are placed at 1.1 GHz, and setup timing at placement still misses the target at the partition. Clock trees, routing, GDS and the sign-off runs have not been done yet.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock | 1.1 GHz (909 ps) | see `runs/README.rst` | |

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
