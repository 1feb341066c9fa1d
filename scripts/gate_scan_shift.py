#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist."""

import argparse
import json
import pathlib
import re
import sys
import time

import gate_sim
from gate_sim import GateSimError, say

TAG = "gate_scan_shift"
BENCH = gate_sim.ROOT / "tb" / "gate" / "scan_shift.sv"
FOLDER = gate_sim.BUILD / "scan_shift"
CHAINS = 16
DEFAULT_MAP = gate_sim.RESULTS / "scan_chains.json"

RESULT_LINE = re.compile(r"^scan_shift: chain (\d+) length (\d+) measured (-?\d+) compared (\d+) "
                         r"mismatches (\d+) first_mismatch (-?\d+)$")


def read_chain_map(path):
    """Chain lengths by index, after checking the map against the scan ports."""
    try:
        chains = json.loads(path.read_text())["chains"]
    except FileNotFoundError:
        raise GateSimError(f"missing chain map {path}")
    except (ValueError, KeyError, TypeError) as error:
        raise GateSimError(f"chain map {path} unreadable: {error}")
    lengths = {}
    for chain in chains:
        try:
            index, length, flops = chain["index"], chain["length"], chain["flops"]
            ends = (chain["scan_in"], chain["scan_out"])
        except (KeyError, TypeError):
            raise GateSimError(f"chain map entry without index, ports, length or flops: {chain}")
        if not isinstance(index, int) or not 0 <= index < CHAINS or index in lengths:
            raise GateSimError(f"chain map index {index} outside 0 to {CHAINS - 1} or repeated")
        if ends != (f"scan_in[{index}]", f"scan_out[{index}]"):
            raise GateSimError(f"chain {index} runs from {ends[0]} to {ends[1]}")
        if not isinstance(length, int) or length < 1 or len(flops) != length:
            raise GateSimError(f"chain {index} has length {length} and {len(flops)} flops")
        lengths[index] = length
    if sorted(lengths) != list(range(CHAINS)):
        raise GateSimError(f"chain map has {len(lengths)} chains, {CHAINS} expected")
    return lengths


def shift(netlists, lengths, folder, args):
    """Compile and run the bench, and return the result of each chain."""
    image = folder / "scan_shift.vvp"
    gate_sim.compile_bench("scan_shift", BENCH, netlists, image, args.compile_timeout)
    plusargs = [f"+length_{index}={length}" for index, length in sorted(lengths.items())]
    say(TAG, f"shifting {CHAINS} chains, longest {max(lengths.values())}")
    lines, elapsed = gate_sim.simulate(
        "scan_shift", image, plusargs, folder / "scan_shift.log", args.timeout,
        echo=lambda line: line.startswith("scan_shift:") and not RESULT_LINE.match(line.rstrip()))
    if "scan_shift: done" not in lines or any("ERROR" in line for line in lines):
        raise GateSimError(f"scan shift bench did not finish (log {folder / 'scan_shift.log'})")
    results = {}
    for line in lines:
        match = RESULT_LINE.match(line)
        if match:
            index, length, measured, compared, mismatches, first = map(int, match.groups())
            passed = measured == length == lengths[index] and compared > 0 and mismatches == 0
            results[index] = (length, measured, compared, mismatches, first, passed)
    if sorted(results) != list(range(CHAINS)):
        raise GateSimError(f"results for {len(results)} of {CHAINS} chains")
    say(TAG, f"simulated in {elapsed:.0f} s")
    return results


def table(results):
    print(f"  {'chain':>5} {'length':>7} {'measured':>8} {'compared':>8} {'mismatches':>10}  result")
    for index, (length, measured, compared, mismatches, first, passed) in sorted(results.items()):
        note = "PASS" if passed else "FAIL"
        if measured != length:
            note += ", no changed bit out" if measured < 0 else ", latency differs from the map"
        if mismatches:
            note += f", first mismatch in cycle {first}"
        print(f"  {index:5d} {length:7d} {measured:8d} {compared:8d} {mismatches:10d}  {note}")
    return sorted(index for index, result in results.items() if not result[-1])


# Toy netlist for the selftest
# Each chain alternates flops on the core clock and on the gated control clock, so a shift
# across the clock gate is exercised, and the D pin of every flop toggles it in capture.
TOY_LENGTHS = {index: 5 + (7 * index) % 11 for index in range(CHAINS)}
TOY_FAULTS = {
    "good": ({}, []),
    "cut": ({"cut": (5, 3)}, [5]),
    "swap": ({"swap": (9, 12, 2)}, [9, 12]),
    "length": ({"map_length": 3}, [3]),
}


def ipe_ports():
    text = (gate_sim.ROOT / "rtl" / "ipe.sv").read_text()
    ports = re.findall(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$", text, re.M)
    if not ports:
        raise GateSimError("no ports found in rtl/ipe.sv")
    return ports


def write_toy(folder, fault):
    folder.mkdir(parents=True, exist_ok=True)
    ports = ipe_ports()
    lines = [f"module ipe ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width} {name};" for direction, width, name in ports]
    lines += ["  wire clk_ctrl;", "  wire scan_en_buffered;",
              "  ICGx1_ASAP7_75t_R u_ctrl_gate (.GCLK(clk_ctrl), .ENA(ctrl_clken), .SE(scan_mode), .CLK(clk));",
              "  BUFx4_ASAP7_75t_R u_scan_en_buffer (.Y(scan_en_buffered), .A(scan_en));"]
    lines += [f"  wire [{length - 1}:0] chain{index}_qn, chain{index}_d, chain{index}_si;"
              for index, length in TOY_LENGTHS.items()]
    chains = []
    vts = ["R", "L", "SL"]
    for index, length in TOY_LENGTHS.items():
        prefix = f"chain{index}"
        lines += [f"  BUFx2_ASAP7_75t_R u_{prefix}_in (.Y({prefix}_si[0]), .A(scan_in[{index}]));",
                  f"  assign scan_out[{index}] = {prefix}_qn[{length - 1}];"]
        flops = []
        for stage in range(length):
            name = f"u_{prefix}/stage{stage}_reg"
            flops.append(name)
            clock = "clk_ctrl" if (index + stage) % 2 else "clk"
            cell = f"SDFHx{1 + stage % 4}_ASAP7_75t_{vts[(index + stage) % 3]}"
            lines.append(f"  INVx1_ASAP7_75t_R \\u_{prefix}/stage{stage}_inv  (.Y({prefix}_d[{stage}]), "
                         f".A({prefix}_qn[{stage}]));")
            lines.append(f"  {cell} \\{name}  (.CLK({clock}), .D({prefix}_d[{stage}]), "
                         f".SE(scan_en_buffered), .SI({prefix}_si[{stage}]), .QN({prefix}_qn[{stage}]));")
            if stage == 0:
                continue
            source = f"{prefix}_qn[{stage - 1}]"
            if fault.get("cut") == (index, stage):
                source = "1'b0"
            if "swap" in fault and index in fault["swap"][:2] and stage == fault["swap"][2]:
                other = fault["swap"][1] if index == fault["swap"][0] else fault["swap"][0]
                source = f"chain{other}_qn[{stage - 1}]"
            if stage % 3 == 0:
                lines.append(f"  BUFx2_ASAP7_75t_L u_{prefix}_hold{stage} (.Y({prefix}_si[{stage}]), .A({source}));")
            else:
                lines.append(f"  assign {prefix}_si[{stage}] = {source};")
        if fault.get("map_length") == index:
            flops.append(f"u_{prefix}/stage{length}_reg")
        chains.append({"index": index, "scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]",
                       "length": len(flops), "flops": flops})
    lines += [f"  assign {name} = '0;" for direction, _, name in ports
              if direction == "output" and name != "scan_out"]
    lines.append("endmodule")
    netlist = folder / "ipe_toy.v"
    netlist.write_text("\n".join(lines) + "\n")
    chain_map = folder / "scan_chains.json"
    chain_map.write_text(json.dumps({"chains": chains}, indent=1) + "\n")
    return netlist, chain_map


def selftest(args):
    """Pass the toy netlist, then break one chain at a time and expect exactly its index to fail."""
    verdicts = [gate_sim.cell_selftest()]
    for label, (fault, expected) in TOY_FAULTS.items():
        folder = FOLDER / "selftest" / label
        netlist, chain_map = write_toy(folder, fault)
        say(TAG, f"selftest {label}: {netlist.relative_to(gate_sim.ROOT)}, expected failures {expected or 'none'}")
        results = shift([netlist], read_chain_map(chain_map), folder, args)
        failing = table(results)
        verdicts.append(failing == expected)
        say(TAG, f"selftest {label}: failing chains {failing or 'none'}, "
                 f"{'as expected' if failing == expected else 'NOT as expected'}")
    passed = all(verdicts)
    say(TAG, f"selftest {'PASS' if passed else 'FAIL'}: {sum(verdicts)} of {len(verdicts)} cases as expected")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="*",
                        help="netlist files of the stitched module ipe, and optionally the chain map (.json)")
    parser.add_argument("--chains", help=f"chain map JSON (default {DEFAULT_MAP})")
    parser.add_argument("--compile-timeout", type=int, default=900, help="seconds")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    parser.add_argument("--selftest", action="store_true",
                        help="run on a generated toy netlist, intact and with broken chains")
    args = parser.parse_args()
    start = time.monotonic()

    if not gate_sim.cell_check():
        raise GateSimError("cell models fail their check")
    if args.selftest:
        return selftest(args)
    # Take a chain map given among the netlists
    maps = [name for name in args.netlists if name.endswith(".json")] + ([args.chains] if args.chains else [])
    netlists = [name for name in args.netlists if not name.endswith(".json")]
    if len(maps) > 1:
        raise GateSimError(f"more than one chain map: {', '.join(maps)}")
    if not netlists:
        raise GateSimError("no netlist given")
    args.chains = maps[0] if maps else str(DEFAULT_MAP)

    lengths = read_chain_map(pathlib.Path(args.chains))
    say(TAG, f"chain map {args.chains}: {sum(lengths.values())} flops in {CHAINS} chains")
    results = shift(netlists, lengths, FOLDER, args)
    failing = table(results)
    if failing:
        say(TAG, f"FAIL: chains {', '.join(map(str, failing))} do not shift ({time.monotonic() - start:.0f} s)")
        return 1
    say(TAG, f"PASS: {CHAINS} chains shift with their mapped lengths ({time.monotonic() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(gate_sim.main_guard(main))
