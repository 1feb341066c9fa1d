# Firebrickle-IPE

Firebrickle-IPE is the VP9 inter-prediction engine of a streaming video decoder SoC, sized for 4K60 Profile 0 (8-bit 4:2:0) and implemented flat on ASAP7 at 1.0 GHz with 23 SRAM macros. It builds each block's motion vectors from its neighbours and the previous frame, fetches reference windows over AXI4 with edge replication, filters them with the VP9 eight-tap filters in four lanes of two pipes each, and sends predicted pixels to reconstruction.

![Routed design, run r07](runs/route.png)

The design is **not signed off**. The frozen RTL was placed without the routability loop, given its clock tree with late branches trimmed and early clock gates padded, routed with no violation and taken through the final report, the GDS and `make signoff RECORD=1` in both modes (r07): 24 checks pass, among them DRC (0), LVS, equivalence, the RTL match, gate-level simulation, crossings, power and routing; `record` failed only on a stale pending row for itself, since removed; setup at SS (-54.6 ps), hold (-48.6 ps at FF), slew, clock-pin slew (61.7 ps against 60) and the drop on VSS (3.70%) stay open, each in `signoff/pending` with its figure. Of the own checks, insertion and skew at SS and the cell count fail.

## RTL freeze

The RTL is frozen at commit `b51fd86`, which takes the candidate builder's clock gates off the unit's own gate (run r03). From here on an RTL change needs a reason from a report, a review finding or a failing test. At 53% starting utilization the frozen RTL gives a core of 342.522 x 171.720 um (`CORE_AREA 2.160 2.160 344.682 173.880`) and a die of 346.842 x 176.040 um.

## Targets and measured results

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Throughput, design mix | 747 pixels per 1,000 cycles | 934 | bench `+test=workload` |
| Fetch-bound rate (8x8 compound) | reported | 492 | bench `+test=fetch_bound` |
| Bench on RTL | all runs pass | 15 of 15 items | r07 |
| Scan shift through every chain, routed netlist | every chain returns its pattern | 16 of 16 (15 of 830 or 831 flops, one of 701) | r07 |
| Four-state reset, routed netlist | no control output unknown | pass, 14 outputs | r07 |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30 (93.3%), 20 of 20 | r07 |
| Coverage | 90% lines and branches | 99.65% lines, 99.41% branches | r07 |
| Size against 1.5 times the locked ceiling | at most 150,000 logic cells | pass, 122,557 cells | r07 |
| Planned size | about 50,000 cells | 113,651 without buffers and ties (2.27 times), fails `make check-size` | r07 |
| Setup WNS at SS / TT / FF, func, sign-off on the extracted layout | 0 ps | -54.6 / +63.5 / +128.0 ps (333 endpoints, -6.24 ns at SS) | r07 |
| Hold WNS at SS / TT / FF, func (shift the same) | 0 ps | -17.6 / -36.9 / -48.6 ps (TNS -0.09 / -1.27 / -3.93 ns; shift -0.39 / -2.13 / -5.20 ns) | r07 |
| Setup WNS at SS, shift | 0 ps | +982.1 ps | r07 |
| Slew (Liberty, 320 ps) | no pin over | 127 / 126 / 185 pins over at SS / TT / FF, worst 395 ps | r07 |
| Clock-pin slew at TT | at most 60 ps | 61.7 ps at 2 flops | r07 |
| Insertion delay, `clk_core` | at most 350 ps | 328.6 to 416.7 ps at SS (fails), 265.6 to 338.1 at TT, 227.5 to 301.4 at FF (`make check-clocks`, flow's extraction) | r07 |
| Insertion delay, `clk_ctrl` | at most 420 ps | 405.9 to 419.9 ps at SS, 318.0 to 331.3 at TT, 272.1 to 285.6 at FF | r07 |
| Skew | at most 80 ps | `clk_core` 88.1 / 72.5 / 73.9 ps at SS / TT / FF at every sink, SRAM pins included (fails at SS); `clk_ctrl` 14.1 / 13.3 / 13.5 ps | r07 |
| SRAM clock pins against the flops' mean arrival | near the mean | -29.0 to +66.7 ps after the branch trim and pads, the four late ones at u_mvp (flow, placement parasitics); within 42 ps on the builder's tree (r05); hung on the nearest leaf they gave 281 ps of skew (r03) | r07, r05, r03 |
| IR drop | at most 3% per rail | VSS 3.70% (25.9 mV) at the northwest SRAM; VDD within 3% | r07 |
| Power, workload at TT | reported | 161.9 mW (SRAMs 130.6, clock 12.8, leakage 3.3) | r07 |
| DRC (kit deck) / LVS | clean | 0 violations / pass | r07 |
| Early sign-off after the tree (lock, taps, sdc, constrained, exceptions) | pass, both modes | pass | r03 |
| Trial ECO under the derived kit (DR-6) | recorded | routed: -7.0 ps setup WNS, -12.2 ps on the window read path (r07); -7.2 and -13.8 ps on the r04 layout (r05a) | r07, r05a |
| Window read path, routed (DR-8) | positive | +36.7 ps at SS (`make trial-eco`, OpenRCX); -38.9 / +148.4 / +241.9 ps at SS / TT / FF on the r04 layout | r07, r05a |
| Global routing overflow | 0 | 0 | r07 |
| Detailed routing violations | 0 | 0, 880,332 um of wire, 1,353,325 vias | r07 |
| Outline | 2:1 rectangle | 342.5 x 171.7 um core, die 346.8 x 176.0 um | r07 |
| Starting utilization | 53% | 53.0% (56.6% after routing) | r02, r07 |
| SLVT share | at most 28% | 11.1% on the final design (`make check-floorplan`) | r07 |

The r07 figures are those of the frozen design; the r05a figures come from the layout built before the RTL freeze.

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

- Setup at SS: -54.6 ps, 333 endpoints, the worst paths from the `bp_valid` and `m_axi_wready` ports into `u_bp_in` and the write-back unit (r07).
- Hold: -17.6 / -36.9 / -48.6 ps at SS / TT / FF, at scan inputs of `u_scale` and `u_mvp` that follow fetcher flops in their chains. The flow, with both corners loaded, reported -125.8 ps at a `clk_ctrl` scan input instead, which sign-off does not show (r07). A scripted hold ECO on the routed database is the planned fix.
- Slew: 126 to 185 pins over 320 ps, worst 395 ps (r07). The router's own repair, skipped for run time, is the likely fix.
- Four of the seven `u_mvp` SRAM clock pins arrive 53 to 67 ps after the flops' mean, since the padding of the unit's clock gate made its branch later (r07).
- Clock tree: at SS `clk_core` insertion reaches 416.7 ps against 350 and skew 88.1 ps against 80; TT and FF meet both. The planned trunk on M5 and M6 is not built, and the builder's delay chains are trimmed and its early gates padded by a script.
- IR drop on VSS (3.70%) at the northwest SRAM, beyond the last row of feed points; the grid over the corner macros needs a floorplan run.
- Cell count 2.27 times the plan. The window unit alone is about 58,000 cells; the fetcher 23,000, the scaling unit 14,000 and the candidate builder 11,000.
