# Firebrickle-IPE

Firebrickle-IPE is the VP9 inter-prediction engine of a streaming video decoder SoC, sized for 4K60 Profile 0 (8-bit 4:2:0) and implemented flat on ASAP7 at 1.0 GHz with 23 SRAM macros. It builds each block's motion vectors from its neighbours and the previous frame, fetches reference windows over AXI4 with edge replication, filters them with the VP9 eight-tap filters in four lanes of two pipes each, and sends predicted pixels to reconstruction.

![Routed design of run r08c (the closed design), with the supply straps above M4 hidden and the clock wiring in black: macro rows north and south, the logic band between, the clock entering at the southwest corner](runs/route.png)

The design is **not signed off**, and release 1.0 is not declared. The last routed and signed-off build is r08c (RTL `9127688`), repaired by the routed ECO round of `make close` (`runs/r08_route_close.rst`): 25 checks pass, DRC and LVS among them, and hold is met at every corner in both modes. Setup at SS (-13.4 ps, 30 endpoints), slew on one scan-enable net (35 pins, worst 349 ps) and one port register's skew at FF (50.9 ps against 50) remain, each in `signoff/pending` with its cause. The kit-update ECO of r08c (r08e, `runs/r08e_kit_eco.rst`) replaced no cell, since the frozen design holds none of the banned ones, repaired the raised wire capacitance in one routed round (233 cells changed, 0.17%) and was signed off with the derived kit: 26 checks pass, the outline, pins, ports and logic equal the frozen design's, and setup at SS (-27.6 ps, 22 endpoints), slew at SS (2 pins, 325 ps) and the same port register's skew at FF (51.2 ps) remain.

The RTL has since changed for setup at SS (commit `643bac2`, run r09, `runs/r09_setup_rtl.rst`), with r08c's sign-off as the reason, and the round of `make close` now moves port registers for skew, splits the nets it adds that the placement estimate puts over the slew limit, and sizes for setup with a 20 ps margin. r09 has been placed, not yet routed: on a 53.0% core whose die margin narrows to 6 rows to stay within the lock, placed setup at SS is +14.9 ps with no failing endpoint (r08: -30.4 ps), after two placements of a 53.3% core had put the window read multiplexers at the west edge (-374.9 and -416.2 ps). At global routing (0 overflow) setup at SS reads -52.5 ps at 219 endpoints (TNS -3.1 ns, r08: -49.6 ps and -9.4 ns), for the routed round to take on after detailed routing. Both levels' misses, insertion and skew above the specification's limits (no clock trunk is built) and the one-chain run from a clean checkout stand between the design and release 1.0.

## RTL freeze

The RTL was frozen at commit `b51fd86` (run r03). Commit `9127688` registers every input at the boundary as the interface requires, because r07's worst setup paths started at `bp_valid` and `m_axi_wready`. Commit `643bac2` takes the start enable's idle from a register, keeps the room left in each window half beside its fill, holds the lanes' tap offset one-hot and gives lanes 2 and 3 their own vertical coefficients, because r08c's sign-off missed setup at SS on those paths. An RTL change needs a reason from a report, a review finding or a failing test. At 53% starting utilization the RTL of `9127688` gives a core of 343.278 x 171.180 um (`CORE_AREA 2.160 2.160 345.438 173.340`) and a die of 347.598 x 175.500 um (61,003 um2, within the locked 61,060). That of `643bac2` gives a core of 344.142 x 171.720 um, and the die margin narrows to 6 rows to stay within the lock (347.382 x 174.960 um, 60,778 um2).

## Targets and measured results

Figures name their run, and all of them are of the RTL of `9127688`; r09's figures, of the current RTL, are in `runs/r09_setup_rtl.rst`. r08c is the frozen design of that RTL: routed, repaired by the routed ECO round of `make close` and signed off (`runs/r08_route_close.rst`). r08e is the kit-update ECO of r08c, signed off with `signoff/ipe_eco.toml` (`runs/r08e_kit_eco.rst`). r08 is the same build as the flow leaves it, before the round. Both sign-offs ran with `make signoff RECORD=1 SIGNOFF_JOBS=10` at commit `64c9025`, which gave the same r08c figures as the first run at `a68d4ce`.

| Target | Required | Frozen design (r08c) | Kit-update ECO (r08e) |
| --- | --- | --- | --- |
| Throughput, design mix | 747 pixels per 1,000 cycles | 935 | 935 (no RTL change) |
| Fetch-bound rate (8x8 compound) | reported | 492 | 492 |
| Bench on RTL | all runs pass | 15 of 15 items | 15 of 15 |
| Flag bound on `bp_hp_valid` (interface) | within 384 counted cycles | worst 55, checked in every run | same RTL |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30 (93.3%), 20 of 20 | same |
| Coverage | 90% lines and branches | 99.65% lines, 99.40% branches | same |
| Planned size by unit (specification, +10%) | every unit and the flat netlist within limit | pass: flat 113,357 against 113,700; statement of work's estimate 50,000 | same netlist |
| Setup WNS at SS, func | 0 ps | -13.4 ps, 30 endpoints, -0.134 ns (r08: -70.2 ps, 180) | -27.6 ps, 22 endpoints, -0.197 ns |
| Setup WNS at TT / FF, func | 0 ps | +123.0 / +172.2 ps | +125.5 / +168.9 ps |
| Hold WNS at SS / TT / FF, func and shift | 0 ps | +32.9 / +20.8 / +9.7 ps (r08: +3.5 / -20.6 / -34.6 ps) | +35.0 / +20.9 / +10.0 ps |
| Hold buffers | reported | 11,000 after the tree, 11,218 after the round | 11,223 |
| Slew (Liberty, 320 ps) | no pin over | 35 pins at each corner, worst 349 ps at FF, one scan-enable net (r08: 142 to 194 pins) | 2 pins at SS, worst 325 ps; 0 at TT and FF |
| Capacitance (Liberty) | no pin over | 0 | 0 |
| Clock-pin slew at TT | at most 60 ps | 40.2 ps | 41.8 ps |
| Port-register skew, `clk_core` | at most 50 ps | 42.5 / 46.3 / 50.9 ps at SS / TT / FF | 42.6 / 46.5 / 51.2 ps |
| Insertion delay, `clk_core` (specification) | at most 350 ps | 366.5 to 469.9 ps at SS, 294.0 to 386.7 at TT, 256.8 to 347.5 at FF | 371.0 to 475.1 / 297.7 to 390.9 / 260.1 to 351.1 ps |
| Insertion delay, `clk_ctrl` | at most 420 ps | 429.9 to 443.1 ps at SS | 435.2 to 448.7 ps |
| Skew, every sink, SRAM pins included | at most 80 ps | 103.4 / 92.7 / 90.7 ps at SS / TT / FF | 104.1 / 93.2 / 91.1 ps |
| IR drop | at most 3% per rail | VDD 1.22%, VSS 1.26% | VDD 1.22%, VSS 1.26% |
| Power, workload at TT | reported | 162.4 mW (clock 13.5, leakage 3.3) | 162.7 mW (clock 13.6, leakage 3.3) |
| DRC (kit deck) / LVS | clean | 0 violations / pass | 0 violations / pass |
| Banned instances left | 0 | 0 (synthesis keeps them out) | 0 of 0 found, read from the derived kit's list |
| Outline, pins, pin order, ports, logic against the frozen design | equal | | equal (`[frozen]` in sign-off; `make eco-checks`: outline, 699 pins, 23 macros) |
| Cells changed besides replacements | under 10% | | 233 of 139,763 (0.17%): 8 added, 225 resized, 0 moved |
| Flow timing against sign-off, one corner a session | within about 10 ps | equal at SS (setup -13.4 ps, hold +32.9 ps) | round's estimate 0.0 ps, sign-off -27.6 ps after routing |
| Detailed routing | 0 violations | 0, 836,419 um, 1,291,864 vias (round: 1,505 nets, 61 min on 14 threads) | 0, 836,447 um, 1,292,119 vias (663 nets, 58 min on 14 threads) |
| Detailed routing peak memory | within the machine's 48 GB | 47.8 GB (DRT's own peak), some in swap | 47.8 GB, about 3 GB in swap |
| Outline | within 61,060 um2, 2:1 | die 347.598 x 175.500 um (61,003 um2) | same |
| SLVT share | at most 28% | 12.1% of standard cells (16,132 of 132,976); 10.9% of all instances | 12.2% (16,253 of 132,984); 11.0% of all instances |
| Trial ECO under the derived kit (DR-6) | recorded | -20.6 ps setup at SS, -13.9 ps on the window read path (`make trial-eco` on r08c) | the ECO itself: -20.5 ps before repair |
| Hand-off views | written, one corner a session | GDS, LEF, netlists, Liberty and SPEF at SS / TT / FF, SDC per mode; `views_check` PASS | the same set with the derived Liberty and the ECO's extraction; `views_check` PASS |

Because `ipe` is one flat level, flat timing across a hierarchy does not apply.

## Using the repository

Required tools: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator 5 and Python 3 with NumPy.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/ipe.toml --only lock,design,bench,mutants,coverage` beside the flow through global placement, which places without the timing loop and then runs its constraint, macro and supply checks (`make ci-flow`; the supply check legalizes a copy in memory), then `signoff run signoff/ipe.toml --early` on the globally placed database and `make check-floorplan`. CI took 18 minutes (1,087 s) on commit `697b474` and 19 minutes (1,116 s) on `b472363`, within the aim of 20 minutes, against 86 minutes before the flow stopped at global placement. A clean checkout of commit `64c9025` took 25 minutes (1,510 s) with the two-level sign-off chain running beside it: synthesis took 10 minutes, floorplan 3, global placement without the timing loop 6, and the checks of the placed design 6 (the in-memory legalization of the supply check, with the early sign-off and the floorplan checks beside it). The sign-off of the sources (about 4 minutes) runs beside the flow.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make cts-resume`, `make global-route`, `make route`, `make finish`, `make close` (the routed ECO round: clock-pin slew, port-register skew, slew, hold and setup by sizing with a margin, one corner a session, then the changed nets routed again), `make eco` (the kit-update ECO from the closed design), `make eco-checks`, `make excerpts RUN=NAME` (worst paths of the last sign-off for a run record), `make placed-timing`, `make corner-timing` (the flow's slack of the routed design, one corner a session), `make views` (hand-off views of both levels, or `make views-base` and `make views-eco` alone), `make picture`, `make unit-size`, `make check-selftest`, `make kit-update`, `make trial-eco`. Results go to `build/ipe`; `build/` should be a link to a cache folder. `python3 tests/gen_cases.py` regenerates the bench cases in `tests/cases/`.

`make signoff` runs both levels as one chain (logs in `build/signoff/`): `signoff run signoff/ipe.toml` on the final design (the `closed` variant that `make close` writes) with the project's own checks beside it, the kit-update ECO (`make eco-checks`, which builds `make eco`) beside both, then `signoff run signoff/ipe_eco.toml` beside the frozen design's views, then the ECO's views. The ECO's route session holds about 47 GB and waits until 44 GB are free, that is until the frozen design's sign-off has ended. `RECORD=1` also writes both runs' figures to `runs/signoff.csv`, and `SIGNOFF_JOBS` sets the sign-off's cores (8). From the closed design, with the ECO already built, the chain took 6,835 s (`SIGNOFF_JOBS=10`): 2,973 s for the frozen design's sign-off and own checks, 2,720 s more for the ECO's sign-off beside the frozen design's views (22 minutes), and 19 minutes for the ECO's views; it ends with status 1 while misses remain. Another build is judged with `signoff run signoff/ipe.toml -D results=FOLDER`, and the kit-update ECO with `signoff run signoff/ipe_eco.toml`; both include `signoff/ipe_common.toml`, so they share modes, ports, crossings and feed points. Open sign-off items stand in `signoff/pending` with their figures. The own checks are each seen to fail on a bad input by their self-tests:

| Check | Target | Self-test |
| --- | --- | --- |
| Outline, utilization, macro rows, orientation, channels, pin sides, routing layers, scan flops, SLVT share | `make check-floorplan` (placed design), `make check-floorplan-final` (final database) | `make check-selftest` |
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

- Setup at SS: -13.4 ps in r08c (30 endpoints). 21 paths run from `u_fetch/axi_error` through a wide AND reduction into the write enable of `u_regs/u_core/refs`, and 9 from the lanes' tap offset and vertical coefficient registers into the filter pipes. Sizing and Vt swap took the block from -70.2 ps; the rest needs those enables registered or the registers duplicated in the RTL, and a new build. The ECO misses by -27.6 ps (22 endpoints): its sizing reached 0.0 ps in the estimate without margin, and routing gave the rest back.
- Slew: one scan-enable net of r08c (35 pins, 349 ps at FF) whose repair buffer the round timed with the placement estimate; the ECO splits it and leaves 2 pins at SS (325 ps).
- Port-register skew at FF: 50.9 ps at one register against 50 (51.2 ps in the ECO); the round moves no clock pin for skew.
- Clock tree: the planned M5/M6 trunk is not built, and the builder puts nine delay buffers (about 85 ps) ahead of the register tree. `clk_core` insertion reaches 469.9 ps at SS (350 allowed), skew 103.4 ps (80), and `clk_ctrl` 443.1 ps (420).
- `make signoff` as one chain from a clean checkout (synthesis to both sign-offs and the views) has not run: the stages ran as `make` targets across sessions, and the chain from the closed design ran once (6,835 s with the ECO already built). Release 1.0 waits on it and on the misses above.
