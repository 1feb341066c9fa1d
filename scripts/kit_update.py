#!/usr/bin/env python3
"""Kit update derivation."""

import argparse
import fnmatch
import gzip
import json
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

PLATFORM = pathlib.Path("/opt/orfs/flow/platforms/asap7")
VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
CORNERS = ("SS", "TT", "FF")
REQUIRED_GROUPS = ("AO", "OA", "INVBUF", "SEQ", "SIMPLE")
LIBRARY_FILE = re.compile(
    r"^asap7sc7p5t_(?P<group>[A-Z0-9]+)_(?P<vt>LVT|RVT|SLVT)_(?P<corner>SS|TT|FF)_nldm_\w+\.lib(\.gz)?$")

# Wire capacitance of the update, by routing layer
CAP_SCALE = {1: 1.08, 2: 1.08, 3: 1.08, 4: 1.05, 5: 1.05, 6: 1.05, 7: 1.05}

# Routing layers of the flow, which weight the scale of the estimate's average wire
SIGNAL_LAYERS = (2, 3, 4, 5, 6, 7)
CLOCK_LAYERS = (4, 5, 6, 7)

SLVT_SEQUENTIAL = "slvt_sequential"
WEAKEST = "weakest_buffer_inverter"
FOUR_INPUT = "four_input_aoi_oai"


class KitError(Exception):
    pass


# Liberty groups

TOKEN = re.compile(r'/\*.*?\*/|"(?:\\.|[^"\\\n])*"|[{};]|/\*|"', re.S)
CELL_HEADER = re.compile(r'^cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)$')
PIN_HEADER = re.compile(r'^pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)$')
SEQUENTIAL_GROUPS = ("ff", "latch", "ff_bank", "latch_bank", "statetable")


class Group:
    __slots__ = ("header", "start", "body", "end", "children")

    def __init__(self, header, start, body):
        self.header = header
        self.start = start
        self.body = body
        self.end = None
        self.children = []

    def kind(self):
        return self.header.split("(", 1)[0].strip()

    def own_text(self, text):
        parts = []
        position = self.body
        for child in self.children:
            parts.append(text[position:child.start])
            position = child.end
        parts.append(text[position:self.end - 1])
        return "".join(parts)


def parse_liberty(text, name, keep_depth=4):
    """Groups down to keep_depth, with the library as the single root."""
    roots = []
    stack = []
    depth = 0
    mark = 0
    for match in TOKEN.finditer(text):
        token = match.group()
        if token in ('"', "/*"):
            line = text.count("\n", 0, match.start()) + 1
            raise KitError(f"{name}:{line}: unterminated {'string' if token == chr(34) else 'comment'}")
        if token.startswith("/*"):
            mark = match.end()
            continue
        if token.startswith('"'):
            continue
        if token == ";":
            mark = match.end()
        elif token == "{":
            depth += 1
            if depth <= keep_depth:
                header = text[mark:match.start()]
                begin = mark + len(header) - len(header.lstrip())
                line = text.rfind("\n", 0, begin) + 1
                start = line if not text[line:begin].strip() else begin
                group = Group(" ".join(header.split()), start, match.end())
                (stack[-1].children if stack else roots).append(group)
                stack.append(group)
            mark = match.end()
        else:
            if depth == 0:
                line = text.count("\n", 0, match.start()) + 1
                raise KitError(f"{name}:{line}: closing brace without a group")
            if depth <= keep_depth:
                group = stack.pop()
                group.end = match.end()
            depth -= 1
            mark = match.end()
    if depth:
        raise KitError(f"{name}: groups left open at the end of the file: {depth}")
    tail = re.sub(r"/\*.*?\*/", "", text[mark:], flags=re.S).strip()
    if tail:
        raise KitError(f"{name}: text after the library group: {tail[:40]!r}")
    if len(roots) != 1 or roots[0].kind() != "library":
        raise KitError(f"{name}: expected one library group, found {[root.header for root in roots]}")
    return roots[0]


class Cell:
    def __init__(self, name, group, inputs, outputs, sequential):
        self.name = name
        self.group = group
        self.inputs = inputs
        self.outputs = outputs
        self.sequential = sequential


def read_cells(text, library, name):
    cells = {}
    for group in library.children:
        if group.kind() != "cell":
            continue
        match = CELL_HEADER.match(group.header)
        if not match:
            raise KitError(f"{name}: unreadable cell header {group.header!r}")
        inputs = []
        outputs = {}
        sequential = "clock_gating_integrated_cell" in group.own_text(text)
        for child in group.children:
            kind = child.kind()
            if kind in SEQUENTIAL_GROUPS:
                sequential = True
            if kind != "pin":
                continue
            pin = PIN_HEADER.match(child.header)
            if not pin:
                raise KitError(f"{name}: {match.group(1)}: unreadable pin header {child.header!r}")
            own = child.own_text(text)
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?\s*;", own)
            if not direction:
                raise KitError(f"{name}: {match.group(1)}/{pin.group(1)} has no direction")
            if direction.group(1) == "input":
                inputs.append(pin.group(1))
            elif direction.group(1) == "output":
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"\s*;", own)
                outputs[pin.group(1)] = function.group(1) if function else None
        if match.group(1) in cells:
            raise KitError(f"{name}: cell {match.group(1)} appears twice")
        cells[match.group(1)] = Cell(match.group(1), group, inputs, outputs, sequential)
    if not cells:
        raise KitError(f"{name}: no cells")
    return cells


def open_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rb") as handle:
            return handle.read().decode("latin-1")
    return path.read_bytes().decode("latin-1")


def write_text(path, text):
    data = text.encode("latin-1")
    if path.suffix == ".gz":
        with open(path, "wb") as raw, gzip.GzipFile("", "wb", 6, raw, mtime=0) as handle:
            handle.write(data)
    else:
        path.write_bytes(data)


# Cell classes

NAME = re.compile(r"^(?P<family>[A-Z][A-Z0-9]*?)x(?P<drive>\d*(?:p\d+)?)(?P<variant>[a-z]*)_ASAP7_75t_(?P<tag>L|R|SL)$")


def drive_of(text):
    whole, _, fraction = text.partition("p")
    return float((whole or "0") + "." + (fraction or "0"))


def split_name(cell):
    match = NAME.match(cell)
    if not match:
        raise KitError(f"cell name {cell} has no drive strength")
    family = re.sub(r"\d+$", "", match.group("family"))
    return family, drive_of(match.group("drive")), match.group("variant")


def name_inputs(cell):
    """Inputs and inversion as the AO/OA naming gives them (AOI211 is !(A1 A2 + B + C))."""
    family = NAME.match(cell).group("family")
    if family.startswith(("AOI", "OAI")):
        return sum(int(digit) for digit in family[3:]), True
    inverting = family.endswith("I")
    return sum(int(digit) for digit in re.findall(r"\d", family)), inverting


def function_is_inverting(function):
    """An and-or-invert in sum-of-products form has every literal negated; a bare !(...) also counts."""
    literals = re.findall(r"(!?)\s*([A-Za-z_][A-Za-z0-9_]*)", function)
    if re.fullmatch(r"\s*!\s*\(.*\)\s*", function) and "!" not in function.strip()[1:]:
        return True
    return bool(literals) and all(bang for bang, _ in literals) and "!(" not in function.replace(" ", "")


def dont_use_patterns(platform):
    patterns = []
    config = platform / "config.mk"
    if not config.is_file():
        raise KitError(f"{config} is missing")
    for line in config.read_text().splitlines():
        match = re.match(r"^\s*export\s+DONT_USE_CELLS\s*(\?=|\+=|:=|=)\s*(.*)$", line)
        if match:
            patterns.extend(match.group(2).split())
    if not patterns:
        raise KitError(f"{config} sets no DONT_USE_CELLS")
    return patterns


def unusable(cell, patterns):
    return any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)


def weakest_of_families(cells, patterns, name):
    """Banned cell and its replacement for each buffer and inverter family."""
    families = {}
    for cell in cells:
        family, drive, variant = split_name(cell)
        families.setdefault(family, []).append((drive, variant != "", cell))
    chosen = {}
    for family, members in sorted(families.items()):
        ranked = sorted(members)
        tied = [member for member in ranked if member[:2] == ranked[0][:2]]
        if len(tied) > 1:
            # Delay cells such as HB1xp67 to HB4xp67 share one drive, and the platform already bars them
            if not all(unusable(member[2], patterns) for member in tied):
                raise KitError(f"{name}: family {family} has several weakest cells: {[member[2] for member in tied]}")
            chosen[family] = (None, None, [member[2] for member in ranked])
            continue
        weakest = ranked[0]
        stronger = [member for member in ranked if member[0] > weakest[0] and not unusable(member[2], patterns)]
        if not stronger:
            raise KitError(f"{name}: family {family} has no usable drive above {weakest[2]}")
        excluded = [member[2] for member in ranked if unusable(member[2], patterns)]
        chosen[family] = (weakest[2], stronger[0][2], excluded)
    return chosen


def four_input_cells(cells, name):
    """4-input and-or-invert and or-and-invert cells, by function and pin count, checked against the name."""
    banned = []
    for cell in cells.values():
        if len(cell.outputs) != 1:
            raise KitError(f"{name}: {cell.name} has {len(cell.outputs)} outputs")
        function = next(iter(cell.outputs.values()))
        if function is None:
            raise KitError(f"{name}: {cell.name} has no output function")
        variables = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function))
        if variables != set(cell.inputs):
            raise KitError(f"{name}: {cell.name} function {function!r} does not use its inputs {cell.inputs}")
        by_function = function_is_inverting(function) and len(cell.inputs) == 4
        count, inverting = name_inputs(cell.name)
        by_name = inverting and count == 4
        if count != len(cell.inputs) or inverting != function_is_inverting(function):
            raise KitError(f"{name}: {cell.name} name does not match its function {function!r}")
        if by_function != by_name:
            raise KitError(f"{name}: {cell.name} is classed differently by name and by function")
        if by_function:
            banned.append(cell.name)
    return banned


# Liberty derivation

def library_files(platform):
    folder = platform / "lib" / "NLDM"
    files = []
    for path in sorted(folder.glob("asap7sc7p5t_*")):
        match = LIBRARY_FILE.match(path.name)
        if match:
            files.append((path, match.group("group"), match.group("vt"), match.group("corner")))
    for vt in VT_TAGS:
        for corner in CORNERS:
            for group in REQUIRED_GROUPS:
                if not any(f[1:] == (group, vt, corner) for f in files):
                    raise KitError(f"{folder}: no {group} library for {vt} {corner}")
    return files


def remove_cells(text, groups):
    parts = []
    position = 0
    for group in sorted(groups, key=lambda g: g.start):
        parts.append(text[position:group.start])
        position = group.end
        if text.startswith("\n", position):
            position += 1
    parts.append(text[position:])
    return "".join(parts)


def verify_liberty(text, name, expected, banned):
    """Fail unless the derived file parses and holds exactly the expected cells."""
    library = parse_liberty(text, name, keep_depth=2)
    found = set()
    for group in library.children:
        if group.kind() == "cell":
            match = CELL_HEADER.match(group.header)
            if not match:
                raise KitError(f"{name}: unreadable cell header {group.header!r}")
            found.add(match.group(1))
    survivors = sorted(found & banned)
    if survivors:
        raise KitError(f"{name}: banned cells remain: {' '.join(survivors)}")
    if found != expected:
        raise KitError(f"{name}: cells differ from the expected set: "
                       f"missing {sorted(expected - found)[:5]}, extra {sorted(found - expected)[:5]}")
    return len(found)


def derive_liberty(platform, out):
    files = library_files(platform)
    patterns = dont_use_patterns(platform)
    print(f"kit_update: {len(files)} Liberty files, unusable already: {' '.join(patterns)}")

    # Classify the cells of every file
    cells_of = {}
    texts = {}
    for path, group, vt, corner in files:
        text = open_text(path)
        library = parse_liberty(text, path.name)
        texts[path] = (text, library)
        cells_of[path] = read_cells(text, library, path.name)

    # Collect the bans of each Vt and check that every corner agrees
    bans = {}
    families = {}
    for vt in VT_TAGS:
        for corner in CORNERS:
            found = {}
            for path, group, file_vt, file_corner in files:
                if (file_vt, file_corner) != (vt, corner):
                    continue
                cells = cells_of[path]
                if vt == "SLVT":
                    if group == "SEQ" and not all(cell.sequential for cell in cells.values()):
                        plain = [cell.name for cell in cells.values() if not cell.sequential]
                        raise KitError(f"{path.name}: cells not recognized as sequential: {plain}")
                    for cell in cells.values():
                        if cell.sequential:
                            found[cell.name] = (SLVT_SEQUENTIAL, cell.name[:-len("_SL")] + "_L")
                if group == "INVBUF":
                    chosen = weakest_of_families(cells, patterns, path.name)
                    families[(vt, corner)] = chosen
                    for family, (weakest, replacement, excluded) in chosen.items():
                        if weakest:
                            found[weakest] = (WEAKEST, replacement)
                if group in ("AO", "OA"):
                    for cell in four_input_cells(cells, path.name):
                        found[cell] = (FOUR_INPUT, None)
            if vt in bans and bans[vt] != found:
                raise KitError(f"{vt}: the {corner} corner bans a different set of cells")
            bans[vt] = found

    # Every replacement must exist at the same corner
    every_cell = {}
    for path, group, vt, corner in files:
        every_cell.setdefault(corner, set()).update(cells_of[path])
    banned = {cell: entry for vt in bans for cell, entry in bans[vt].items()}
    for cell, (kind, replacement) in sorted(banned.items()):
        for corner in CORNERS:
            if replacement and replacement not in every_cell[corner]:
                raise KitError(f"{cell}: replacement {replacement} is missing at {corner}")
            if replacement in banned:
                raise KitError(f"{cell}: replacement {replacement} is banned too")

    # Write the derived files
    lib_out = out / "lib"
    lib_out.mkdir(parents=True, exist_ok=True)
    records = []
    names = set(banned)
    for path, group, vt, corner in files:
        text, library = texts[path]
        cells = cells_of[path]
        removed = [cell for cell in cells if cell in names]
        derived = remove_cells(text, [cells[cell].group for cell in removed])
        count = verify_liberty(derived, path.name, set(cells) - set(removed), names)
        write_text(lib_out / path.name, derived)
        records.append({"file": path.name, "group": group, "vt": vt, "corner": corner,
                        "cells_in": len(cells), "cells_out": count, "removed": sorted(removed)})
        print(f"  {path.name:48s} cells {len(cells):3d} -> {count:3d}")
        del texts[path]
    return banned, families, records


def read_check(out, records, sta="sta"):
    """Read every derived file with OpenSTA, one session for each corner."""
    for corner in CORNERS:
        files = [record["file"] for record in records if record["corner"] == corner]
        script = out / f"read_liberty_{corner}.tcl"
        lines = [f"read_liberty {{{out / 'lib' / name}}}\nputs \"read_liberty: {name}\"" for name in files]
        script.write_text("\n".join(lines) + "\nputs \"read_liberty: done\"\n")
        log = out / f"read_liberty_{corner}.log"
        status = run_sta(sta, script, log)
        text = log.read_text(errors="replace")
        errors = [line for line in text.splitlines() if re.match(r"^(Error|\[ERROR)", line)]
        read = re.findall(r"^read_liberty: (\S+)$", text, re.M)
        if status or errors or read[-1:] != ["done"] or len(read) != len(files) + 1:
            raise KitError(f"OpenSTA read of the {corner} files failed (exit {status}, "
                           f"{len(read) - 1 if read else 0} of {len(files)} read): "
                           f"{(errors or ['no error line'])[0]}, see {log}")
        codes = re.findall(r"^(?:\[WARNING STA-|Warning )(\d+)", text, re.M)
        summary = ", ".join(f"{codes.count(code)} of {code}" for code in sorted(set(codes))) or "none"
        print(f"  OpenSTA reads the {len(files)} {corner} files, warnings: {summary}")


def run_sta(sta, script, log):
    try:
        with open(log, "w") as handle:
            return subprocess.run([sta, "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                  stdout=handle, stderr=subprocess.STDOUT, timeout=1800).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        raise KitError(f"OpenSTA did not run: {error}")


# RC setup

SET_LAYER = re.compile(r"^set_layer_rc\s+-layer\s+M(\d+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$")
SET_VIA = re.compile(r"^set_layer_rc\s+-via\s+V(\d+)\s+-resistance\s+(\S+)\s*$")
SET_WIRE = re.compile(r"^set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$")


def wire_scale(layers, capacitance):
    missing = [layer for layer in layers if layer not in capacitance]
    if missing:
        raise KitError(f"setRC.tcl gives no capacitance for M{missing[0]}")
    total = sum(capacitance[layer] for layer in layers)
    return sum(capacitance[layer] * CAP_SCALE.get(layer, 1.0) for layer in layers) / total


def derive_set_rc(source, target):
    if not source.is_file():
        raise KitError(f"{source} is missing")
    lines = source.read_text().splitlines()
    capacitance = {}
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        layer = SET_LAYER.match(stripped)
        if layer:
            capacitance[int(layer.group(1))] = float(layer.group(3))
        elif not SET_VIA.match(stripped) and not SET_WIRE.match(stripped):
            raise KitError(f"{source.name}:{number}: unparsed line {stripped!r}")
    scales = {"signal": wire_scale(SIGNAL_LAYERS, capacitance), "clock": wire_scale(CLOCK_LAYERS, capacitance)}

    # Scale the layer capacitance, and the average wire by the share of each layer
    derived = ["# Kit update RC: M1 to M3 at 1.08 and M4 to M7 at 1.05 of the platform capacitance"]
    for line in lines:
        stripped = line.strip()
        layer = SET_LAYER.match(stripped)
        wire = SET_WIRE.match(stripped)
        if layer and int(layer.group(1)) in CAP_SCALE:
            value = float(layer.group(3)) * CAP_SCALE[int(layer.group(1))]
            line = f"set_layer_rc -layer M{layer.group(1)} -resistance {layer.group(2)} -capacitance {value:.5E}"
        elif wire:
            value = float(wire.group(3)) * scales[wire.group(1)]
            line = f"set_wire_rc -{wire.group(1)} -resistance {wire.group(2)} -capacitance {value:.5E}"
        derived.append(line)
    target.write_text("\n".join(derived) + "\n")
    scaled = sorted(layer for layer in capacitance if layer in CAP_SCALE)
    print(f"kit_update: {target.name}, layers M{scaled[0]} to M{scaled[-1]} scaled, "
          f"average wire x{scales['signal']:.4f} signal (M2 to M7), x{scales['clock']:.4f} clock (M4 to M7)")
    return scales


# OpenRCX rules

RULE_PATTERNS = (
    (re.compile(r"^Extraction Rules for OpenRCX$"), "title"),
    (re.compile(r"^DIAGMODEL (ON|OFF)$"), "setting"),
    (re.compile(r"^LayerCount \d+$"), "setting"),
    (re.compile(r"^DensityRate( +[-0-9.eE+]+)+$"), "setting"),
    (re.compile(r"^DensityModel \d+$"), "model"),
    (re.compile(r"^END DensityModel \d+$"), "model_end"),
    (re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$"), "section"),
    (re.compile(r"^WIDTH Table (\d+) entries:((?: +[-0-9.eE+]+)*) *$"), "widths"),
    (re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) (\d+)$"), "pattern"),
    (re.compile(r"^Metal (\d+) OVER (\d+) UNDER (\d+)$"), "overunder"),
    (re.compile(r"^DIST count (\d+) width ([-0-9.eE+]+)$"), "dist"),
)
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
DIST_ROW = re.compile(rf"^({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})$")


def parse_rules(lines, name):
    """Each DIST row as (line index, main metal, section, values); fails on any unknown line."""
    rows = []
    section = None
    metal = None
    pending = 0
    in_dist = False
    for index, line in enumerate(lines):
        stripped = line.strip()
        if in_dist:
            if stripped == "END DIST":
                if pending:
                    raise KitError(f"{name}:{index + 1}: DIST table is {pending} rows short of its count")
                in_dist = False
                continue
            row = DIST_ROW.match(stripped)
            if not row or pending == 0:
                raise KitError(f"{name}:{index + 1}: unparsed line in a DIST table {stripped!r}")
            rows.append((index, metal, section, [float(value) for value in row.groups()]))
            pending -= 1
            continue
        if not stripped:
            continue
        for pattern, kind in RULE_PATTERNS:
            match = pattern.match(stripped)
            if match:
                break
        else:
            raise KitError(f"{name}:{index + 1}: unparsed line {stripped!r}")
        if kind == "title" and index != 0:
            raise KitError(f"{name}:{index + 1}: title line out of place")
        if kind == "section":
            section = match.group(2)
            metal = int(match.group(1))
        elif kind == "widths":
            if len(match.group(2).split()) != int(match.group(1)):
                raise KitError(f"{name}:{index + 1}: width table count does not match its entries")
        elif kind in ("pattern", "overunder"):
            found = "OVERUNDER" if kind == "overunder" else match.group(2)
            if found != section or int(match.group(1)) != metal:
                raise KitError(f"{name}:{index + 1}: pattern {stripped!r} outside its Metal {metal} {section} section")
        elif kind == "dist":
            if section is None:
                raise KitError(f"{name}:{index + 1}: DIST table outside a section")
            pending = int(match.group(1))
            in_dist = True
    if in_dist:
        raise KitError(f"{name}: DIST table left open at the end of the file")
    if not rows or not lines or lines[0].strip() != "Extraction Rules for OpenRCX":
        raise KitError(f"{name}: not an OpenRCX rules file")
    return rows


def scaled_row(metal, section, values):
    """Coupling and ground (fringe and area) capacitance columns scale; distance and resistance do not."""
    if section == "RESOVER" or metal not in CAP_SCALE:
        return values
    factor = CAP_SCALE[metal]
    return [values[0], values[1] * factor, values[2] * factor, values[3]]


def derive_rules(source, target):
    if not source.is_file():
        raise KitError(f"{source} is missing")
    lines = source.read_text().splitlines()
    rows = parse_rules(lines, source.name)
    derived = list(lines)
    for index, metal, section, values in rows:
        new = scaled_row(metal, section, values)
        if new is not values:
            derived[index] = " ".join(f"{value:g}" for value in new)
    target.write_text("\n".join(derived) + "\n")
    return verify_rules(lines, derived, target.name)


def verify_rules(lines, derived, name):
    """Fail unless every capacitance moved by its layer's factor and nothing else changed."""
    before = parse_rules(lines, "platform rules")
    after = parse_rules(derived, name)
    if len(before) != len(after) or len(lines) != len(derived):
        raise KitError(f"{name}: the table layout changed")
    moved = set()
    counts = {}
    for (index, metal, section, old), (_, _, _, new) in zip(before, after):
        moved.add(index)
        expected = scaled_row(metal, section, old)
        if expected is old:
            if lines[index] != derived[index]:
                raise KitError(f"{name}:{index + 1}: row changed that must stay as in the kit")
            continue
        for column, (want, got) in enumerate(zip(expected, new)):
            if abs(want - got) > 1e-5 * abs(want) + 1e-30:
                raise KitError(f"{name}:{index + 1}: column {column + 1} is {got:g}, expected {want:g}")
        key = f"M{metal}"
        counts.setdefault(key, {"rows": 0, "coupling": 0, "ground": 0})
        counts[key]["rows"] += 1
        counts[key]["coupling"] += old[1] != 0
        counts[key]["ground"] += old[2] != 0
    for index, (old, new) in enumerate(zip(lines, derived)):
        if index not in moved and old != new:
            raise KitError(f"{name}:{index + 1}: header line changed")
    return counts


# Main flow

def derive(platform, out, sta="sta"):
    out.mkdir(parents=True, exist_ok=True)

    # Drop the manifest first, so that a failed run leaves no kit that looks complete
    for name in ("manifest.json", "banned_cells.txt"):
        (out / name).unlink(missing_ok=True)
    scales = derive_set_rc(platform / "setRC.tcl", out / "setRC.tcl")
    counts = derive_rules(platform / "rcx_patterns.rules", out / "rcx_patterns.rules")
    for metal, count in sorted(counts.items(), key=lambda item: int(item[0][1:])):
        print(f"  rcx_patterns.rules {metal}: x{CAP_SCALE[int(metal[1:])]:.2f} on {count['rows']} rows, "
              f"{count['coupling']} coupling and {count['ground']} ground values non-zero")
    banned, families, records = derive_liberty(platform, out)
    read_check(out, records, sta)

    # Print the bans
    for vt in VT_TAGS:
        for family, (weakest, replacement, excluded) in sorted(families[(vt, "SS")].items()):
            note = f"{weakest} -> {replacement}" if weakest else "none usable, nothing banned"
            skipped = f" (already unusable: {' '.join(excluded)})" if excluded else ""
            print(f"  weakest {vt:4s} {family:8s} {note}{skipped}")
    for kind in (SLVT_SEQUENTIAL, FOUR_INPUT):
        cells = sorted(cell for cell, (found, _) in banned.items() if found == kind)
        print(f"  {kind}: {len(cells)} cells")
        for start in range(0, len(cells), 6):
            print("    " + " ".join(cells[start:start + 6]))

    # Write the manifest and the swap table
    manifest = {
        "platform": str(platform),
        "capacitance_scale": {f"M{layer}": factor for layer, factor in CAP_SCALE.items()},
        "resistance_scale": 1.0,
        "average_wire_scale": {"signal": round(scales["signal"], 6), "clock": round(scales["clock"], 6),
                               "signal_layers": [f"M{layer}" for layer in SIGNAL_LAYERS],
                               "clock_layers": [f"M{layer}" for layer in CLOCK_LAYERS]},
        "rules_scaled": counts,
        "banned": [{"cell": cell, "kind": kind, "replacement": replacement}
                   for cell, (kind, replacement) in sorted(banned.items())],
        "libraries": records,
    }
    (out / "manifest.json").write_text(json.dumps(manifest, indent=2) + "\n")
    table = ["# kind cell replacement"]
    table += [f"{kind} {cell} {replacement or '-'}" for cell, (kind, replacement) in sorted(banned.items())]
    (out / "banned_cells.txt").write_text("\n".join(table) + "\n")
    totals = {kind: sum(1 for found, _ in banned.values() if found == kind)
              for kind in (SLVT_SEQUENTIAL, WEAKEST, FOUR_INPUT)}
    print(f"kit_update: PASS, {len(banned)} cells banned ({', '.join(f'{n} {k}' for k, n in totals.items())}), "
          f"written to {out}")


# Self-test on bad inputs

def synthetic_cell(name, pins, function=None, sequential=False):
    body = [f"  cell ({name}) {{", "    area : 1.0;"]
    for pin in pins[:-1]:
        body += [f"    pin ({pin}) {{", "      direction : input;", "      capacitance : 0.5;", "    }"]
    if sequential:
        body += ['    ff (IQ, IQN) {', '      clocked_on : "CLK";', f'      next_state : "{pins[0]}";', "    }"]
    body += [f"    pin ({pins[-1]}) {{", "      direction : output;",
             f'      function : "{function or "IQ"}";', "    }", "  }"]
    return "\n".join(body)


def synthetic_library(name, cells):
    header = [f"library ({name}) {{", "  delay_model : table_lookup;", "  time_unit : \"1ps\";",
              "  capacitive_load_unit (1,ff);", "  voltage_unit : \"1V\";", "  current_unit : \"1mA\";",
              "  /* derived {kit} */"]
    return "\n".join(header + cells + ["}"]) + "\n"


def synthetic_platform(root):
    """A small kit with the platform's layout: five groups at every Vt and corner."""
    (root / "lib" / "NLDM").mkdir(parents=True)
    (root / "config.mk").write_text("export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7*\n")
    shutil.copy(PLATFORM / "setRC.tcl", root / "setRC.tcl")
    shutil.copy(PLATFORM / "rcx_patterns.rules", root / "rcx_patterns.rules")
    for vt, tag in VT_TAGS.items():
        for corner in CORNERS:
            groups = {
                "INVBUF": [synthetic_cell(f"{cell}_ASAP7_75t_{tag}", ["A", "Y"], function=("!A" if "INV" in cell else "A"))
                           for cell in ("BUFx2", "BUFx3", "BUFx4f", "INVxp33", "INVx1", "INVx2")],
                "AO": [synthetic_cell(f"AOI22xp5_ASAP7_75t_{tag}", ["A1", "A2", "B1", "B2", "Y"],
                                      "(!A1 * !B1) + (!A1 * !B2) + (!A2 * !B1) + (!A2 * !B2)"),
                       synthetic_cell(f"AO21x1_ASAP7_75t_{tag}", ["A1", "A2", "B", "Y"], "(A1 * A2) + (B)")],
                "OA": [synthetic_cell(f"O2A1O1Ixp5_ASAP7_75t_{tag}", ["A1", "A2", "B", "C", "Y"],
                                      "(!A1 * !A2 * !C) + (!B * !C)"),
                       synthetic_cell(f"OAI21xp5_ASAP7_75t_{tag}", ["A1", "A2", "B", "Y"], "(!A1 * !A2) + (!B)")],
                "SEQ": [synthetic_cell(f"DFFHQNx1_ASAP7_75t_{tag}", ["D", "CLK", "QN"], "IQN", sequential=True)],
                "SIMPLE": [synthetic_cell(f"NAND2xp5_ASAP7_75t_{tag}", ["A", "B", "Y"], "(!A) + (!B)")],
            }
            for group, cells in groups.items():
                name = f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_211120"
                write_text(root / "lib" / "NLDM" / f"{name}.lib.gz", synthetic_library(name, cells))


def expect_failure(name, action):
    try:
        action()
    except KitError as error:
        print(f"  SELFTEST PASS {name} fails on a bad input: {error}")
        return 0
    print(f"  SELFTEST FAIL {name} passed a bad input")
    return 1


def run_script(platform, out):
    """The script as a whole, in a child process, for its exit status."""
    result = subprocess.run([sys.executable, __file__, "--platform", str(platform), "--out", str(out)],
                            capture_output=True, text=True, timeout=600)
    last = (result.stdout + result.stderr).strip().splitlines()
    return result.returncode, last[-1] if last else ""


def selftest(sta):
    failures = 0
    with tempfile.TemporaryDirectory(prefix="kit_update_") as folder:
        root = pathlib.Path(folder)
        good = root / "good"
        synthetic_platform(good)

        # Expect the synthetic kit to pass, with its bans found
        status, last = run_script(good, root / "good_out")
        bans = (root / "good_out" / "banned_cells.txt").read_text() if status == 0 else ""
        expected = ("BUFx2_ASAP7_75t_R", "INVxp33_ASAP7_75t_SL", "AOI22xp5_ASAP7_75t_L",
                    "O2A1O1Ixp5_ASAP7_75t_R", "DFFHQNx1_ASAP7_75t_SL")
        banned = {line.split()[1] for line in bans.splitlines() if line and not line.startswith("#")}
        if status or not set(expected) <= banned or any(cell.startswith(("INVx1_", "OAI21")) for cell in banned):
            print(f"  SELFTEST FAIL the good synthetic kit: exit {status}, {last}")
            failures += 1
        else:
            print(f"  SELFTEST PASS the good synthetic kit passes: {last}")

        # Expect a non-zero exit on an unbalanced brace
        bad = root / "brace"
        shutil.copytree(good, bad)
        path = bad / "lib" / "NLDM" / "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz"
        write_text(path, open_text(path).replace("    area : 1.0;\n", "    area : 1.0; {\n", 1))
        status, last = run_script(bad, root / "brace_out")
        failures += report_exit("unbalanced Liberty brace", status, last)

        # Expect a non-zero exit on an unparsed rules line
        bad = root / "rules"
        shutil.copytree(good, bad)
        text = (bad / "rcx_patterns.rules").read_text().replace("END DIST\n", "END DIST\nMetal 2 SIDEWALL 3\n", 7)
        (bad / "rcx_patterns.rules").write_text(text)
        status, last = run_script(bad, root / "rules_out")
        failures += report_exit("unparsed rules line", status, last)

        # Expect a non-zero exit on a DIST table shorter than its count
        bad = root / "count"
        shutil.copytree(good, bad)
        lines = (bad / "rcx_patterns.rules").read_text().splitlines()
        del lines[lines.index("END DIST") - 1]
        (bad / "rcx_patterns.rules").write_text("\n".join(lines) + "\n")
        status, last = run_script(bad, root / "count_out")
        failures += report_exit("short DIST table", status, last)

        # Expect a non-zero exit on an unknown setRC command
        bad = root / "setrc"
        shutil.copytree(good, bad)
        with open(bad / "setRC.tcl", "a") as handle:
            handle.write("set_layer_rc -layer M3 -capacitance 1.0e-01\n")
        status, last = run_script(bad, root / "setrc_out")
        failures += report_exit("unparsed setRC line", status, last)

        # Expect the verifier to catch a banned cell that survives
        text = synthetic_library("survivor", [synthetic_cell("BUFx2_ASAP7_75t_R", ["A", "Y"], "A"),
                                              synthetic_cell("BUFx3_ASAP7_75t_R", ["A", "Y"], "A")])
        failures += expect_failure("banned cell survives", lambda: verify_liberty(
            text, "survivor.lib", {"BUFx3_ASAP7_75t_R"}, {"BUFx2_ASAP7_75t_R"}))
        failures += expect_failure("unterminated comment", lambda: parse_liberty(
            text.replace("/* derived {kit} */", "/* derived {kit}"), "comment.lib"))

        # Expect the classifier to refuse a cell whose name and function disagree
        cells = {"AOI22xp5_ASAP7_75t_R": Cell("AOI22xp5_ASAP7_75t_R", None, ["A1", "A2", "B1", "B2"],
                                              {"Y": "(A1 * A2) + (B1 * B2)"}, False)}
        failures += expect_failure("name and function disagree", lambda: four_input_cells(cells, "mixed.lib"))

        # Expect the OpenSTA read to fail on a file that is balanced but not Liberty
        out = root / "sta"
        (out / "lib").mkdir(parents=True)
        broken = text.replace("area : 1.0;", "area : 1.0 ;;; pin (Z) direction input;", 1)
        (out / "lib" / "broken.lib").write_text(broken)
        records = [{"file": "broken.lib", "corner": corner} for corner in CORNERS]
        failures += expect_failure("OpenSTA read", lambda: read_check(out, records, sta))
    if failures:
        print(f"kit_update selftest: FAIL, {failures} checks passed a bad input")
        return 1
    print("kit_update selftest: PASS, every check fails on its bad input")
    return 0


def report_exit(name, status, last):
    if status == 0:
        print(f"  SELFTEST FAIL {name} exited 0")
        return 1
    print(f"  SELFTEST PASS {name} exits {status}: {last}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Derive the kit update from the installed ASAP7 platform.")
    parser.add_argument("--platform", type=pathlib.Path, default=PLATFORM)
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/kit_update"))
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args.sta)
    try:
        derive(args.platform, args.out, args.sta)
    except KitError as error:
        print(f"kit_update: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
