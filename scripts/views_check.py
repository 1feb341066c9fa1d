#!/usr/bin/env python3
"""Hand-off view check."""

import argparse
import pathlib
import re
import sys
import tempfile

TOP = "ipe"
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.M | re.S)
LIB_PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', re.M)
GDS_HEADER = b"\x00\x06\x00\x02"


def view_files(corners, modes):
    names = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}_physical.v"]
    names += [f"{TOP}_{corner}.lib" for corner in corners]
    names += [f"{TOP}_{corner}.spef" for corner in corners]
    names += [f"{TOP}_{mode}.sdc" for mode in modes]
    return names


def netlist_ports(path):
    """Bit names of the top module's ports, from its declarations."""
    text = path.read_text()
    start = re.search(rf"^module\s+{TOP}\b", text, re.M)
    if not start:
        raise ValueError(f"{path.name}: no module {TOP}")
    end = text.find("endmodule", start.end())
    ports = set()
    for match in DECLARATION.finditer(text[start.end():end]):
        direction, left, right, names = match.groups()
        for name in (word.strip().lstrip("\\") for word in names.split(",")):
            if left is None:
                ports.add(name)
            else:
                low, high = sorted((int(left), int(right)))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
    if not ports:
        raise ValueError(f"{path.name}: no port declarations in module {TOP}")
    return ports


def lef_pins(path):
    """Signal and supply pin names of the abstract."""
    signals, supplies = set(), set()
    for name, body in LEF_PIN.findall(path.read_text()):
        (supplies if re.search(r"\bUSE\s+(POWER|GROUND)\b", body) else signals).add(name)
    return signals, supplies


def liberty_blocks(text):
    """Each pin's name and the text of its group."""
    blocks = {}
    for match in LIB_PIN.finditer(text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            character = text[position]
            depth += {"{": 1, "}": -1}.get(character, 0)
            position += 1
        if depth:
            raise ValueError(f"pin {match.group(1)} is not closed")
        blocks[match.group(1)] = text[match.end():position - 1]
    return blocks


def arc_value(block, timing_type, table):
    """First value of a table in the pin's arc of one timing type, or None."""
    for arc in re.split(r"\btiming\s*\(\s*\)", block)[1:]:
        if re.search(rf"timing_type\s*:\s*{timing_type}\s*;", arc):
            found = re.search(rf"{table}\s*\([^)]*\)\s*\{{.*?values\s*\(\s*\"\s*([-0-9.eE+]+)", arc, re.S)
            if found:
                return float(found.group(1))
    return None


def check(folder, corners, modes, probe_input, probe_output):
    """Problems found, and the probe figures by corner."""
    problems = []
    figures = {}
    print(f"views_check: {folder}")

    # Check that every view is there and not empty
    for name in view_files(corners, modes):
        path = folder / name
        if not path.is_file():
            problems.append(f"{name}: missing")
        elif path.stat().st_size == 0:
            problems.append(f"{name}: empty")
        else:
            print(f"  {name:<20} {path.stat().st_size:>12,} bytes")
    if problems:
        return problems, figures

    # Check the formats' first records
    if (folder / f"{TOP}.gds").open("rb").read(4) != GDS_HEADER:
        problems.append(f"{TOP}.gds: no GDSII header record")
    for corner in corners:
        head = (folder / f"{TOP}_{corner}.spef").open("rb").read(4096).decode(errors="replace")
        if not head.startswith("*SPEF") or not re.search(rf'^\*DESIGN\s+"{TOP}"', head, re.M):
            problems.append(f"{TOP}_{corner}.spef: no SPEF header for {TOP}")
    for mode in modes:
        if "create_clock" not in (folder / f"{TOP}_{mode}.sdc").read_text():
            problems.append(f"{TOP}_{mode}.sdc: no clock")

    # Compare the abstract and the models with the netlist's ports
    try:
        ports = netlist_ports(folder / f"{TOP}.v")
        physical_ports = netlist_ports(folder / f"{TOP}_physical.v")
        signals, supplies = lef_pins(folder / f"{TOP}.lef")
    except ValueError as error:
        return problems + [str(error)], figures
    print(f"  netlist ports {len(ports)}, abstract signal pins {len(signals)}, supply pins {sorted(supplies)}")
    if not supplies:
        problems.append(f"{TOP}.lef: no supply pins")
    for name, found in (("physical netlist", physical_ports - supplies), ("abstract", signals)):
        if found != ports:
            missing = sorted(ports - found)[:5]
            extra = sorted(found - ports)[:5]
            problems.append(f"{name}: ports differ from {TOP}.v (missing {missing}, extra {extra})")
    for corner in corners:
        name = f"{TOP}_{corner}.lib"
        text = (folder / name).read_text()
        try:
            blocks = liberty_blocks(text)
        except ValueError as error:
            problems.append(f"{name}: {error}")
            continue
        if not re.search(rf'^\s*cell\s*\(\s*"?{TOP}"?\s*\)', text, re.M):
            problems.append(f"{name}: no cell {TOP}")
        missing = sorted(ports - set(blocks))
        extra = sorted(set(blocks) - ports - supplies)
        if missing or extra:
            problems.append(f"{name}: {len(missing)} ports missing {missing[:5]}, {len(extra)} unknown pins {extra[:5]}")
        untimed = sorted(port for port in ports if "timing" not in blocks.get(port, "timing"))
        groups = sorted({re.sub(r"\[\d+\]$", "", port) for port in untimed})
        print(f"  {name}: {len(blocks)} pins, note: {len(untimed)} ports have no arc ({' '.join(groups)})")

        # Read the probe arcs
        block_in = blocks.get(probe_input, "")
        block_out = blocks.get(probe_output, "")
        figures[corner] = {
            "setup": arc_value(block_in, "setup_rising", "rise_constraint"),
            "hold": arc_value(block_in, "hold_rising", "rise_constraint"),
            "clock_to_output": arc_value(block_out, "rising_edge", "cell_rise"),
            "latency": arc_value(blocks.get("clk", ""), "max_clock_tree_path", "cell_rise"),
        }
        for key, value in figures[corner].items():
            if value is None:
                problems.append(f"{name}: no {key.replace('_', ' ')} arc on the probe ports")

    # Check that the corners are ordered slow to fast
    if not problems:
        print(f"  probe arcs in ps: setup and hold of {probe_input} (rise), clock to {probe_output} "
              f"(rise, smallest load), clock latency (max)")
        print(f"  {'corner':<8}{'setup':>10}{'hold':>10}{'clk-to-out':>12}{'latency':>10}")
        for corner in corners:
            row = figures[corner]
            print(f"  {corner:<8}{row['setup']:>10.1f}{row['hold']:>10.1f}{row['clock_to_output']:>12.1f}"
                  f"{row['latency']:>10.1f}")
        for key in ("clock_to_output", "latency"):
            values = [figures[corner][key] for corner in corners]
            if values != sorted(values, reverse=True) or len(set(values)) != len(values):
                problems.append(f"{key.replace('_', ' ')} does not fall from {corners[0]} to {corners[-1]}: {values}")
    return problems, figures


def report(problems):
    for problem in problems:
        print(f"  FAIL {problem}")
    return 1 if problems else 0


def selftest(folder, corners, modes, probe_input, probe_output):
    """Each bad copy of good views must fail."""
    problems, _ = check(folder, corners, modes, probe_input, probe_output)
    if problems:
        report(problems)
        print("views_check selftest: FAIL, the good views do not pass")
        return 1
    slow, fast = f"{TOP}_{corners[0]}.lib", f"{TOP}_{corners[-1]}.lib"
    renamed = re.sub(rf'pin\("{re.escape(probe_input)}"\)', 'pin("renamed")', (folder / slow).read_text())
    cases = {
        "empty SPEF": (f"{TOP}_{corners[-1]}.spef", ""),
        "model without a port": (slow, renamed),
        "fast model in the slow one's place": (slow, (folder / fast).read_text()),
        "missing SDC": (f"{TOP}_{modes[0]}.sdc", None),
    }
    failed = 0
    for case, (spoiled, text) in cases.items():
        with tempfile.TemporaryDirectory() as temporary:
            bad = pathlib.Path(temporary)
            for name in view_files(corners, modes):
                if name != spoiled:
                    (bad / name).symlink_to((folder / name).resolve())
                elif text is not None:
                    (bad / name).write_text(text)
            problems, _ = check(bad, corners, modes, probe_input, probe_output)
        if problems:
            print(f"views_check selftest: {case} fails as it should: {problems[0]}")
        else:
            print(f"views_check selftest: FAIL, {case} passes")
            failed += 1
    print("views_check selftest: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--probe-input", default="bp_valid")
    parser.add_argument("--probe-output", default="bp_ready")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    arguments = (args.folder, args.corners, args.modes, args.probe_input, args.probe_output)
    if args.selftest:
        return selftest(*arguments)
    problems, _ = check(*arguments)
    if report(problems):
        print(f"views_check: FAIL, {len(problems)} problems")
        return 1
    print("views_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
