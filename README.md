# Firebrickle-IPE

Firebrickle-IPE is the VP9 inter-prediction engine of a streaming video decoder SoC, sized for 4K60 Profile 0 (8-bit 4:2:0) and implemented flat on ASAP7 at 1.0 GHz with 23 SRAM macros. It builds each block's motion vectors from its neighbours and the previous frame, fetches reference windows over AXI4 with edge replication, filters them with the VP9 eight-tap filters in four lanes of two pipes each, and sends predicted pixels to reconstruction.

![Routed design, run r07](runs/route.png)

The design is **not signed off**. The first full pass, built from the RTL before the freeze, was routed with no violation (r04) and taken through the final report, the GDS and the whole sign-off in both modes (r05a): 23 checks pass, among them DRC, LVS, equivalence, the RTL match, gate-level simulation, crossings, power and the routing rules; slack, slew, clock-pin slew and the drop on VSS miss, and each miss is listed in `signoff/pending` with its figure. The frozen RTL is placed without the routability loop (r06) and has its clock tree, with late branches trimmed and early clock gates padded after the builder (r07): setup after the tree is -29.8 ps, global routing has no overflow, and detailed routing ends with no violation (880,332 um of wire). Its final report and `make signoff` are in progress (r07).

## RTL freeze

The RTL is frozen at commit `b51fd86`, which takes the candidate builder's clock gates off the unit's own gate (run r03). From here on an RTL change needs a reason from a report, a review finding or a failing test. At 53% starting utilization the frozen RTL gives a core of 342.522 x 171.720 um (`CORE_AREA 2.160 2.160 344.682 173.880`) and a die of 346.842 x 176.040 um.

## Targets and measured results

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Throughput, design mix | 747 pixels per 1,000 cycles | 934 | bench `+test=workload` |
| Fetch-bound rate (8x8 compound) | reported | 492 | bench `+test=fetch_bound` |
| Bench on RTL | all runs pass | 15 of 15 items | r05a |
| Scan shift through every chain, routed netlist | every chain returns its pattern | 16 of 16 (15 of 830 or 831 flops, one of 701) | r05a |
| Four-state reset, routed netlist | no control output unknown | pass, 14 outputs | r05a |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30 (93.3%), 20 of 20 | `signoff --only mutants` |
| Coverage | 90% lines and branches | 99.65% lines, 99.41% branches | `signoff --only coverage` |
| Size against 1.5 times the locked ceiling | at most 150,000 logic cells | pass, 122,727 cells | `signoff --only size` |
| Planned size | about 50,000 cells | 113,823 without buffers and ties (2.28 times), fails `make check-size` | r02 |
| Setup WNS at SS / TT / FF, func, sign-off on the extracted layout | 0 ps | -81.3 / +86.9 / +145.0 ps (609 endpoints, -12.12 ns at SS) | r05a |
| Hold WNS at SS / TT / FF, func (shift the same) | 0 ps | -59.8 / -74.9 / -87.2 ps | r05a |
| Setup WNS at SS, shift | 0 ps | +982.3 ps | r05a |
| Slew (Liberty, 320 ps) | no pin over | 224 pins over at SS, worst 508 ps | r05a |
| Clock-pin slew at TT | at most 60 ps | 227 ps at 28 flops | r05a |
| Insertion delay, `clk_core` | at most 350 ps | 490.8 to 709.1 ps at SS, 370.1 to 581.1 at TT, 307.9 to 515.2 at FF (`make check-clocks`, extracted) | r05a |
| Insertion delay, `clk_ctrl` | at most 420 ps | 582.5 to 596.8 ps at SS, 455.2 to 468.8 at TT, 389.2 to 402.7 at FF | r05a |
| Skew | at most 80 ps | `clk_core` 218.3 / 211.0 / 207.3 ps at SS / TT / FF at every sink, SRAM pins included; `clk_ctrl` 14.3 / 13.6 / 13.5 ps | r05a |
| SRAM clock pins against the flops' mean arrival | near the mean | within 42 ps on the frozen design's tree (SS, placement parasitics); hung on the nearest leaf they gave 281 ps of skew (r03) | r05, r03 |
| IR drop | at most 3% per rail | VSS 3.69% (25.8 mV) at the northwest SRAM; VDD within 3% | r05a |
| Power, workload at TT | reported | 162.1 mW (SRAMs 130.6, clock 12.7, leakage 3.3) | r05a |
| DRC (kit deck) / LVS | clean | 0 violations / pass | r05a |
| Early sign-off after the tree (lock, taps, sdc, constrained, exceptions) | pass, both modes | pass | r03 |
| Trial ECO under the derived kit (DR-6) | recorded | routed: -7.2 ps setup WNS, -13.8 ps on the window read path (r05a); after the tree: -7.4 and -17.6 ps (r03) | r05a, r03 |
| Window read path, routed, SS / TT / FF (DR-8) | positive | -38.9 / +148.4 / +241.9 ps | r05a |
| Global routing overflow | 0 | 0 | r04 |
| Detailed routing violations | 0 | 0, 898,551 um of wire, 1,385,982 vias | r04 |
| Outline | 2:1 rectangle | 342.7 x 171.7 um core, die 347.0 x 176.0 um | r02 |
| Starting utilization | 53% | 53.0% (57.2% after routing) | r02, r05a |
| SLVT share | at most 28% | 13.3% after placement | r02 |

The r05a figures come from the layout built before the RTL freeze.

Because `ipe` is one flat level, flat timing across a hierarchy does not apply.

## Using the repository

Required tools: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator 5 and Python 3 with NumPy.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/ipe.toml --only lock,design,bench,mutants,coverage`, the flow through detailed placement with its constraint, macro and supply checks (`make ci-flow`), `signoff run signoff/ipe.toml --early` on the placed database, and `make check-floorplan`. It took 86 minutes (5,146 s) on this machine at the trial netlist, most of it in placement, against an aim of 20.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make cts-resume`, `make route`, `make finish`, `make placed-timing`, `make check-selftest`, `make kit-update`, `make trial-eco`. Results go to `build/ipe`; `build/` should be a link to a cache folder. `python3 tests/gen_cases.py` regenerates the bench cases in `tests/cases/`.

`make signoff` runs `signoff run signoff/ipe.toml` on the final design and the project's own checks beside it (logs in `build/signoff/`); `RECORD=1` also writes the run's figures to `runs/signoff.csv`, and `SIGNOFF_JOBS` sets its cores (8). Another build is judged with `signoff run signoff/ipe.toml -D results=FOLDER`. Open sign-off items stand in `signoff/pending` with their figures. The own checks are each seen to fail on a bad input by their self-tests:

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

- `make signoff` on the frozen design (r07). Until it has run, the misses in `signoff/pending` carry the figures of r05a, the sign-off of the layout from before the freeze.
- Hold after the tree on the frozen design. Timed at FF alone it is -47.0 ps (TNS -3.92 ns), at scan inputs of `u_scale` and `u_mvp` that follow fetcher flops in their chains; the flow, with both corners loaded, reports -125.8 ps at a `clk_ctrl` scan input that FF alone does not show (r07). A scripted hold ECO on the routed database is the planned fix.
- Four of the seven `u_mvp` SRAM clock pins arrive 53 to 67 ps after the flops' mean, since the padding of the unit's clock gate made its branch later (r07).
- Clock tree: insertion and skew miss their targets. The planned trunk on M5 and M6 is not built, and the builder's delay chain ahead of the control gate is trimmed by a script.
- IR drop on VSS (3.69%) at the northwest SRAM, beyond the last row of feed points; the grid over the corner macros needs a floorplan run.
- Cell count 2.28 times the plan. The window unit alone is about 58,000 cells; the fetcher 23,000, the scaling unit 14,000 and the candidate builder 11,000.
- `runs/signoff.csv` is not written yet, so sign-off's `record` check fails until `make signoff RECORD=1` runs on the frozen design.
