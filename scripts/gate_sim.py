"""Gate-level simulation with Icarus Verilog."""

import pathlib
import re
import shutil
import subprocess
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "gate_sim"
RESULTS = ROOT / "build" / "ipe" / "results" / "asap7" / "ipe" / "base"
KIT_MODELS = pathlib.Path("/opt/orfs/flow/platforms/asap7/verilog/stdcell")
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
SRAM_MODELS = [ROOT / "rtl" / "models" / "fakeram_256x64.sv", ROOT / "rtl" / "models" / "fakeram7_128x64.sv"]
VT_SUFFIXES = ["R", "L", "SL"]

# Cells with a layout view only, which the kit gives no model
PHYSICAL_CELLS = ["DECAPx1", "DECAPx2", "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10",
                  "FILLER", "FILLERxp5", "TAPCELL", "TAPCELL_WITH_FILLER"]

# Clock-to-output delay of every flop and latch, in ns. In a zero-delay netlist a flop whose
# clock passes an ICG or a clock buffer sees the edge some events after the flops on the plain
# clock, and can capture data launched on that same edge. One precision step of the kit
# timescale (10 ps) on the output of every storage cell removes the race.
CLOCK_TO_OUTPUT = "0.01"


class GateSimError(Exception):
    pass


def say(tag, text):
    print(f"{tag}: {text}", flush=True)


def convert_module(body):
    """Drop the timing section of one cell and tie its delayed inputs to the pins."""
    header, _, rest = body.partition("\t// Timing")
    _, found, tail = rest.partition("endspecify")
    if not found:
        raise GateSimError("cell model without a specify block")
    inputs = []
    for line in re.findall(r"^\s*input\s+([^;]+);", header, re.M):
        inputs += [name.strip() for name in line.split(",")]
    assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in inputs
                      if re.search(rf"\bdelayed_{pin}\b", header))

    # Delay the output buffer of a storage cell; a clock gate ends in an AND and is left as is
    if re.search(r"\baltos_(dff|latch)", header) and "GCLK" not in header:
        header, count = re.subn(r"\bbuf \((QN?), ", rf"buf #({CLOCK_TO_OUTPUT}) (\1, ", header)
        if count != 1:
            raise GateSimError("storage cell without exactly one output buffer")
    return header + assigns + tail


def prepare_cells():
    """Write the kit models once for each Vt, without timing checks."""
    folder = BUILD / "cells"
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for name in KIT_FILES:
        source = KIT_MODELS / name
        if not source.is_file():
            raise GateSimError(f"missing kit model {source}")
        text = source.read_text()
        parts = re.split(r"(?m)^(?=module )", text)
        converted = parts[0] + "".join(
            convert_module(part) if part.startswith("module ") else part for part in parts[1:])
        for suffix in VT_SUFFIXES:
            target = folder / name.replace("_RVT_", f"_{suffix}VT_")
            body = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", converted)
            if not target.is_file() or target.read_text() != body:
                target.write_text(body)
            written.append(target)

    # Write empty modules for the physical cells
    target = folder / "physical_cells.v"
    body = "".join(f"module {cell}_ASAP7_75t_{suffix};\nendmodule\n"
                   for suffix in VT_SUFFIXES for cell in PHYSICAL_CELLS)
    if not target.is_file() or target.read_text() != body:
        target.write_text(body)
    written.append(target)
    return written


def check_tools():
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise GateSimError(f"{tool} not found on PATH")


def run_logged(command, log, timeout, tag, echo=None):
    """Run a command with a time limit, keep its output in a log and echo selected lines."""
    start = time.monotonic()
    lines = []
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, cwd=ROOT)

        # Read on a thread, so that a silent hang still meets the time limit
        def read():
            for line in process.stdout:
                handle.write(line)
                lines.append(line.rstrip("\n"))
                if echo and echo(line):
                    print(f"  {line.rstrip()}", flush=True)

        reader = threading.Thread(target=read, daemon=True)
        reader.start()
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            reader.join(5)
            raise GateSimError(f"{tag} timed out after {timeout} s (log {log})")
        reader.join()
    elapsed = time.monotonic() - start
    return process.returncode, lines, elapsed


def compile_bench(top, bench, netlists, output, timeout, cells=None, strict=True):
    """Compile a testbench with the cell and SRAM models and the netlists."""
    check_tools()
    for path in [bench, *netlists, *SRAM_MODELS]:
        if not pathlib.Path(path).is_file():
            raise GateSimError(f"missing file {path}")
    netlists = [pathlib.Path(path).resolve() for path in netlists]
    if cells is None:
        cells = prepare_cells()
    output.parent.mkdir(parents=True, exist_ok=True)
    command = ["iverilog", "-g2012", "-o", str(output), "-s", top, f"-I{pathlib.Path(bench).parent}",
               str(bench), *map(str, cells), *map(str, SRAM_MODELS), *map(str, netlists)]
    log = output.with_suffix(".compile.log")
    say(top, f"compiling {' '.join(map(str, netlists)) or 'the cell models'}")
    code, lines, elapsed = run_logged(command, log, timeout, f"{top} compile")

    # The prepared models have no timing sections, so any message left is the netlist's or the bench's
    problems = [line for line in lines if re.search(r"error|sorry|warning", line, re.I)]
    if strict:
        for line in problems[:20]:
            print(f"  {line}")
    if code != 0 or (strict and problems):
        raise GateSimError(f"{top} compile failed ({len(problems)} messages, exit {code}, log {log})")
    say(top, f"compiled in {elapsed:.0f} s")
    return elapsed


def simulate(top, image, plusargs, log, timeout, echo):
    # Line-buffer the simulator's output, so that progress shows as it runs
    command = ["vvp", "-n", str(image), *plusargs]
    if shutil.which("stdbuf"):
        command = ["stdbuf", "-oL", *command]
    code, lines, elapsed = run_logged(command, log, timeout, f"{top} simulation", echo)
    if code != 0:
        raise GateSimError(f"{top} simulation exited with {code} (log {log})")
    return lines, elapsed


def cell_check(raw=False):
    """Run the cell model bench on the prepared models, or on the kit's own files."""
    folder = BUILD / ("cell_check_kit" if raw else "cell_check")
    cells = [KIT_MODELS / name for name in KIT_FILES] if raw else prepare_cells()
    image = folder / "cell_check.vvp"
    compile_bench("cell_check", ROOT / "tb" / "gate" / "cell_check.sv", [], image, 120,
                  cells=cells, strict=not raw)
    lines, _ = simulate("cell_check", image, [], folder / "cell_check.log", 120,
                        echo=lambda line: line.startswith("cell_check: FAIL"))
    passed = "cell_check: PASS" in lines and not any(line.startswith("cell_check: FAIL") for line in lines)
    say("cell_check", f"{'PASS' if passed else 'FAIL'} on the {'kit' if raw else 'prepared'} models")
    return passed


def cell_selftest():
    """The kit's own models must fail the cell check, which shows that the check sees the race."""
    caught = not cell_check(raw=True)
    say("cell_check", f"selftest: the kit models {'fail as they must' if caught else 'pass, so the check is blind'}")
    return caught


def main_guard(function):
    try:
        return function()
    except GateSimError as error:
        print(f"FAIL: {error}", flush=True)
        return 1
