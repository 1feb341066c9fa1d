# Firebrickle-IPE

Firebrickle-IPE is the VP9 inter-prediction engine of a streaming video decoder SoC, sized for 4K60 Profile 0 (8-bit 4:2:0) and implemented flat on ASAP7 at 1.0 GHz with 23 SRAM macros. It builds each block's motion vectors from its neighbours and the previous frame, fetches reference windows over AXI4 with edge replication, filters them with the VP9 eight-tap filters in four lanes of two pipes each, and sends predicted pixels to reconstruction.

![Routed design of run r13c (the closed design of the current RTL), with the supply straps above M4 hidden and the clock wiring in black: macro rows north and south, the logic band between, the clock entering at the southwest corner](runs/route.png)

The RTL of `ea40de4` is the current design. It mends two defects of the RTL of `643bac2` that gave wrong vectors and pixels for legal input: a 32x32 block ranked its outer candidates (-3,0) and (-3,-3) in the wrong order, and a window whose first row was reference row 4096 or later was read from 4096 rows higher (`runs/r13_rtl_repair.rst`). Its layout is r13c: laid out from synthesis (r13), repaired by the routed ECO round of `make close`, which now ends with a Vt swap on the routed database, and signed off with `make signoff-frozen RECORD=1` at commit `62fdcb0`. r14 built it again from a clean checkout on a host of 47.2 GiB without swap, with the same wires and cells, and `make signoff RECORD=1` at commit `d6cb0ef` signed both levels off again with the same figures (`runs/r14_route_memory.rst`). It gives **SIGNOFF PASS** for `ipe` with 28 checks: setup and hold at every corner in both modes (setup +9.6 ps at SS, hold +7.0 ps at FF, both estimates, since the SRAMs have a typical view only), slew and capacitance with no pin over, the port-register skew, the clock-pin slew, the static drop, DRC and LVS. Its hand-off views are written (`make views-base`, `views_check` PASS).

The kit-update ECO of r13c is r13e: built by `make eco-checks` at commit `0e1f8d4`, whose round repairs the 11.6 ps of setup at SS that the derived kit takes, and signed off with `signoff run signoff/ipe_eco.toml`. It gives **SIGNOFF PASS** for `ipe_eco` with 29 checks (setup +13.9 ps at SS, hold +10.1 ps at FF, both estimates), with 243 of 140,281 standard cells changed and the outline, pins and macros equal to r13c's. Its hand-off views are written (`make views-eco`, `views_check` PASS; `runs/r13e_kit_eco.rst`).

The design is still **not signed off** as a whole, and release 1.0 is not declared: the project's own clock check finds the insertion delay over the specification's limits (`clk_core` up to 456.1 ps at SS and 374.7 ps at TT against 350, `clk_ctrl` 440.6 ps at SS against 420 in r13c; 460.7, 378.3 and 445.0 ps in r13e), because both keep the stock tree. Their skew at every sink lies within 80 ps (79.5 / 74.0 / 75.4 ps at SS / TT / FF in r13c, 79.7 / 74.7 / 77.2 ps in r13e). A trunk built by script takes 66 to 80 ps off the latest sink, but three attempts on the earlier RTL's placement missed the limit at SS, the last with the trunk in the tree stage, repaired and routed globally (`runs/r11t_trunk_cts.rst`), and the item stands in `signoff/pending` with its figures and cause. A clean `make signoff` has not run as one command. In r14, on a host of 47.2 GiB without swap, synthesis to global routing took 72 minutes, detailed routing 1 h 03 min, the round 2 h 03 min with the final report, its route session retrying by itself after a pin without access point, and `make signoff` 7,530 s: both sign-offs, the kit-update ECO with its checks, and the views of both levels (`runs/r14_route_memory.rst`).

## RTL freeze

The RTL was frozen at commit `b51fd86` (run r03). Commit `9127688` registers every input at the boundary as the interface requires, because r07's worst setup paths started at `bp_valid` and `m_axi_wready`. Commit `643bac2` takes the start enable's idle from a register, keeps the room left in each window half beside its fill, holds the lanes' tap offset one-hot and gives lanes 2 and 3 their own vertical coefficients, because r08c's sign-off missed setup at SS on those paths. Commit `ea40de4` puts the 32x32 row of candidate positions in the format's order and keeps the first row of a window in 13 bits, each with a bench case that failed before it (`cand32`, `tall_rows`). An RTL change needs a reason from a report, a review finding or a failing test. At 53% starting utilization the RTL of `9127688` gives a core of 343.278 x 171.180 um (`CORE_AREA 2.160 2.160 345.438 173.340`) and a die of 347.598 x 175.500 um (61,003 um2, within the locked 61,060). That of `643bac2` gives a core of 344.142 x 171.720 um, and the die margin narrows to 6 rows to stay within the lock (347.382 x 174.960 um, 60,778 um2).

## Targets and measured results

Figures name their run. Setup and hold slack, and the trial ECO's figures for setup and the window read path, are estimates: the SRAM macros have a typical Liberty view only, which every corner uses with a 10% derate (`doc/integration.rst`, limits of the views). r13c is the frozen design of the current RTL (`ea40de4`): laid out from synthesis (r13), repaired by the routed ECO round of `make close` and signed off with `make signoff-frozen RECORD=1` at commit `62fdcb0` (`runs/r13_rtl_repair.rst`). r13e is the kit-update ECO of r13c, built by `make eco-checks` at commit `0e1f8d4` and signed off with `signoff run signoff/ipe_eco.toml` (`runs/r13e_kit_eco.rst`).

| Target | Required | Frozen design (r13c) | Kit-update ECO (r13e) |
| --- | --- | --- | --- |
| Throughput, design mix | 747 pixels per 1,000 cycles | 935 | 935 |
| Fetch-bound rate (8x8 compound) | reported | 492 | 492 |
| Bench on RTL | all runs pass | 15 of 15 items (with `cand32` and `tall_rows`) | 15 of 15 items |
| Flag bound on `bp_hp_valid` (interface) | within 384 counted cycles | worst 55, checked in every run | worst 55, checked in every run |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 (the listed survivor of `ipe_regs_core.sv`) | 29 of 30, 20 of 20 |
| Coverage | 90% lines and branches | 99.65% lines, 99.41% branches | 99.65%, 99.41% |
| Planned size by unit (specification, +10%) | every unit and the flat netlist within limit | pass: flat 114,015 against 125,070 (plan 113,700); statement of work's estimate 50,000 | as r13c (same synthesis) |
| Setup WNS at SS, func (estimate) | 0 ps | +9.6 ps (r13 before the round: -39.45 ps, 133 endpoints, the flow's) | +13.9 ps (-2.0 ps under the derived kit before the round) |
| Setup WNS at TT / FF, func (estimate) | 0 ps | +137.8 / +192.2 ps | +134.2 / +188.5 ps |
| Hold WNS at SS / TT / FF, func and shift (estimate) | 0 ps | +29.0 / +16.6 / +7.0 ps in both modes | +29.7 / +19.0 / +10.1 ps in both modes |
| Hold buffers | reported | 10,898 before the round, 11,144 after | 11,147 |
| Slew (Liberty, 320 ps) | no pin over | 0; worst 297.3 / 284.7 / 298.9 ps at SS / TT / FF | 0, worst 303.5 / 291.2 / 303.0 ps |
| Capacitance (Liberty) | no pin over | 0 | 0 |
| Clock-pin slew at TT | at most 60 ps | 35.3 ps | 37.2 ps |
| Port-register skew, `clk_core` | at most 50 ps | 23.8 / 25.0 / 27.5 ps at SS / TT / FF | 23.4 / 24.5 / 26.9 ps |
| Insertion delay, `clk_core` (specification) | at most 350 ps | 376.5 to 456.1 ps at SS, 300.7 to 374.7 at TT, 260.7 to 336.1 at FF | 381.0 to 460.7 / 303.6 to 378.3 / 261.9 to 339.1 ps |
| Insertion delay, `clk_ctrl` | at most 420 ps | 434.0 to 440.6 ps at SS | 438.2 to 445.0 ps |
| Skew, every sink, SRAM pins included | at most 80 ps | 79.5 / 74.0 / 75.4 ps at SS / TT / FF | 79.7 / 74.7 / 77.2 ps |
| IR drop | at most 3% per rail | VDD 1.23%, VSS 1.27% | VDD 1.23%, VSS 1.27% |
| Power, workload at TT | reported | 162.9 mW | 163.2 mW |
| DRC (kit deck) / LVS | clean | 0 violations / pass | 0 violations / pass |
| Banned instances left | 0 | 0 (synthesis keeps them out; `make trial-eco` finds none) | 0 of 0 found, read from the derived kit's list |
| Outline, pins, pin order, ports, logic against the frozen design | equal | | equal to r13c (`[frozen]` in sign-off; `make eco-checks`: outline, 699 pins, 23 macros) |
| Cells changed besides replacements | under 10% | | 243 of 140,281 (0.17%): 5 added, 238 resized, 0 moved |
| Flow timing against sign-off, one corner a session | within about 10 ps | the round's sizing +20.04 ps at SS before routing its 3,173 nets, sign-off -6.2 ps after; the Vt swap's +9.57 ps with the flow's extraction, sign-off +9.6 ps | round's sizing +19.8 ps before routing its 833 nets, +13.9 ps after with the final report's extraction, so the Vt swap changed no cell; sign-off +13.9 ps |
| Detailed routing | 0 violations | 0, 835,577 um, 1,298,954 vias (base: 1 h 03 min on 14 threads in r14, 2 h 14 min with swap in r13; round: 3,173 nets, second attempt, 40 min in r14) | 0, 835,672 um, 1,299,224 vias (round: 833 nets, first attempt, 67 min in r13e; 835,671 um and 36 min in r14's `make signoff`) |
| Detailed routing peak memory | within the machine's 48 GB | 41.8 GiB at the base route's peak, 43.3 GiB in the round's route session, with jemalloc and no swap on a host of 47.2 GiB (r14); under glibc it needed 49.0 GB with swap (r13) | 43.3 GiB in the route session, with jemalloc and no swap (r14's `make signoff`); 46.7 GB under glibc with swap (r13e) |
| Outline | within 61,060 um2, 2:1 | die 347.382 x 174.960 um (60,778 um2) | same |
| SLVT share | at most 28% | 10.7% of standard cells (14,305 of 133,473, the round's count) | 10.8% (14,415 of 133,478, the round's count) |
| Trial ECO under the derived kit (DR-6; estimate) | recorded | -11.5 ps setup at SS (+9.6 to -2.0), -10.0 ps on the window read path (`make trial-eco` on r13c) | the ECO itself: -2.0 ps at SS before repair |
| Hand-off views | written, one corner a session | GDS, LEF, netlists, Liberty and SPEF at SS / TT / FF, SDC per mode (`make views-base`); `views_check` PASS | the same set with the derived Liberty and the ECO's extraction (`make views-eco`); `views_check` PASS |

Because `ipe` is one flat level, flat timing across a hierarchy does not apply.

## Using the repository

Required tools: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator 5, Python 3 with NumPy, and Debian's `libjemalloc2` (`apt-get install libjemalloc2`). Detailed routing runs with jemalloc preloaded (`ROUTE_ENV`), which returns what the router's finished batches of workers free; the whole block then peaked at 41.8 GiB, and at 43.3 GiB in the round's route session, on a host of 47.2 GiB without swap (`runs/r14_route_memory.rst`). `make route`, and each route session of a round, stops at once where the allocator is missing or where memory and swap together hold less than 45 GiB (`ROUTE_MEMORY_GB`).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/ipe.toml --only lock,design,bench,mutants,coverage` beside the flow through global placement, which places without the timing loop and then runs its constraint, macro and supply checks (`make ci-flow`; the supply check legalizes a copy in memory), then `signoff run signoff/ipe.toml --early` on the globally placed database and `make check-floorplan`. CI took 18 minutes (1,087 s) on commit `697b474` and 19 minutes (1,116 s) on `b472363`, within the aim of 20 minutes, and 26 minutes (1,582 s) on `2db98b7`, run at low priority beside a routed round on the host of r12, against 86 minutes before the flow stopped at global placement. A clean checkout of commit `64c9025` took 25 minutes (1,510 s) with the two-level sign-off chain running beside it: synthesis took 10 minutes, floorplan 3, global placement without the timing loop 6, and the checks of the placed design 6 (the in-memory legalization of the supply check, with the early sign-off and the floorplan checks beside it). The sign-off of the sources (about 4 minutes) runs beside the flow.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make cts-resume`, `make global-route`, `make route`, `make finish`, `make close` (the routed ECO round: clock-pin slew, port-register skew, slew, hold and setup by sizing with a margin, one corner a session, then the changed nets routed again, and setup by Vt swap on the routed database), `make eco-swap` (that last session alone), `make eco` (the kit-update ECO from the closed design), `make eco-checks`, `make excerpts RUN=NAME` (worst paths of the last sign-off for a run record), `make placed-timing`, `make corner-timing` (the flow's slack and slew of the routed design, one corner a session), `make trunk-study` (the clock trunk built on the placed design and measured at each corner), `make cts CTS_TRUNK=1` (the tree stage with that trunk in place of the stock tree), `make views` (hand-off views of both levels, or `make views-base` and `make views-eco` alone), `make picture`, `make unit-size`, `make check-selftest`, `make kit-update`, `make trial-eco`. Results go to `build/ipe`; `build/` should be a link to a cache folder. `python3 tests/gen_cases.py` regenerates the bench cases in `tests/cases/`.

`make signoff-frozen` runs the frozen level alone as one chain: the flow through `make close`, then `signoff run signoff/ipe.toml` with the own checks beside it. `make signoff` runs both levels as one chain (logs in `build/signoff/`): `signoff run signoff/ipe.toml` on the final design (the `closed` variant that `make close` writes) with the project's own checks beside it, the kit-update ECO (`make eco-checks`, which builds `make eco`) beside both, then `signoff run signoff/ipe_eco.toml` beside the frozen design's views, then the ECO's views. The ECO's route session peaked at 43.3 GiB in r14 and waits until 44 GiB are free, that is until the frozen design's sign-off has ended. From r14's closed design, on a host of 47.2 GiB without swap, the chain took 7,530 s at commit `d6cb0ef` (`make signoff RECORD=1`; status 1 for the own clock check alone, on both levels): the frozen design's sign-off (SIGNOFF PASS) and own checks ended at 2,363 s, the ECO and its checks at 5,338 s, the ECO's sign-off (SIGNOFF PASS) beside the frozen design's views at 7,172 s, and the ECO's views took the rest. `RECORD=1` also writes both runs' figures to `runs/signoff.csv`, and `SIGNOFF_JOBS` sets the sign-off's cores (8). From r10c's closed design, with the ECO built inside it, the chain took 13,419 s (`runs/r10e_kit_eco.rst`; status 1 for the clock check alone). From r09c's, it took 11,748 s (`SIGNOFF_JOBS=8`): the frozen design's sign-off and own checks ended at 2,815 s, the ECO and its checks at 7,476 s (its route session waits for the frozen design's sign-off to free the memory), the ECO's sign-off beside the frozen design's views at 10,228 s, and the ECO's views took the rest; it ends with status 1 while misses remain. Another build is judged with `signoff run signoff/ipe.toml -D results=FOLDER`, and the kit-update ECO with `signoff run signoff/ipe_eco.toml`; both include `signoff/ipe_common.toml`, so they share modes, ports, crossings and feed points. Open sign-off items stand in `signoff/pending` with their figures. The own checks are each seen to fail on a bad input by their self-tests:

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

- Clock tree: r13c keeps the stock tree, which puts delay buffers ahead of the ungated register tree to match its gated branches. `clk_core` insertion reaches 456.1 ps at SS and 374.7 ps at TT (350 allowed), and `clk_ctrl` 440.6 ps at SS (420); skew is 79.5 / 74.0 / 75.4 ps at SS / TT / FF (80). Its kit-update ECO, r13e, keeps the tree and gives 460.7, 378.3 and 445.0 ps. On the earlier RTL's placement, a trunk built by script (`make trunk-study`) measured 345.3 to 434.4 ps at SS with 89.1 ps of skew with placement parasitics, and the insertion budget derived there puts 350 ps at SS at the edge of this floorplan (`runs/r10t_clock_trunk.rst`). Built in the tree stage with `make cts CTS_TRUNK=1`, repaired and routed globally, it reached 459.9 ps at SS with 103.6 ps of skew and met the limits at FF only (`runs/r11t_trunk_cts.rst`). It is not the default, and detailed routing of it has not run.
- Setup after the round's route: the round sizes setup against the placement estimate of the changed nets, and routing them took 26.3 ps back in r13c (7.3 ps in r10c), so the round now ends with a Vt swap on the routed database (`make eco-swap`, margin 10 ps). Inside r14's whole round (`make close` on a clean build) it swapped 20 cells, r13c's count; in the kit-update ECO's round (r13e, and again in r14) it found no endpoint under its margin (routing took 5.9 ps back).
- Window read path: it meets setup on r13c (97.9 ps at SS through the SRAM outputs, `make trial-eco`), but two placements of a slightly smaller core put its multiplexers at the west edge (`runs/r09_setup_rtl.rst`). The path depends on the placement, with no region or register stage to hold it.
- `make signoff` as one command from a clean checkout has not run. r14 ran its parts in turn, on a host of 15 cores and 47.2 GiB without swap: `make global-route` from a clean checkout (72 min), the base route under jemalloc with the flow's settings, run as a variant and copied into the build (1 h 03 min), `make close` (2 h 03 min, the final report included), then `make signoff RECORD=1` at `d6cb0ef` on that build (7,530 s; `runs/r14_route_memory.rst`). Release 1.0 waits on that run and on the misses above.
