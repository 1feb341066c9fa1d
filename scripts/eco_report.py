#!/usr/bin/env python3
"""ECO round summary."""

import argparse
import pathlib
import sys
import tempfile

FIGURES = ("setup_wns_ps", "setup_tns_ps", "setup_fails", "hold_wns_ps", "hold_tns_ps", "hold_fails",
           "slew_pins", "cap_pins", "clock_slew_ps", "hold_buffers", "instances")


class ReportError(Exception):
    pass


def read_session(path):
    """One session's figures: its step, the figures before and after, its repairs and changed cells."""
    if not path.is_file():
        raise ReportError(f"{path.name} is missing")
    session = {"name": path.stem, "step": None, "before": {}, "after": {}, "repair": {}, "route": {}, "spef": {},
               "session": {}, "changed": [], "ended": False}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        try:
            if kind == "step" and len(fields) == 4:
                session["step"] = tuple(fields[1:])
            elif kind in ("before", "after") and len(fields) >= 3 and fields[1] in FIGURES:
                session[kind][fields[1]] = float(fields[2])
            elif kind in ("repair", "route", "spef", "session") and len(fields) >= 3:
                session[kind][fields[1]] = [int(value) for value in fields[2:]]
            elif kind == "changed" and len(fields) == 5 and fields[1] in ("new", "resized"):
                session["changed"].append(tuple(fields[1:]))
            elif kind == "end" and len(fields) == 1:
                session["ended"] = True
            else:
                raise ValueError
        except ValueError:
            raise ReportError(f"{path.name}:{number}: unparsed line: {line}") from None
    if not session["ended"]:
        raise ReportError(f"{path.name} ends early, its session did not finish")
    for key in ("seconds", "peak_mb"):
        if key not in session["session"]:
            raise ReportError(f"{path.name} lacks the session's {key.replace('_', ' ')}")
    if session["route"] == {} and session["step"] is None:
        raise ReportError(f"{path.name} names no step")
    for side in ("before", "after"):
        figures = session[side]
        if figures and set(figures) != set(FIGURES):
            raise ReportError(f"{path.name} lacks {', '.join(sorted(set(FIGURES) - set(figures)))} {side} the repairs")
    if session["step"] and not session["before"]:
        raise ReportError(f"{path.name} has no figures")
    if session["step"] and session["step"][2] == "repair" and not session["after"]:
        raise ReportError(f"{path.name} has no figures after its repairs")
    return session


def read_banned(path):
    banned = set()
    if path is None:
        return banned
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            raise ReportError(f"{path.name}:{number}: unparsed line: {line}")
        banned.add(fields[1])
    return banned


def table(sessions):
    lines = [f"{'Session':<22}{'':<7}{'Setup WNS':>10}{'TNS':>10}{'Fails':>7}{'Hold WNS':>10}{'TNS':>10}{'Fails':>7}"
             f"{'Slew':>6}{'Cap':>5}{'Clock slew':>11}{'Hold bufs':>10}",
             f"{'':<29}{'ps':>10}{'ns':>10}{'':>7}{'ps':>10}{'ns':>10}{'':>7}{'pins':>6}{'pins':>5}{'ps':>11}"]
    for session in sessions:
        if not session["step"]:
            continue
        for side in ("before", "after"):
            figures = session[side]
            if not figures:
                continue
            lines.append(
                f"{session['name']:<22}{side:<7}{figures['setup_wns_ps']:>10.1f}{figures['setup_tns_ps'] / 1000:>10.3f}"
                f"{figures['setup_fails']:>7.0f}{figures['hold_wns_ps']:>10.1f}{figures['hold_tns_ps'] / 1000:>10.3f}"
                f"{figures['hold_fails']:>7.0f}{figures['slew_pins']:>6.0f}{figures['cap_pins']:>5.0f}"
                f"{figures['clock_slew_ps']:>11.1f}{figures['hold_buffers']:>10.0f}")
    return lines


def judge(sessions, banned, clock_slew):
    """Problems of the round: repairs that fell short, setup lost at the baseline's corner, banned cells, routing."""
    problems = []
    baseline = next((s for s in sessions if s["step"] and s["step"][2] == "base"), None)
    for session in sessions:
        if not session["step"] or session["step"][2] != "repair":
            continue
        corner, mode, _ = session["step"]
        after = session["after"]
        name = session["name"]
        left = session["repair"].get("hold_left_for_setup", [0])[0]
        if after["hold_wns_ps"] < 0 and after["hold_fails"] > left:
            problems.append(f"{name}: hold {after['hold_wns_ps']:.1f} ps at {after['hold_fails']:.0f} endpoints after repair, "
                            f"{left} of them short of setup slack to spend")
        if after["slew_pins"] or after["cap_pins"]:
            problems.append(f"{name}: {after['slew_pins']:.0f} slew and {after['cap_pins']:.0f} capacitance pins over after repair")
        if "clock_pins_moved" in session["repair"] and corner in clock_slew and after["clock_slew_ps"] > clock_slew[corner]:
            problems.append(f"{name}: clock-pin slew {after['clock_slew_ps']:.1f} ps over the target of {clock_slew[corner]:.0f} ps")
        if session["spef"].get("unchanged_unannotated", [1])[0]:
            problems.append(f"{name}: unchanged nets without parasitics, or no count of them")
        if baseline and baseline["step"][:2] == (corner, mode):
            lost = session["repair"].get("setup_lost")
            if lost is None:
                problems.append(f"{name}: no setup comparison with the baseline")
            elif lost[0]:
                problems.append(f"{name}: {lost[0]} endpoints fail setup at {corner}, or fail it worse, than before the round")
    routes = [s for s in sessions if s["route"]]
    if len(routes) != 1:
        problems.append(f"{len(routes)} routing sessions, expected one")
    for session in routes:
        for kind, name, old, new in session["changed"]:
            if new in banned:
                problems.append(f"{name} is {new}, a banned cell ({kind})")
        if "drc_violations" not in session["route"]:
            problems.append(f"{session['name']}: no detailed routing, so the round's wires are unchecked")
        elif session["route"]["drc_violations"][0]:
            problems.append(f"{session['name']}: {session['route']['drc_violations'][0]} routing violations")
    return problems


def summary(paths, banned_path, clock_slew, out=print):
    """Print the round's figures and problems; True when the round met its targets."""
    try:
        sessions = [read_session(path) for path in paths]
        banned = read_banned(banned_path)
    except ReportError as error:
        out(f"eco_report: FAIL, {error}")
        return False
    if not sessions:
        out("eco_report: FAIL, no session reports")
        return False
    for line in table(sessions):
        out(line)
    steps = [s for s in sessions if s["step"]]
    first = steps[0]["before"] if steps else None
    last = steps[-1]["after"] or steps[-1]["before"] if steps else None
    if first and last:
        out(f"Hold buffers: {first['hold_buffers']:.0f} before the round, {last['hold_buffers']:.0f} after")
    for corner in dict.fromkeys(s["step"][0] for s in steps):
        mine = [s for s in steps if s["step"][0] == corner and s["after"]]
        if mine:
            out(f"Slew pins over the limit at {corner}: {mine[0]['before']['slew_pins']:.0f} before repair, "
                f"{mine[-1]['after']['slew_pins']:.0f} after")
    for session in sessions:
        out(f"{session['name']}: {session['session']['seconds'][0]} s, {session['session']['peak_mb'][0] / 1024:.1f} GB peak")
        for key, values in session["spef"].items():
            out(f"{session['name']}: {key.replace('_', ' ')} {' '.join(str(v) for v in values)}")
        for key, values in session["repair"].items():
            out(f"{session['name']}: {key.replace('_', ' ')} {' '.join(str(v) for v in values)}")
        for key, values in session["route"].items():
            out(f"{session['name']}: {key.replace('_', ' ')} {' '.join(str(v) for v in values)}")
        if session["changed"]:
            masters = {}
            for kind, _, _, new in session["changed"]:
                masters[(kind, new)] = masters.get((kind, new), 0) + 1
            for (kind, new), count in sorted(masters.items()):
                out(f"{session['name']}: {count} {kind} {new}")
    problems = judge(sessions, banned, clock_slew)
    for problem in problems:
        out(f"  {problem}")
    if problems:
        out(f"eco_report: FAIL, {len(problems)} problems")
        return False
    out("eco_report: PASS")
    return True


def selftest():
    """Expect a round within its targets to pass and each bad input to fail."""
    figures = dict(setup_wns_ps=-54.6, setup_tns_ps=-6244.0, setup_fails=333, hold_wns_ps=-17.6, hold_tns_ps=-89.6,
                   hold_fails=13, slew_pins=127, cap_pins=0, clock_slew_ps=70.0, hold_buffers=11251, instances=310004)
    fixed = dict(figures, hold_wns_ps=10.0, hold_tns_ps=0.0, hold_fails=0, slew_pins=0, clock_slew_ps=50.0,
                 hold_buffers=11600, instances=310400)

    def lines(kind, values):
        return [f"{kind}\t{key}\t{value}" for key, value in values.items()]

    timing = ["session\tseconds\t600", "session\tpeak_mb\t9000", "end"]
    base = ["step\tSS\tfunc\tbase", "spef\tunannotated_drivers\t0", "spef\tunchanged_unannotated\t0"] + lines("before", figures) + timing
    repair = (["step\tSS\tfunc\trepair", "spef\tunannotated_drivers\t40", "spef\tunchanged_unannotated\t0"]
              + lines("before", figures) + ["repair\tclock_pins_moved\t2", "repair\thold_left_for_setup\t0",
                                            "repair\tsetup_lost\t0"] + lines("after", fixed) + timing)
    route = (["changed\tnew\thold30000\t-\tBUFx4_ASAP7_75t_R", "route\trerouted_nets\t700", "route\tdrc_violations\t0"]
             + timing)
    banned = "# kind cell replacement\nweakest_buffer_inverter BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R\n"

    def swap(text, old, new):
        assert old in text, old
        return text.replace(old, new)

    cases = [
        ("a round within its targets passes", True, {}),
        ("a banned repair cell fails", False, {"route": lambda t: swap(t, "BUFx4_ASAP7_75t_R", "BUFx2_ASAP7_75t_R")}),
        ("setup worse than before the round fails", False, {"repair": lambda t: swap(t, "setup_lost\t0", "setup_lost\t3")}),
        ("a session without the setup comparison fails", False, {"repair": lambda t: swap(t, "repair\tsetup_lost\t0\n", "")}),
        ("hold left after repair fails", False, {"repair": lambda t: swap(swap(t, "after\thold_wns_ps\t10.0", "after\thold_wns_ps\t-1.5"),
                                                                              "after\thold_fails\t0", "after\thold_fails\t2")}),
        ("hold left only where setup has no slack passes", True, {"repair": lambda t: swap(swap(swap(t, "after\thold_wns_ps\t10.0", "after\thold_wns_ps\t-1.5"),
                                                                              "after\thold_fails\t0", "after\thold_fails\t2"), "hold_left_for_setup\t0", "hold_left_for_setup\t2")}),
        ("slew left after repair fails", False, {"repair": lambda t: swap(t, "after\tslew_pins\t0", "after\tslew_pins\t3")}),
        ("clock-pin slew over the target fails", False, {"repair": lambda t: swap(t, "after\tclock_slew_ps\t50.0", "after\tclock_slew_ps\t61.7")}),
        ("routing violations fail", False, {"route": lambda t: swap(t, "drc_violations\t0", "drc_violations\t4")}),
        ("a session that did not finish fails", False, {"repair": lambda t: swap(t, "\nend\n", "\n")}),
        ("an unparsed line fails", False, {"base": lambda t: swap(t, "before\tcap_pins\t0", "before\tcap pins 0")}),
        ("a missing figure fails", False, {"repair": lambda t: swap(t, "after\tcap_pins\t0\n", "")}),
        ("a missing session report fails", False, {"route": None}),
        ("a truncated session report fails", False, {"repair": lambda t: t[:t.index("after\tslew_pins")]}),
        ("a session without its run time fails", False, {"base": lambda t: swap(t, "session\tseconds\t600\n", "")}),
        ("an unchanged net without parasitics fails", False, {"repair": lambda t: swap(t, "unchanged_unannotated\t0",
                                                                                      "unchanged_unannotated\t3")}),
        ("a session without the parasitics count fails", False, {"repair": lambda t: swap(t, "spef\tunchanged_unannotated\t0\n", "")}),
        ("a route without detailed routing fails", False, {"route": lambda t: swap(t, "route\tdrc_violations\t0\n", "")}),
        ("an unparsed banned list fails", False, {"banned": lambda t: swap(t, " BUFx3_ASAP7_75t_R", "")}),
    ]
    failures = 0
    for name, expected, changes in cases:
        with tempfile.TemporaryDirectory() as folder:
            folder = pathlib.Path(folder)
            texts = {"base": "\n".join(base) + "\n", "repair": "\n".join(repair) + "\n", "route": "\n".join(route) + "\n",
                     "banned": banned}
            for key, change in changes.items():
                texts[key] = None if change is None else change(texts[key])
            paths = []
            for key in ("base", "repair", "route"):
                path = folder / f"6_eco_{len(paths):02d}_{key}.tsv"
                if texts[key] is not None:
                    path.write_text(texts[key])
                paths.append(path)
            (folder / "banned_cells.txt").write_text(texts["banned"])
            messages = []
            result = summary(paths, folder / "banned_cells.txt", {"SS": 55.0}, out=messages.append)
        verdict = "PASS" if result == expected else "FAIL"
        failures += verdict == "FAIL"
        print(f"eco_report: SELFTEST {verdict} {name}: {messages[-2] if not result and len(messages) > 1 else messages[-1]}")
    print("eco_report: SELFTEST", "FAIL" if failures else "PASS")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="*", type=pathlib.Path, help="session reports of the round, in order")
    parser.add_argument("--banned", type=pathlib.Path, help="banned cells of the kit update")
    parser.add_argument("--clock-slew", default="", help="targets of the clock-pin slew repair, as CORNER:PS")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    try:
        targets = {corner: float(ps) for corner, ps in (item.split(":") for item in args.clock_slew.split())}
    except ValueError:
        parser.error(f"unparsed clock-pin slew targets: {args.clock_slew}")
    return 0 if summary(args.reports, args.banned, targets) else 1


if __name__ == "__main__":
    sys.exit(main())
