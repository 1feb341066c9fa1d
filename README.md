# Firebrickle-IPE

Firebrickle-IPE is the VP9 inter-prediction engine of a streaming video decoder SoC, sized for 4K60 Profile 0 (8-bit 4:2:0) and implemented flat on ASAP7 at 1.0 GHz with 23 SRAM macros. It builds each block's motion vectors from its neighbours and the previous frame, fetches reference windows over AXI4 with edge replication, filters them with the VP9 eight-tap filters in four lanes of two pipes each, and sends predicted pixels to reconstruction.

![Routed design of run r08, with the supply straps above M4 hidden and the clock wiring in black: macro rows north and south, the logic band between, the clock entering at the southwest corner](runs/route.png)

The design is **not signed off**, and release 1.0 is not declared. The current RTL (commit `9127688`, every input registered at the boundary) was routed and signed off as run r08: 24 checks pass, DRC and LVS among them, and the static drop (1.25%) and the clock-pin slew (40.2 ps) now meet their limits. Setup at SS (-70.2 ps), hold at TT and FF (-34.6 ps), slew (142 to 194 pins) and one port register's skew at FF (50.7 ps against 50) remain, each in `signoff/pending`. The routed ECO round of `make close` repairs hold, slew and most of the setup miss (after its routing, in the flow's timing: setup -13.4 ps at SS with 30 endpoints, hold +9.7 ps at FF), and its route session, after a retry for DRT-1231 on a flop beside the new cells, routed the 1,505 changed nets clean in 61 minutes. The closed design is routed but not yet signed off. The kit-update ECO has run as a trial up to its routing.

## RTL freeze

The RTL was frozen at commit `b51fd86` (run r03). The one change since, commit `9127688`, registers every input at the boundary as the interface requires, because r07's worst setup paths started at `bp_valid` and `m_axi_wready`. An RTL change needs a reason from a report, a review finding or a failing test. At 53% starting utilization the RTL of `9127688` gives a core of 343.278 x 171.180 um (`CORE_AREA 2.160 2.160 345.438 173.340`) and a die of 347.598 x 175.500 um (61,003 um2, within the locked 61,060).

## Targets and measured results

Figures name their run. r08 is the current RTL, routed and signed off as the flow leaves it (`runs/r08_route_close.rst`); "r08 round" is the flow's timing of the ECO round on that database, one corner a session with its extraction, before the round's routing; "r08 closed" is the flow's timing of the routed result of the round, one corner a session with its own extraction (`make corner-timing`'s script), which equalled sign-off's at the round's baseline; r07 is the last sign-off of the RTL before the boundary registers. The kit-update column is the trial from r08's routed database before the round (derived Liberty and RC, before the ECO's own routing).

| Target | Required | Frozen design | Kit-update ECO | Run |
| --- | --- | --- | --- | --- |
| Throughput, design mix | 747 pixels per 1,000 cycles | 935 | no RTL change | sign-off bench, r08 |
| Fetch-bound rate (8x8 compound) | reported | 492 | no RTL change | r08 |
| Bench on RTL | all runs pass | 15 of 15 items | | r08 |
| Flag bound on `bp_hp_valid` (interface) | within 384 counted cycles | worst 55, checked in every run | | commit `9127688` |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30 (93.3%), 20 of 20 | | commit `9127688` |
| Coverage | 90% lines and branches | 99.65% lines, 99.40% branches | | commit `9127688` |
| Planned size by unit (specification, +10%) | every unit and the flat netlist within limit | pass: flat 113,357 against 113,700; statement of work's estimate 50,000 | | r08 |
| Setup WNS at SS, func | 0 ps | -70.2 ps, 180 endpoints, -1.76 ns (r08); -13.4 ps, 30 endpoints, -0.134 ns after the round, routed (r08 closed) | -90.2 ps before repair | r08 |
| Setup WNS at TT / FF, func | 0 ps | +122.8 / +171.8 ps (r08); TT +123.0 ps (r08 closed) | +117.5 / +168.8 ps | r08 |
| Hold WNS at SS / TT / FF, func | 0 ps | +3.5 / -20.6 / -34.6 ps (r08); SS +32.9, TT +20.8 ps (r08 closed); FF +10.2 ps before the round's routing (r08 round) | +2.4 / -21.6 / -35.7 ps before repair | r08 |
| Hold WNS at SS / TT / FF, shift | 0 ps | +1.1 / -20.6 / -34.6 ps (r08); FF +9.7 ps (r08 closed) | | r08 |
| Hold buffers | reported | 11,000 after the tree, 11,218 after the round | | r08 |
| Slew (Liberty, 320 ps) | no pin over | 158 / 142 / 194 pins at SS / TT / FF, worst 410 ps (r08); 0 (r08 round) | 173 / 157 / 209 pins before repair | r08 |
| Clock-pin slew at TT | at most 60 ps | 40.2 ps | 41.8 ps | r08 |
| Port-register skew, `clk_core` | at most 50 ps | 42.3 / 46.1 / 50.7 ps at SS / TT / FF | | r08 |
| Insertion delay, `clk_core` (specification) | at most 350 ps | mean arrival 388.7 / 308.0 / 267.1 ps at SS / TT / FF; after the tree 409.4 to 493.8 ps at SS | | r08 |
| Insertion delay, `clk_ctrl` | at most 420 ps | mean arrival 403.5 ps at SS; 461.4 to 470.3 ps after the tree | | r08 |
| Skew, every sink, SRAM pins included | at most 80 ps | 84.4 / 74.3 / 75.0 ps after the tree (placement parasitics) | | r08 |
| IR drop | at most 3% per rail | VDD 1.22%, VSS 1.25% | | r08 |
| Power, workload at TT | reported | 162.4 mW (clock 13.5, leakage 3.3) | | r08 |
| DRC (kit deck) / LVS | clean | 0 violations / pass | | r08 |
| Banned cells left | 0 | 0 (synthesis keeps them out) | 0 | r08 |
| Flow timing against sign-off, one corner a session | within about 10 ps | equal WNS at SS (-70.174 ps, hold +3.481 ps, 158 slew pins) | | r08 round |
| Detailed routing | 0 violations | 0, 835,337 um, 1,289,890 vias, 2 h 20 min on 12 threads (r08); the round's 1,505 nets 0, 836,419 um, 61 min on 14 threads (r08 closed) | | r08 |
| Detailed routing peak memory | within the machine's 48 GB | 46.6 GiB resident, about 1 GB in swap | | r08 |
| Outline | within 61,060 um2, 2:1 | die 347.598 x 175.500 um (61,003 um2) | | r08 |
| SLVT share | at most 28% | 12.1% after the round's sizing (16,132 of 132,976 cells) | | r08 round |
| Trial ECO under the derived kit (DR-6) | recorded | -7.0 ps setup WNS, -12.2 ps on the window read path (r07); -20.0 ps at SS on r08 | | r07, r08 |

Because `ipe` is one flat level, flat timing across a hierarchy does not apply.

## Using the repository

Required tools: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator 5 and Python 3 with NumPy.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/ipe.toml --only lock,design,bench,mutants,coverage` beside the flow through global placement, which places without the timing loop and then runs its constraint, macro and supply checks (`make ci-flow`; the supply check legalizes a copy in memory), then `signoff run signoff/ipe.toml --early` on the globally placed database and `make check-floorplan`. CI took 24 minutes (1,462 s) on this machine from a clean checkout of commit `e59d2a5`, against 86 minutes before and an aim of 20. Synthesis takes about 10 minutes of it and global placement without the timing loop 4; the rest is the in-memory legalization for the supply check and the early sign-off. The sign-off of the sources (about 6 minutes) runs beside the flow.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make cts-resume`, `make route`, `make finish`, `make close` (the routed ECO round: hold, slew, clock-pin slew and setup by sizing, one corner a session, then the changed nets routed again), `make eco` (the kit-update ECO from the closed design), `make eco-checks`, `make excerpts RUN=NAME` (worst paths of the last sign-off for a run record), `make placed-timing`, `make corner-timing` (the flow's slack of the routed design, one corner a session), `make views` (hand-off views), `make picture`, `make unit-size`, `make check-selftest`, `make kit-update`, `make trial-eco`. Results go to `build/ipe`; `build/` should be a link to a cache folder. `python3 tests/gen_cases.py` regenerates the bench cases in `tests/cases/`.

`make signoff` runs `signoff run signoff/ipe.toml` on the final design (the `closed` variant that `make close` writes) and the project's own checks beside it (logs in `build/signoff/`); `RECORD=1` also writes the run's figures to `runs/signoff.csv`, and `SIGNOFF_JOBS` sets its cores (8). Another build is judged with `signoff run signoff/ipe.toml -D results=FOLDER`, and the kit-update ECO with `signoff run signoff/ipe_eco.toml`; both include `signoff/ipe_common.toml`, so they share modes, ports, crossings and feed points. Open sign-off items stand in `signoff/pending` with their figures. The own checks are each seen to fail on a bad input by their self-tests:

| Check | Target | Self-test |
| --- | --- | --- |
| Outline, utilization, macro rows, orientation, channels, pin sides, routing layers, scan flops, SLVT share | `make check-floorplan` | `make check-selftest` |
| Insertion delay and skew at every sink, SRAM clock pins included, at SS, TT and FF | `make check-clocks` | `SELFTEST=1` on `scripts/check_clocks.tcl` |
| Cell count by unit against the specification's planned size | `make check-size` | `python3 scripts/check_size.py --selftest` |
| Hand-off views exist and name the ports, corners ordered | `make views-check` | `make views-check-selftest` |
| Scan shift through every chain of the final netlist | `make check-scan` | `python3 scripts/gate_scan_shift.py --selftest` |
| Four-state reset of the control outputs | `make check-reset` | `python3 scripts/gate_reset_x.py --selftest` |
| Kit-update derivation and trial ECO | `make kit-update`, `make trial-eco` | `make kit-update-selftest`, `make trial-eco-selftest` |
| Kit-update ECO: no banned cell left, outline, pins and macros equal to the frozen design, under 10% of cells changed; clocks and floorplan on the ECO | `make eco-checks` | `make eco-checks-selftest` |
| Decompositions of the four-input cells against Liberty | `make eco-structures` | `SELFTEST=1` on `flow/kit_eco.tcl` |
| ECO round figures, every session finished and every unchanged net with parasitics | `make close` | `make eco-selftest` |

## Documents

- `doc/specification.rst`: behaviour, structure and budgets
- `doc/interface.rst`: ports, beats, registers and memory layouts
- `doc/implementation.rst`: floorplan, clocking, scan and power plan
- `doc/integration.rst`: placing, connecting and timing the block at the top
- `doc/kit_update.rst`: the derived kit and the trial ECO
- `doc/verification.rst`: bench runs and what they cover
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/units/`: microarchitecture notes of each unit
- `runs/`: run table and records

## Open

- The sign-off of the closed design (routed clean after the round, 0 violations). Until then the sign-off figures are those of r08 as the flow leaves it, and the closed design's are the flow's, one corner a session.
- Setup at SS: -70.2 ps in r08, led by the synchronized core reset, which the tree clocks late and whose net crosses the die through a buffer tree, and by the lanes' tap offset register with 95 loads. The round's sizing reaches -7.0 ps in the flow's timing; the causes need a change in the next build.
- Hold: the tree stage repairs to a 20 ps margin with two corners in one session (11,000 buffers in r08); the round closes the rest with 217 buffers in the flow's timing.
- Port-register skew at FF: 50.7 ps at one register against 50.
- Clock tree: the planned M5/M6 trunk is not built. `clk_core` insertion reaches 493.8 ps at SS after r08's tree (350 allowed), skew 84.4 ps (80), and `clk_ctrl` 470.3 ps (420).
- The kit-update ECO from the closed design, its sign-off and its views; `make signoff` as one chain from a clean checkout; release 1.0.
- CI's time is above the aim of 20 minutes.
