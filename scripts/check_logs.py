#!/usr/bin/env python3
"""Constraint name check on flow logs."""

import pathlib
import re
import sys

# OpenSTA's warnings for a name or an option that matched nothing
UNMATCHED = re.compile(r"\[(WARNING|ERROR) STA-(0366|0363|0364|0365|0367|0471|0472)\].*")


def scan(paths):
    problems = []
    for path in paths:
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            if UNMATCHED.search(line):
                problems.append(f"{path.name}:{number}: {line.strip()}")
    return problems


def logs_in(folder):
    return sorted(pathlib.Path(folder).glob("*.log"))


def selftest():
    here = pathlib.Path(__file__).resolve().parent.parent / "tests" / "flow"
    good = scan([here / "names_good.log"])
    bad = scan([here / "names_bad.log"])
    print(f"check_logs selftest: good log {len(good)} problems, bad log {len(bad)} problems")
    if good or not bad:
        print("check_logs selftest: FAIL")
        return 1
    print("check_logs selftest: PASS (the bad log fails)")
    return 0


def main():
    if sys.argv[1:] == ["--selftest"]:
        return selftest()
    paths = [p for arg in sys.argv[1:] for p in (logs_in(arg) if pathlib.Path(arg).is_dir() else [pathlib.Path(arg)])]
    print(f"check_logs: {len(paths)} logs")
    problems = scan(paths)
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"check_logs: FAIL, {len(problems)} constraints match nothing")
        return 1
    print("check_logs: PASS, every constraint matches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
