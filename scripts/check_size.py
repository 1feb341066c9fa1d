#!/usr/bin/env python3
"""Cell count against the planned size."""

import argparse
import collections
import csv
import pathlib
import re
import sys
import tempfile

PLAN = pathlib.Path(__file__).with_name("unit_size.csv")
FLAT_ROW = "Flat netlist"
TOP = "ipe"
SUPPORT = ("BUF", "TIE", "TAPCELL", "FILLER", "DECAP")
CELL = re.compile(r"^\s*(\\\S+|[A-Za-z][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "reg"}


def read_plan(path):
    """Return the planned cells and the limit of every unit and of the flat netlist."""
    plan = {}
    with open(path, newline="") as file:
        for row in csv.DictReader(file):
            try:
                unit = row["Unit"].strip()
                planned = int(row["Planned cells"].replace(",", ""))
                tolerance = re.fullmatch(r"\+(\d+)(%| cells?)", row["Tolerance"].strip())
                if planned <= 0:
                    raise ValueError
                if tolerance.group(2) == "%":
                    limit = planned + planned * int(tolerance.group(1)) // 100
                else:
                    limit = planned + int(tolerance.group(1))
                plan[unit] = (planned, limit)
            except (KeyError, AttributeError, ValueError, TypeError):
                raise ValueError(f"{path}: unparsed plan row: {row}") from None
    if FLAT_ROW not in plan or len(plan) < 2:
        raise ValueError(f"{path}: the plan needs units and a '{FLAT_ROW}' row")
    return plan


def read_netlist(path):
    """Count the instances of each cell type in every module, statement by statement."""
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", " ", path.read_text(), flags=re.S)
    modules = {}
    counts = None
    for statement in text.split(";"):
        words = statement.split()
        if words and words[0] == "endmodule":
            counts = None
            words = words[1:]
            statement = " ".join(words)
        if not words:
            continue
        if words[0] == "module":
            name = words[1].split("(")[0].lstrip("\\")
            counts = modules.setdefault(name, collections.Counter())
            continue
        if words[0] in KEYWORDS:
            continue
        match = CELL.match(statement)
        if counts is None or not match:
            raise ValueError(f"{path}: unparsed statement: {' '.join(words)[:80]}")
        counts[match.group(1).lstrip("\\")] += 1
    if not modules:
        raise ValueError(f"{path}: no module")
    return modules


def logic_cells(counts, modules):
    """Count library cells, leaving out buffers, ties, physical cells and submodules."""
    return sum(n for cell, n in counts.items() if cell not in modules and not cell.startswith(SUPPORT))


def measure(flat_path, unit_path, plan):
    """Return the logic cells of the flat netlist and of each planned unit."""
    flat = read_netlist(flat_path)
    if len(flat) != 1:
        raise ValueError(f"{flat_path}: {len(flat)} modules, expected one flat module")
    measured = {FLAT_ROW: logic_cells(next(iter(flat.values())), flat)}

    units = read_netlist(unit_path)
    for module, counts in units.items():
        unit = module.split("$")[0]
        if unit not in plan or unit == FLAT_ROW or (unit == TOP and module != TOP):
            raise ValueError(f"{unit_path}: module {module} belongs to no planned unit")
        measured[unit] = measured.get(unit, 0) + logic_cells(counts, units)
    return measured


def check(flat_path, unit_path, plan_path):
    """Print each unit against its plan and return whether every one is within it."""
    plan = read_plan(plan_path)
    measured = measure(flat_path, unit_path, plan)
    passed = True
    print(f"check_size: {'unit':<14} {'cells':>8} {'planned':>8} {'limit':>8} {'ratio':>6}")
    for unit, (planned, limit) in plan.items():
        if unit not in measured:
            print(f"check_size: {unit:<14} {'missing':>8} {planned:8} {limit:8}   FAIL")
            passed = False
            continue
        cells = measured[unit]
        verdict = "ok" if cells <= limit else "FAIL"
        passed &= cells <= limit
        print(f"check_size: {unit:<14} {cells:8} {planned:8} {limit:8} {cells / planned:6.3f} {verdict}")
    unit_sum = sum(cells for unit, cells in measured.items() if unit != FLAT_ROW)
    print(f"check_size: units {unit_sum} together, flat netlist {measured[FLAT_ROW]}; "
          "buffers, ties and physical cells left out")
    return passed


def run(flat_path, unit_path, plan_path):
    """Run the check and turn every error into a failure."""
    try:
        passed = check(pathlib.Path(flat_path), pathlib.Path(unit_path), pathlib.Path(plan_path))
    except (OSError, ValueError) as error:
        print(f"check_size: FAIL {error}")
        return False
    print("check_size:", "PASS" if passed else "FAIL")
    return passed


def selftest():
    """Expect the check to pass on a design within its plan and fail on each bad input."""
    plan = ("Unit,Instance,Planned cells,Tolerance,Dominated by\n"
            "ipe_lane,u_lane,2,+10%,filters\n"
            "ipe,top level,1,+1 cell,glue\n"
            '"Flat netlist",ipe,"3",+10%,\n')
    inverter = "  INVx1_ASAP7_75t_R u{0} (.A(a), .Y(y));\n"
    instance = "  \\ipe_lane$ipe.u_lane  u_lane (.a(a), .y(w));\n"
    top = "module ipe (a, y);\n  input a;\n  output y;\n  wire w;\n" + inverter.format(3) + instance + "endmodule\n"
    lane = ("module \\ipe_lane$ipe.u_lane (a, y);\n  input a;\n  output y;\n"
            + inverter.format(0) + inverter.format(1) + "  BUFx3_ASAP7_75t_R u2 (.A(a), .Y(y));\nendmodule\n")
    flat = ("module ipe (a, y);\n  input a;\n  output y;\n" + "".join(inverter.format(n) for n in range(3))
            + "  TIELOx1_ASAP7_75t_R u9 (.L(y));\nendmodule\n")
    cases = [
        ("a design within its plan passes", True, {}),
        ("an oversized unit fails", False, {"units": top + lane.replace("BUFx3", "INVx2")}),
        ("a unit over its fixed tolerance fails", False, {"units": top.replace(instance, inverter.format(4) * 2 + instance) + lane}),
        ("an oversized flat netlist fails", False, {"flat": flat.replace("TIELOx1", "INVx2")}),
        ("an unparsed unit netlist fails", False, {"units": top + lane.replace("  BUFx3", "  ??? BUFx3")}),
        ("a missing unit netlist fails", False, {"units": None}),
        ("a unit left out of the netlist fails", False, {"units": top.replace(instance, "")}),
        ("a module outside the plan fails", False, {"units": top + lane + lane.replace("ipe_lane$", "ipe_win$")}),
        ("a flat netlist with two modules fails", False, {"flat": flat + lane}),
        ("an unparsed plan row fails", False, {"plan": plan.replace("+10%,filters", "10 percent,filters")}),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        paths = {name: pathlib.Path(folder) / name for name in ("flat", "units", "plan")}
        for name, expected, changes in cases:
            files = {"flat": flat, "units": top + lane, "plan": plan}
            files.update(changes)
            for key, path in paths.items():
                path.unlink(missing_ok=True)
                if files[key] is not None:
                    path.write_text(files[key])
            print(f"check_size: selftest: {name}")
            if run(paths["flat"], paths["units"], paths["plan"]) == expected:
                print(f"check_size: SELFTEST PASS {name}")
            else:
                print(f"check_size: SELFTEST FAIL {name}")
                failures += 1
    print("check_size: SELFTEST", "FAIL" if failures else "PASS")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat", nargs="?", help="flat netlist of the flow's synthesis")
    parser.add_argument("units", nargs="?", help="netlist of the synthesis that keeps the units")
    parser.add_argument("--plan", default=PLAN)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not args.flat or not args.units:
        parser.error("both netlists are needed")
    return 0 if run(args.flat, args.units, args.plan) else 1


if __name__ == "__main__":
    sys.exit(main())
