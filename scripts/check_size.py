#!/usr/bin/env python3
"""Cell count against the planned size."""

import argparse
import collections
import pathlib
import re
import sys
import tempfile

PLANNED_CELLS = 50000
CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def count_cells(path):
    """Count the instances of each cell in a flat netlist, statement by statement."""
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", " ", path.read_text(), flags=re.S)
    counts = collections.Counter()
    modules = 0
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "endmodule":
            words = words[1:]
            if not words:
                continue
        if words[0] == "module":
            modules += 1
            continue
        if words[0] in KEYWORDS:
            continue
        match = CELL.match(statement)
        if not match:
            raise ValueError(f"{path}: unparsed statement: {' '.join(words)[:80]}")
        counts[match.group(1)] += 1
    if modules != 1:
        raise ValueError(f"{path}: {modules} modules, expected one flat module")
    return counts


def check(path, planned):
    """Print the count and return whether it is within the planned size."""
    counts = count_cells(path)
    total = sum(counts.values())
    support = sum(n for cell, n in counts.items() if cell.startswith(("BUF", "TIE", "TAPCELL", "FILLER", "DECAP")))
    logic = total - support
    print(f"check_size: {path.name}: {total} cells, {logic} without buffers, ties and physical cells")
    print(f"check_size: planned {planned}, ratio {logic / planned:.2f}")
    return logic <= planned


def selftest():
    """Expect the check to fail on an oversized and on an unreadable netlist."""
    good = "module ipe (a, y);\n  input a;\n  output y;\n  INVx1_ASAP7_75t_R u0 (.A(a), .Y(y));\n" \
           "  BUFx3_ASAP7_75t_R u1 (.A(a), .Y(y));\nendmodule\n"
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        netlist = pathlib.Path(folder) / "ipe.v"
        netlist.write_text(good)
        if not check(netlist, 1):
            print("check_size: SELFTEST FAIL a netlist within its size failed")
            failures += 1
        netlist.write_text(good.replace("BUFx3", "INVx2"))
        if check(netlist, 1):
            print("check_size: SELFTEST FAIL an oversized netlist passed")
            failures += 1
        else:
            print("check_size: SELFTEST PASS an oversized netlist fails")
        netlist.write_text(good.replace("  BUFx3", "  ??? BUFx3"))
        try:
            check(netlist, 10)
            print("check_size: SELFTEST FAIL an unparsed line passed")
            failures += 1
        except ValueError as error:
            print(f"check_size: SELFTEST PASS unparsed line fails: {error}")
    print("check_size: SELFTEST", "FAIL" if failures else "PASS")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--planned", type=int, default=PLANNED_CELLS)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    try:
        passed = check(pathlib.Path(args.netlist), args.planned)
    except (OSError, ValueError) as error:
        print(f"check_size: FAIL {error}")
        return 1
    print("check_size:", "PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
