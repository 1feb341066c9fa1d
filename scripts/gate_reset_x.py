#!/usr/bin/env python3
"""Four-state reset simulation of a netlist."""

import argparse
import re
import sys
import time

import gate_sim
from gate_sim import GateSimError, say

TAG = "gate_reset_x"
BENCH = gate_sim.ROOT / "tb" / "gate" / "reset_x.sv"
FOLDER = gate_sim.BUILD / "reset_x"

# Control outputs judged by the bench, by reset domain
CORE_CONTROL = ["bp_ready", "bp_hp_valid", "pred_valid", "m_axi_arvalid", "m_axi_rready",
                "m_axi_awvalid", "m_axi_wvalid", "m_axi_bready"]
CTRL_CONTROL = ["s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready",
                "s_axil_rvalid", "ctrl_irq"]

OUTPUT_LINE = re.compile(r"^reset_x: output (\w+) errors (\d+) first (-?\d+)$")
RESET_LINE = re.compile(r"^reset_x: samples in reset: core (\d+), control (\d+)$")

# Bad runs of the selftest, each with the domain whose outputs must fail
BAD_RUNS = [
    ("core reset never asserted", ["+core_reset_cycles=0"], CORE_CONTROL),
    ("control reset never asserted", ["+ctrl_reset_pulses=0"], CTRL_CONTROL),
]


def plusargs_drop_reset(plusargs):
    return any(re.match(r"\+(core_reset_cycles|ctrl_reset_pulses)=0$", arg) for arg in plusargs)


def run(image, name, plusargs, timeout):
    """Simulate once and return the verdict with the errors of each output."""
    log = FOLDER / f"{name}.log"
    say(TAG, f"simulating ({' '.join(plusargs) or 'minimum reset lengths'})")
    lines, elapsed = gate_sim.simulate(
        "reset_x", image, plusargs, log, timeout,
        echo=lambda line: line.startswith("reset_x:") and not OUTPUT_LINE.match(line.rstrip()))
    outputs = {}
    in_reset = None
    for line in lines:
        match = OUTPUT_LINE.match(line)
        if match:
            outputs[match[1]] = (int(match[2]), int(match[3]))
        match = RESET_LINE.match(line)
        if match:
            in_reset = (int(match[1]), int(match[2]))
    missing = [name for name in CORE_CONTROL + CTRL_CONTROL if name not in outputs]
    if missing:
        raise GateSimError(f"no result for {', '.join(missing)} in {log}")
    if not any(line.startswith("$finish") or "$finish called" in line for line in lines):
        raise GateSimError(f"simulation ended without $finish (log {log})")
    if in_reset is None:
        raise GateSimError(f"no count of samples in reset in {log}")
    passed = "reset_x: PASS" in lines

    # A run with both resets asserted must have judged each domain in reset at least once
    if not plusargs_drop_reset(plusargs) and min(in_reset) == 0:
        raise GateSimError(f"no sample in reset (core {in_reset[0]}, control {in_reset[1]})")
    failed = any(line.startswith("reset_x: FAIL") for line in lines)
    if passed == failed:
        raise GateSimError(f"no single verdict in {log}")
    say(TAG, f"simulated in {elapsed:.0f} s")
    return passed, outputs, elapsed


def table(outputs):
    print(f"  {'output':16} {'domain':8} {'errors':>7} {'first':>6}")
    for name in CORE_CONTROL + CTRL_CONTROL:
        errors, first = outputs[name]
        domain = "core" if name in CORE_CONTROL else "control"
        print(f"  {name:16} {domain:8} {errors:7d} {first if errors else '':>6}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="*", default=[str(gate_sim.RESULTS / "1_synth.v")],
                        help="netlist files of module ipe (default: the synthesized netlist)")
    parser.add_argument("--run-cycles", type=int, default=500, help="cycles sampled after release")
    parser.add_argument("--compile-timeout", type=int, default=900, help="seconds")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each simulation")
    parser.add_argument("--selftest", action="store_true",
                        help="run with each reset left high, where the check must fail")
    args = parser.parse_args()
    start = time.monotonic()

    # Check the cell models, then build the bench
    if not gate_sim.cell_check():
        raise GateSimError("cell models fail their check")
    image = FOLDER / "reset_x.vvp"
    compile_time = gate_sim.compile_bench("reset_x", BENCH, args.netlists, image, args.compile_timeout)
    cycles = [f"+run_cycles={args.run_cycles}"]

    if args.selftest:
        caught = int(gate_sim.cell_selftest())
        for label, plusargs, domain in BAD_RUNS:
            passed, outputs, _ = run(image, "selftest_" + plusargs[0][1:].split("=")[0], plusargs + cycles,
                                     args.timeout)
            flagged = [name for name in domain if outputs[name][0] > 0]
            table(outputs)
            if passed or not flagged:
                say(TAG, f"selftest: {label}: the check passes, so it cannot see a missing reset")
            else:
                caught += 1
                say(TAG, f"selftest: {label}: fails as it must ({', '.join(flagged)})")
        verdict = caught == len(BAD_RUNS) + 1
        say(TAG, f"selftest {'PASS' if verdict else 'FAIL'}: {caught} of {len(BAD_RUNS) + 1} bad runs fail, "
                 f"{time.monotonic() - start:.0f} s")
        return 0 if verdict else 1

    passed, outputs, sim_time = run(image, "reset_x", cycles, args.timeout)
    table(outputs)
    failing = [name for name, (errors, _) in outputs.items() if errors]
    total = time.monotonic() - start
    if passed:
        say(TAG, f"PASS: {len(outputs)} control outputs known from reset and at their reset values "
                 f"(compile {compile_time:.0f} s, simulation {sim_time:.0f} s, total {total:.0f} s)")
        return 0
    say(TAG, f"FAIL: {', '.join(failing) or 'bench errors'} (see {FOLDER / 'reset_x.log'})")
    return 1


if __name__ == "__main__":
    sys.exit(gate_sim.main_guard(main))
