# Firebrickle-IPE

Firebrickle-IPE is the VP9 inter-prediction engine of a streaming video decoder SoC, sized for 4K60 Profile 0 (8-bit 4:2:0) and implemented flat on ASAP7 at 1.0 GHz with 23 SRAM macros. It builds each block's motion vectors from its neighbours and the previous frame, fetches reference windows over AXI4 with edge replication, filters them with the VP9 eight-tap filters in four lanes of two pipes each, and sends predicted pixels to reconstruction.

![Routed design of run r10c (the closed design), with the supply straps above M4 hidden and the clock wiring in black: macro rows north and south, the logic band between, the clock entering at the southwest corner](runs/route.png)

The RTL of `ea40de4` is the current design. It mends two defects of the RTL of `643bac2` that gave wrong vectors and pixels for legal input: a 32x32 block ranked its outer candidates (-3,0) and (-3,-3) in the wrong order, and a window whose first row was reference row 4096 or later was read from 4096 rows higher (`runs/r13_rtl_repair.rst`). Its layout, run r13, is routed in detail with no violation and finished (`make finish`; picture `runs/r13_route.png`), and the flow reads setup -39.45 ps at SS on it before any repair (r09: -46.1 ps). It has not yet been through the routed round of `make close`, the sign-off or the kit-update ECO, so no layout of the current RTL is signed off.

The last signed-off layout is r10c, of the RTL of `643bac2`, and it carries both defects: the RTL of `643bac2` (run r09), routed, then repaired by the routed ECO round of `make close`, which now holds every net that it adds to 15 loads and to an estimated slew 50% under the limit (`runs/r10_slew_estimate.rst`). Its sign-off (`make signoff RECORD=1` at commit `f3fae8c`) gives **SIGNOFF PASS** for `ipe` with 28 checks: setup and hold at every corner in both modes (setup +12.8 ps at SS, hold +3.7 ps at FF, both estimates, since the SRAMs have a typical view only), slew and capacitance with no pin over, the port-register skew, the clock-pin slew, the static drop, DRC and LVS.

The design is still **not signed off** as a whole, and release 1.0 is not declared: the current RTL has no signed-off layout yet, and r10c and r10e below are of the RTL before its repair. The project's own clock check finds the insertion delay and skew at every sink over the specification's limits (`clk_core` up to 488.5 ps at SS against 350, skew 82.7 ps at FF against 80, `clk_ctrl` 454.5 ps against 420), because r10c keeps the stock tree, as r13 does. A trunk built by script takes 66 to 80 ps off the latest sink, but three attempts have missed the limit at SS, the last with the trunk in the tree stage, repaired and routed globally (`runs/r11t_trunk_cts.rst`), and the item stands in `signoff/pending` with its figures and cause. A clean `make signoff` has not run as one chain, since its stages add up to about 9.2 h on the host of r09 to r11 (`runs/r11_round_rules.rst`), and the frozen level alone to about 6.4 h there; some stages took up to half as long again on the host of r12 (`runs/r12_chain_time.rst`).

The kit-update ECO of r10c is r10e (`runs/r10e_kit_eco.rst`), built in the same chain. It replaced no cell, since the frozen design holds none of the banned ones, and repaired the raised wire capacitance in one routed round (109 of 140,343 cells changed, 0.08%). Its sign-off with the derived kit gives **SIGNOFF PASS** for `ipe_eco` (29 checks, 3,017 s): setup +16.7 ps at SS, hold +10.0 ps at FF (estimates, as above), no slew pin over, and its outline, pins, ports and logic equal the frozen design's. The insertion delay and skew at every sink stay over the specification's limits in the ECO too, since it keeps the frozen tree.

## RTL freeze

The RTL was frozen at commit `b51fd86` (run r03). Commit `9127688` registers every input at the boundary as the interface requires, because r07's worst setup paths started at `bp_valid` and `m_axi_wready`. Commit `643bac2` takes the start enable's idle from a register, keeps the room left in each window half beside its fill, holds the lanes' tap offset one-hot and gives lanes 2 and 3 their own vertical coefficients, because r08c's sign-off missed setup at SS on those paths. Commit `ea40de4` puts the 32x32 row of candidate positions in the format's order and keeps the first row of a window in 13 bits, each with a bench case that failed before it (`cand32`, `tall_rows`). An RTL change needs a reason from a report, a review finding or a failing test. At 53% starting utilization the RTL of `9127688` gives a core of 343.278 x 171.180 um (`CORE_AREA 2.160 2.160 345.438 173.340`) and a die of 347.598 x 175.500 um (61,003 um2, within the locked 61,060). That of `643bac2` gives a core of 344.142 x 171.720 um, and the die margin narrows to 6 rows to stay within the lock (347.382 x 174.960 um, 60,778 um2).

## Targets and measured results

Figures name their run. Setup and hold slack, and the trial ECO's figures for setup and the window read path, are estimates: the SRAM macros have a typical Liberty view only, which every corner uses with a 10% derate (`doc/integration.rst`, limits of the views). r10c is the frozen design of the RTL of `643bac2`: routed (r09), repaired by the routed ECO round of `make close` and signed off with `make signoff RECORD=1` at commit `f3fae8c` (`runs/r10_slew_estimate.rst`). r10e is the kit-update ECO of r10c, built and signed off with `signoff/ipe_eco.toml` in the same chain (`runs/r10e_kit_eco.rst`). r09e was the kit-update ECO of the previous closed design, r09c, built and signed off with `signoff/ipe_eco.toml` in the same chain; that run failed only on three rows of `signoff/pending` left from r08e, and its rerun without them at commit `f638a34` gave SIGNOFF PASS (`runs/r09e_kit_eco.rst`).

| Target | Required | Frozen design (r10c) | Kit-update ECO (r10e) |
| --- | --- | --- | --- |
| Throughput, design mix | 747 pixels per 1,000 cycles | 935 | 935 (no RTL change) |
| Fetch-bound rate (8x8 compound) | reported | 492 | 492 |
| Bench on RTL | all runs pass | 15 of 15 items | 15 of 15 |
| Flag bound on `bp_hp_valid` (interface) | within 384 counted cycles | worst 55, checked in every run | same RTL |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30 (96.7%), 20 of 20 | same RTL |
| Coverage | 90% lines and branches | 99.65% lines, 99.41% branches | same RTL |
| Planned size by unit (specification, +10%) | every unit and the flat netlist within limit | pass: flat 113,834 against 125,070 (plan 113,700); statement of work's estimate 50,000 | same netlist |
| Setup WNS at SS, func (estimate) | 0 ps | +12.8 ps (r09 before the round: -46.1 ps, 67 endpoints) | +16.7 ps |
| Setup WNS at TT / FF, func (estimate) | 0 ps | +135.6 / +186.7 ps | +131.3 / +183.7 ps |
| Hold WNS at SS / TT / FF, func and shift (estimate) | 0 ps | +26.5 / +19.4 / +3.8 ps (shift +26.2 / +19.4 / +3.7) | +28.3 / +19.4 / +10.0 ps (shift +29.3 / +19.4 / +10.0) |
| Hold buffers | reported | 11,867 before the round, 12,119 after | 12,126 |
| Slew (Liberty, 320 ps) | no pin over | 0; worst 318.7 / 305.9 / 319.3 ps at SS / TT / FF (r09c: 10 pins at FF, 322.8 ps) | 0, worst 311.7 / 300.1 / 314.1 ps at SS / TT / FF |
| Capacitance (Liberty) | no pin over | 0 | 0 |
| Clock-pin slew at TT | at most 60 ps | 32.2 ps | 33.3 ps |
| Port-register skew, `clk_core` | at most 50 ps | 22.4 / 27.2 / 32.0 ps at SS / TT / FF | 22.4 / 27.3 / 32.1 ps |
| Insertion delay, `clk_core` (specification) | at most 350 ps | 406.8 to 488.5 ps at SS, 321.0 to 400.8 at TT, 276.6 to 359.3 at FF | 410.6 to 494.2 / 323.9 to 405.5 / 279.5 to 363.4 ps |
| Insertion delay, `clk_ctrl` | at most 420 ps | 444.6 to 454.5 ps at SS | 450.0 to 460.0 ps |
| Skew, every sink, SRAM pins included | at most 80 ps | 81.7 / 79.8 / 82.7 ps at SS / TT / FF | 83.7 / 81.6 / 84.0 ps |
| IR drop | at most 3% per rail | VDD 1.22%, VSS 1.27% | VDD 1.22%, VSS 1.27% |
| Power, workload at TT | reported | 162.9 mW | 163.1 mW |
| DRC (kit deck) / LVS | clean | 0 violations / pass | 0 violations / pass |
| Banned instances left | 0 | 0 (synthesis keeps them out; `make trial-eco` finds none) | 0 of 0 found, read from the derived kit's list |
| Outline, pins, pin order, ports, logic against the frozen design | equal | | equal (`[frozen]` in sign-off; `make eco-checks`: outline, 699 pins, 23 macros) |
| Cells changed besides replacements | under 10% | | 109 of 140,343 (0.08%): 25 added, 84 resized, 0 moved |
| Flow timing against sign-off, one corner a session | within about 10 ps | round's estimate +20.1 ps at SS, sign-off +12.8 ps after routing the changed nets; the flow with its own extraction equals sign-off (`runs/r10_slew_estimate.rst`) | round's estimate +20.3 ps, sign-off +16.7 ps |
| Detailed routing | 0 violations | 0, 835,937 um, 1,303,428 vias (base: 89 min on 14 threads; round: 1,741 nets, 80 min) | 0, 836,024 um, 1,303,799 vias (357 nets, route session 3,573 s on 14 threads) |
| Detailed routing peak memory | within the machine's 48 GB | 46.6 GiB resident at the base route's peak (about 1 GB in swap); round 46.7 GB, up to 2 GB in swap | 46.6 GB |
| Outline | within 61,060 um2, 2:1 | die 347.382 x 174.960 um (60,778 um2) | same |
| SLVT share | at most 28% | 12.9% of standard cells (17,178 of 133,535, the round's count) | 12.9% (17,187 of 133,556); 11.5% of all instances |
| Trial ECO under the derived kit (DR-6; estimate) | recorded | -9.2 ps setup at SS (+12.8 to +3.7), -10.8 ps on the window read path (`make trial-eco` on r10c) | the ECO itself: -9.1 ps before repair |
| Hand-off views | written, one corner a session | GDS, LEF, netlists, Liberty and SPEF at SS / TT / FF, SDC per mode, written in r10c's chain; `views_check` PASS | the same set with the derived Liberty and the ECO's extraction; `views_check` PASS |

Because `ipe` is one flat level, flat timing across a hierarchy does not apply.

## Using the repository

Required tools: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with `read_slang`, Verilator 5 and Python 3 with NumPy. Detailed routing of the whole block peaks at about 49 GB, so a host of 48 GB needs swap: `make route` stops at once where memory and swap together hold less than 52 GB (`ROUTE_MEMORY_GB`).

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/ipe.toml --only lock,design,bench,mutants,coverage` beside the flow through global placement, which places without the timing loop and then runs its constraint, macro and supply checks (`make ci-flow`; the supply check legalizes a copy in memory), then `signoff run signoff/ipe.toml --early` on the globally placed database and `make check-floorplan`. CI took 18 minutes (1,087 s) on commit `697b474` and 19 minutes (1,116 s) on `b472363`, within the aim of 20 minutes, and 26 minutes (1,582 s) on `2db98b7`, run at low priority beside a routed round on the host of r12, against 86 minutes before the flow stopped at global placement. A clean checkout of commit `64c9025` took 25 minutes (1,510 s) with the two-level sign-off chain running beside it: synthesis took 10 minutes, floorplan 3, global placement without the timing loop 6, and the checks of the placed design 6 (the in-memory legalization of the supply check, with the early sign-off and the floorplan checks beside it). The sign-off of the sources (about 4 minutes) runs beside the flow.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make cts-resume`, `make global-route`, `make route`, `make finish`, `make close` (the routed ECO round: clock-pin slew, port-register skew, slew, hold and setup by sizing with a margin, one corner a session, then the changed nets routed again), `make eco` (the kit-update ECO from the closed design), `make eco-checks`, `make excerpts RUN=NAME` (worst paths of the last sign-off for a run record), `make placed-timing`, `make corner-timing` (the flow's slack and slew of the routed design, one corner a session), `make trunk-study` (the clock trunk built on the placed design and measured at each corner), `make cts CTS_TRUNK=1` (the tree stage with that trunk in place of the stock tree), `make views` (hand-off views of both levels, or `make views-base` and `make views-eco` alone), `make picture`, `make unit-size`, `make check-selftest`, `make kit-update`, `make trial-eco`. Results go to `build/ipe`; `build/` should be a link to a cache folder. `python3 tests/gen_cases.py` regenerates the bench cases in `tests/cases/`.

`make signoff-frozen` runs the frozen level alone as one chain: the flow through `make close`, then `signoff run signoff/ipe.toml` with the own checks beside it. `make signoff` runs both levels as one chain (logs in `build/signoff/`): `signoff run signoff/ipe.toml` on the final design (the `closed` variant that `make close` writes) with the project's own checks beside it, the kit-update ECO (`make eco-checks`, which builds `make eco`) beside both, then `signoff run signoff/ipe_eco.toml` beside the frozen design's views, then the ECO's views. The ECO's route session holds about 47 GB and waits until 44 GB are free, that is until the frozen design's sign-off has ended. `RECORD=1` also writes both runs' figures to `runs/signoff.csv`, and `SIGNOFF_JOBS` sets the sign-off's cores (8). From r10c's closed design, with the ECO built inside it, the chain took 13,419 s (`runs/r10e_kit_eco.rst`; status 1 for the clock check alone). From r09c's, it took 11,748 s (`SIGNOFF_JOBS=8`): the frozen design's sign-off and own checks ended at 2,815 s, the ECO and its checks at 7,476 s (its route session waits for the frozen design's sign-off to free the memory), the ECO's sign-off beside the frozen design's views at 10,228 s, and the ECO's views took the rest; it ends with status 1 while misses remain. Another build is judged with `signoff run signoff/ipe.toml -D results=FOLDER`, and the kit-update ECO with `signoff run signoff/ipe_eco.toml`; both include `signoff/ipe_common.toml`, so they share modes, ports, crossings and feed points. Open sign-off items stand in `signoff/pending` with their figures. The own checks are each seen to fail on a bad input by their self-tests:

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

- Clock tree: the frozen design keeps the stock tree, which puts ten delay buffers (152 ps at SS) ahead of the ungated register tree to match its gated branches. `clk_core` insertion reaches 488.5 ps at SS (350 allowed), skew 81.7 ps at SS and 82.7 ps at FF (80), and `clk_ctrl` 454.5 ps (420). A trunk built by script on the placed design (`make trunk-study`) measures 345.3 to 434.4 ps at SS with 89.1 ps of skew with placement parasitics, and the insertion budget derived there puts 350 ps at SS at the edge of this floorplan (`runs/r10t_clock_trunk.rst`). Built in the tree stage with `make cts CTS_TRUNK=1`, repaired and routed globally, the trunk reaches 459.9 ps at SS with 103.6 ps of skew and meets the limits at FF only, with setup -57.6 ps at SS against the stock tree's -52.5 ps at the same stage, hold +8.7 / -6.3 / -17.9 ps at SS / TT / FF against -12.3 / -35.4 / -49.3 ps, and 816 fewer hold buffers (`runs/r11t_trunk_cts.rst`). It is not the default, and detailed routing of it has not run.
- Slew margin at FF: the worst pin of r10c reads 319.3 ps against 320, and 59 pins lie above 304 ps. The round's slew repair now splits late loads against a limit 5% lower (`ECO_REPAIR_SLEW_MARGIN`), tried on one session of r10c's round (`runs/r11_round_rules.rst`). In a full round on r09's routed design (r12c, `runs/r12_chain_time.rst`) the worst pin came to 304.1 / 294.6 / 303.9 ps at SS / TT / FF with the same slack as r10c (setup +12.4 ps at SS, hold +3.6 ps at FF), by sign-off's timing checks alone; r12c has not had a whole sign-off, so r10c stays the frozen design.
- The round's rule for added nets split a net again even where a split did not lower its estimate: in r10e it split one net four times and put four buffers in a row on another, which stayed at 316.1 ps because its old extraction times it. The round now leaves such a net for the route after one split that gains less than 5%, tried on two sessions of r10e's round (`runs/r11_round_rules.rst`), and in r12c's full round, where it left one net for the route (`runs/r12_chain_time.rst`).
- Window read path: it meets setup on r09's placement, but two placements of a slightly smaller core put its multiplexers at the west edge (`runs/r09_setup_rtl.rst`). The path depends on the placement, with no region or register stage to hold it.
- `make signoff` as one chain from a clean checkout has not run. Its stages, each measured on its own, add up to about 9.2 h on the host of r09 to r11: synthesis to global routing 5,110 s and detailed routing with finish 5,991 s (r09), the routed round 8,426 s (r10c), and the sign-off chain with the ECO and the views 13,419 s (r10c and r10e). The frozen level alone takes about 6.4 h. The detailed router runs on the whole block in each of the three route steps, about 25 minutes an iteration in the rounds however few nets changed, holding the unchanged wires did not converge, and global placement without its timing loop (2 minutes against 32) left -128.3 ps of setup after the tree's repair (`runs/r11_round_rules.rst`). Three cuts that leave every database the same now save time in every session that reads the SDC with the tree built, and in each final report: the SDCs measure their port-budget reference once a clock (reading them on the routed design took 140 s against 326 s), and the final report leaves the drop analysis to the sign-off (the two rails took 773 s of a replayed report). The tree stage and global routing wrote r09's databases again with them, and the finish stage r09's final database (`runs/r12_chain_time.rst`). The same stages took up to half as long again on the host of r12 (global routing 912 s against 583 s, alone), so whether the chain fits a session depends on the host as much as on these cuts. Release 1.0 waits on that run and on the misses above.
