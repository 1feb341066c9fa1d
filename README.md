# Firebrickle-IPE

Firebrickle-IPE is the VP9 inter-prediction engine of a streaming video decoder SoC, sized for 4K60 Profile 0 (8-bit 4:2:0) and implemented flat on ASAP7 at 1.0 GHz with 23 SRAM macros. It builds each block's motion vectors from its neighbours and the previous frame, fetches reference windows over AXI4 with edge replication, filters them with the VP9 eight-tap filters in four lanes of two pipes each, and sends predicted pixels to reconstruction.

![Placed design](runs/placed.png)

The design is **not signed off**. It stands at the trial netlist: RTL complete, testbench passing, placed on its floorplan. Clock tree, routing, GDS and the full sign-off have not been run yet.

## Targets and measured results

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Throughput, design mix | 747 pixels per 1,000 cycles | 934 | bench `+test=workload` |
| Fetch-bound rate (8x8 compound) | reported | 492 | bench `+test=fetch_bound` |
| Bench on RTL | all runs pass | 12 of 12 | `signoff --only bench` |
| Mutants | 26 of 30, 14 of 20 control | pass | `signoff --only mutants` |
| Coverage | 90% lines and branches | pass | `signoff --only coverage` |
| Core clock, setup at SS after placement | within 50 ps of 1.0 ns | -27 ps WNS, -830 ps TNS | r02 |
| Control clock, setup at SS after placement | within 100 ps of 2.0 ns | +511 ps | r02 |
| Window read path after placement | positive | +28 ps (r01) | r01 |
| Outline | 2:1 rectangle | 342.7 x 171.7 um core | r02 |
| Starting utilization | 53% | 53.0% | r02 |
| SLVT share | at most 28% | 13.3% after placement | r02 |
| Planned size | about 50,000 cells | 122,727 synthesized (113,800 without buffers) | r02 |
| Insertion delay, skew, IR drop, DRC, LVS, hold at FF | see the specification | not run | |

The synthesized size is 2.4 times the plan; see `runs/r02_placement.rst`.

## Using the repository

Required tools: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator 5 and Python 3 with NumPy.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/ipe.toml --only lock,design,bench,mutants,coverage`, the flow through detailed placement with its constraint, macro and supply checks (`make ci-flow`), `signoff run signoff/ipe.toml --early` on the placed database, and `make check-floorplan`. It takes about 80 minutes on 8 cores, most of it in placement, against an aim of 20.

Other targets: `make synth`, `make floorplan`, `make place`, `make placed-timing`, `make check-selftest`. Results go to `build/ipe`; `build/` should be a link to a cache folder. `python3 tests/gen_cases.py` regenerates the bench cases in `tests/cases/`.

## Documents

- `doc/specification.rst`: behaviour, structure and budgets
- `doc/interface.rst`: ports, beats, registers and memory layouts
- `doc/implementation.rst`: floorplan, clocking and power plan
- `doc/verification.rst`: bench runs and what they cover
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/units/`: microarchitecture notes of each unit
- `runs/`: run table and records

## Open

- Clock tree, routing, GDS, full sign-off in both modes, scan stitching and the shift simulation, the four-state reset simulation and the kit-update ECO.
- Cell count 2.4 times the plan. The window unit alone is about 58,000 cells; the fetcher 23,000, the scaling unit 14,000 and the candidate builder 11,000.
- Flat timing across a hierarchy does not apply, since `ipe` is one flat level.
