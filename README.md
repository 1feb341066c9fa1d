# Firebrickle-IPE

Firebrickle-IPE is the VP9 inter-prediction engine of a streaming video decoder SoC, sized for 4K60 Profile 0 (8-bit 4:2:0) and implemented flat on ASAP7 at 1.0 GHz with 23 SRAM macros. It builds each block's motion vectors from its neighbours and the previous frame, fetches reference windows over AXI4 with edge replication, filters them with the VP9 eight-tap filters in four lanes of two pipes each, and sends predicted pixels to reconstruction.

![Design after the clock tree, run r03](runs/cts.png)

The design is **not signed off**. Its first full pass is routed: scan chains are stitched, the clock tree is built, global routing has no overflow and detailed routing ends with no violation (runs r03 and r04). The final report, the GDS and the full sign-off of both modes have not been run yet.

## RTL freeze

The RTL is frozen at commit `b51fd86`, which takes the candidate builder's clock gates off the unit's own gate (run r03). From here on an RTL change needs a reason from a report, a review finding or a failing test. At 53% starting utilization the frozen RTL gives a core of 342.522 x 171.720 um (`CORE_AREA 2.160 2.160 344.682 173.880`) and a die of 346.842 x 176.040 um.

## Targets and measured results

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Throughput, design mix | 747 pixels per 1,000 cycles | 934 | bench `+test=workload` |
| Fetch-bound rate (8x8 compound) | reported | 492 | bench `+test=fetch_bound` |
| Bench on RTL | all runs pass | 12 of 12 | `signoff --only bench` |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30 (93.3%), 20 of 20 | `signoff --only mutants` |
| Coverage | 90% lines and branches | 99.65% lines, 99.41% branches | `signoff --only coverage` |
| Size against 1.5 times the locked ceiling | at most 150,000 logic cells | pass, 122,727 cells | `signoff --only size` |
| Planned size | about 50,000 cells | 113,823 without buffers and ties (2.28 times), fails `make check-size` | r02 |
| Core clock, setup at SS after the tree | 0 ps | -12.4 ps WNS (placement parasitics) | r03 |
| Hold after the tree | 0 ps | -226.6 ps WNS, misses at the `u_mvp` SRAM inputs | r03 |
| Insertion delay, `clk_core` | at most 350 ps | 534 to 815 ps at SS, 331 to 600 ps at FF | r03 |
| Insertion delay, `clk_ctrl` | at most 420 ps | 625 to 634 ps at SS, 417 to 424 ps at FF | r03 |
| Skew | at most 80 ps | 281 ps (`clk_core`), 9 ps (`clk_ctrl`) | r03 |
| Early sign-off after the tree (lock, taps, sdc, constrained, exceptions) | pass, both modes | pass | r03 |
| Trial ECO under the derived kit, after the tree (DR-6) | recorded | -7.4 ps setup WNS, -17.6 ps on the window read path | r03 |
| Window read path after the tree, SS (DR-8) | positive | -0.3 ps, 127 ps of it from the late SRAM clock | r03 |
| Global routing overflow | 0 | 0 | r04 |
| Detailed routing violations | 0 | 0, 898,551 um of wire, 1,385,982 vias | r04 |
| Outline | 2:1 rectangle | 342.7 x 171.7 um core | r02 |
| Starting utilization | 53% | 53.0% | r02 |
| SLVT share | at most 28% | 13.3% after placement | r02 |
| Routed timing, trial ECO on the routed design, IR drop, DRC, LVS, power | see the specification | not run | |

Because `ipe` is one flat level, flat timing across a hierarchy does not apply.

## Using the repository

Required tools: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator 5 and Python 3 with NumPy.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/ipe.toml --only lock,design,bench,mutants,coverage`, the flow through detailed placement with its constraint, macro and supply checks (`make ci-flow`), `signoff run signoff/ipe.toml --early` on the placed database, and `make check-floorplan`. It took 86 minutes (5,146 s) on this machine at the trial netlist, most of it in placement, against an aim of 20.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make cts-resume`, `make route`, `make finish`, `make placed-timing`, `make check-selftest`, `make kit-update`, `make trial-eco`. Results go to `build/ipe`; `build/` should be a link to a cache folder. `python3 tests/gen_cases.py` regenerates the bench cases in `tests/cases/`.

`make signoff` runs `signoff run signoff/ipe.toml` on the final design, then the project's own checks, each of which is seen to fail on a bad input by its self-test:

| Check | Target | Self-test |
| --- | --- | --- |
| Outline, utilization, macro rows, orientation, channels, pin sides, routing layers, scan flops, SLVT share | `make check-floorplan` | `make check-selftest` |
| Insertion delay and skew at every sink, SRAM clock pins included, at SS, TT and FF | `make check-clocks` | `SELFTEST=1` on `scripts/check_clocks.tcl` |
| Cell count against the planned 50,000 | `make check-size` | `python3 scripts/check_size.py --selftest` |
| Scan shift through every chain of the final netlist | `make check-scan` | `python3 scripts/gate_scan_shift.py --selftest` |
| Four-state reset of the control outputs | `make check-reset` | `python3 scripts/gate_reset_x.py --selftest` |
| Kit-update derivation and trial ECO | `make kit-update`, `make trial-eco` | `make kit-update-selftest`, `make trial-eco-selftest` |

## Documents

- `doc/specification.rst`: behaviour, structure and budgets
- `doc/interface.rst`: ports, beats, registers and memory layouts
- `doc/implementation.rst`: floorplan, clocking, scan and power plan
- `doc/kit_update.rst`: the derived kit and the trial ECO
- `doc/verification.rst`: bench runs and what they cover
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/units/`: microarchitecture notes of each unit
- `runs/`: run table and records

## Open

- The final report, the GDS and the full sign-off of both modes (`make signoff`), with every miss listed in `signoff/pending`. The routed design is built from the RTL before the freeze, so the next pass starts again from synthesis.
- Clock tree: insertion and skew miss their targets (r03). The planned trunk on M5 and M6 is not built, and the SRAM clock pins of `u_mvp` hang on leaves up to 119 um away, which also costs hold at their inputs.
- Cell count 2.28 times the plan. The window unit alone is about 58,000 cells; the fetcher 23,000, the scaling unit 14,000 and the candidate builder 11,000.
- The trial ECO under the derived kit has run after the tree only (DR-6), and the window read path has no routed slack yet (DR-8).
