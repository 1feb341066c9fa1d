# Firebrickle-IPE

Firebrickle-IPE is the VP9 inter-prediction engine of a streaming video decoder SoC, sized for 4K60 Profile 0 (8-bit 4:2:0) and implemented flat on ASAP7 at 1.0 GHz with 23 SRAM macros. It builds each block's motion vectors from its neighbours and the previous frame, fetches reference windows over AXI4 with edge replication, filters them with the VP9 eight-tap filters in four lanes of two pipes each, and sends predicted pixels to reconstruction.

![Routed design of run r07, with the supply straps above M4 hidden and the clock wiring in black: macro rows north and south, the logic band between, the clock entering at the southwest corner](runs/route.png)

The design is **not signed off**. The last full sign-off is r07, on the RTL before the boundary registers: `make signoff RECORD=1` on the routed design in both modes passed 24 checks, DRC (0) and LVS among them, and missed setup at SS (-54.6 ps), hold (-48.6 ps at FF), slew, clock-pin slew (61.7 ps against 60) and the drop on VSS (3.70%). Since then every input is registered at the boundary (commit `9127688`), the chains are stitched by clock-gate group, the supply connection is stated in the specification and the mesh above M7 made denser. r08 builds that design through global routing without overflow, with no failing path left at a port; it is not yet routed or signed off. Each open sign-off item stands in `signoff/pending` with its r07 figure.

## RTL freeze

The RTL was frozen at commit `b51fd86` (run r03). The one change since, commit `9127688`, registers every input at the boundary as the interface requires, because r07's worst setup paths started at `bp_valid` and `m_axi_wready`. An RTL change needs a reason from a report, a review finding or a failing test. At 53% starting utilization the RTL of `9127688` gives a core of 343.278 x 171.180 um (`CORE_AREA 2.160 2.160 345.438 173.340`) and a die of 347.598 x 175.500 um (61,003 um2, within the locked 61,060).

## Targets and measured results

Figures name their run: r07 is the full sign-off of the routed design before the boundary registers; r07t is the flow's timing of that layout; r08 is the current RTL through global routing (flow timing, not extracted). The kit-update ECO has not been run on a routed database of the current design, so it has no column yet.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Throughput, design mix | 747 pixels per 1,000 cycles | 935 | bench `+test=workload`, commit `9127688` |
| Fetch-bound rate (8x8 compound) | reported | 492 | bench `+test=fetch_bound` |
| Bench on RTL | all runs pass | 15 of 15 items | commit `9127688` |
| Flag bound on `bp_hp_valid` (interface) | within 384 counted cycles | worst 55, checked in every run | commit `9127688` |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30 (93.3%), 20 of 20 | commit `9127688` |
| Coverage | 90% lines and branches | 99.65% lines, 99.40% branches | commit `9127688` |
| Size against 1.5 times the locked ceiling | at most 150,000 logic cells | pass, 122,557 cells | r07 |
| Planned size by unit (specification, +10%) | every unit and the flat netlist within limit | pass: flat 113,357 against 113,700; statement of work's estimate 50,000 | r08 |
| Scan shift through every chain, routed netlist | every chain returns its pattern | 16 of 16 | r07 |
| Four-state reset, routed netlist | no control output unknown | pass, 14 outputs | r07 |
| Setup WNS at SS / TT / FF, func, extracted | 0 ps | -54.6 / +63.5 / +128.0 ps (333 endpoints, -6.24 ns at SS) | r07 |
| Setup WNS at SS, global-route parasitics | 0 ps | -49.6 ps, 579 endpoints, -9.39 ns; no failing path from a port | r08 |
| Hold WNS at SS / TT / FF, func (shift the same) | 0 ps | -17.6 / -36.9 / -48.6 ps (TNS -0.09 / -1.27 / -3.93 ns) | r07 |
| Hold WNS at SS / TT / FF, global-route parasitics | 0 ps | -0.1 / -25.1 / -40.2 ps | r08 |
| Flow timing against sign-off, one corner a session | within about 10 ps | equal WNS in both modes at SS, TT and FF; shift hold TNS within 0.1 ns | r07t |
| Hold buffers | reported | 8,862 (r07), 10,688 (r08) | r07, r08 |
| Setup WNS at SS, shift | 0 ps | +982.1 ps | r07 |
| Slew (Liberty, 320 ps) | no pin over | 127 / 126 / 185 pins over at SS / TT / FF, worst 395 ps | r07 |
| Clock-pin slew at TT | at most 60 ps | 61.7 ps at 2 flops | r07 |
| Insertion delay, `clk_core` | at most 350 ps | r07 routed: 328.6 to 416.7 ps at SS, 265.6 to 338.1 at TT, 227.5 to 301.4 at FF; r08 after the tree: 409.4 to 493.8 / 328.8 to 403.1 / 284.5 to 359.6 ps | r07, r08 |
| Insertion delay, `clk_ctrl` | at most 420 ps | r07: 405.9 to 419.9 ps at SS; r08: 461.4 to 470.3 ps | r07, r08 |
| Skew, every sink, SRAM pins included | at most 80 ps | `clk_core` 88.1 / 72.5 / 73.9 ps at SS / TT / FF (r07), 84.4 / 74.3 / 75.0 ps (r08) | r07, r08 |
| IR drop | at most 3% per rail | VSS 3.70%, VDD 2.63% (r07); with the new bump model and mesh on r07's placement, VSS 1.25% and VDD 1.27% (estimate) | r07 |
| Power, workload at TT | reported | 161.9 mW (SRAMs 130.6, clock 12.8, leakage 3.3) | r07 |
| DRC (kit deck) / LVS | clean | 0 violations / pass | r07 |
| Trial ECO under the derived kit (DR-6) | recorded | -7.0 ps setup WNS, -12.2 ps on the window read path | r07 |
| Window read path, routed (DR-8) | positive | +36.7 ps at SS | r07 |
| Global routing overflow | 0 | 0 | r07, r08 |
| Detailed routing violations | 0 | 0, 880,332 um of wire, 1,353,325 vias | r07 |
| Detailed routing peak memory | within the machine's 48 GB | 47.5 GB at 14 threads, set by the design rather than the threads | r07, r08 |
| Outline | within 61,060 um2, 2:1 | die 347.598 x 175.500 um (61,003 um2) | r08 |
| Starting utilization | 53% | 53.0% (56.6% after routing in r07) | r07 |
| SLVT share | at most 28% | 11.1% on the final design | r07 |

Because `ipe` is one flat level, flat timing across a hierarchy does not apply.

## Using the repository

Required tools: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator 5 and Python 3 with NumPy.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/ipe.toml --only lock,design,bench,mutants,coverage` beside the flow through global placement, which places without the timing loop and then runs its constraint, macro and supply checks (`make ci-flow`; the supply check legalizes a copy in memory), then `signoff run signoff/ipe.toml --early` on the globally placed database and `make check-floorplan`. It took 34 minutes (2,025 s) on this machine from a clean checkout of commit `178d287`, against 86 minutes before and an aim of 20. Synthesis takes 10 minutes of it and global placement without the timing loop 4 (45 with it); the checks after placement take about 15, most of it the in-memory legalization for the supply check and the early sign-off. The sign-off of the sources (about 6 minutes) runs beside the flow.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make cts-resume`, `make route`, `make finish`, `make placed-timing`, `make corner-timing` (the flow's slack of the routed design, one corner a session), `make views` (hand-off views), `make picture`, `make unit-size`, `make check-selftest`, `make kit-update`, `make trial-eco`. Results go to `build/ipe`; `build/` should be a link to a cache folder. `python3 tests/gen_cases.py` regenerates the bench cases in `tests/cases/`.

`make signoff` runs `signoff run signoff/ipe.toml` on the final design and the project's own checks beside it (logs in `build/signoff/`); `RECORD=1` also writes the run's figures to `runs/signoff.csv`, and `SIGNOFF_JOBS` sets its cores (8). Another build is judged with `signoff run signoff/ipe.toml -D results=FOLDER`. Open sign-off items stand in `signoff/pending` with their figures. The own checks are each seen to fail on a bad input by their self-tests:

| Check | Target | Self-test |
| --- | --- | --- |
| Outline, utilization, macro rows, orientation, channels, pin sides, routing layers, scan flops, SLVT share | `make check-floorplan` | `make check-selftest` |
| Insertion delay and skew at every sink, SRAM clock pins included, at SS, TT and FF | `make check-clocks` | `SELFTEST=1` on `scripts/check_clocks.tcl` |
| Cell count by unit against the specification's planned size | `make check-size` | `python3 scripts/check_size.py --selftest` |
| Hand-off views exist and name the ports, corners ordered | `make views-check` | `make views-check-selftest` |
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

- Routing, extraction and sign-off of the current RTL (r08 reached global routing). The README's r07 figures are those of the RTL before the boundary registers.
- Setup at SS: -49.6 ps at r08's global route, led by the synchronized core reset, which is launched 43 ps late and crosses the die through a buffer tree, and by the lanes' tap offset register with 95 loads.
- Hold: the tree stage repairs to a 20 ps margin with two corners in one session and inserted 10,688 buffers in r08; the repair on the routed database, one corner a session with sign-off's parasitics, is not yet part of the flow.
- Slew (126 to 185 pins over 320 ps in r07) and clock-pin slew (61.7 ps at two flops): no repair has seen the routed nets.
- Clock tree: the planned M5/M6 trunk is not built. `clk_core` insertion reaches 493.8 ps at SS after r08's tree (350 allowed), skew 84.4 ps (80), and `clk_ctrl` 470.3 ps (420).
- IR drop: the new bump model and mesh give 1.25% on VSS on r07's placement as an estimate; no full run has confirmed it.
- The kit-update ECO on the routed database, its sign-off and its views, and release 1.0.
- CI's time is above the aim of 20 minutes.
