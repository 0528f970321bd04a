#!/usr/bin/env python3
"""Hold at every corner of each level's final report, against the open items.

Each level's flow writes reports/6_final.corners.rpt with one line per corner
and check ("slow     hold  worst      7.0 tns        0.0"). A level whose worst
hold slack at any corner is negative fails unless signoff/pending lists
flow_hold_LEVEL, and a listed level fails once hold is met. A report without a
hold line for a corner, or with a line that does not read, fails.
"""
import re
import sys

sys.dont_write_bytecode = True
from pending import PENDING, check_levels  # noqa: E402

LINE = re.compile(r"^(\S+)\s+(setup|hold)\s+worst\s+(-?[0-9.]+)\s+tns\s+(-?[0-9.]+)\s*$")
CORNERS = ("slow", "fast")


def hold_slacks(report):
    found = {}
    for line in report.read_text().splitlines():
        if not re.match(r"^\S+\s+(setup|hold)\s", line):
            continue
        match = LINE.match(line)
        if not match:
            raise ValueError(f"{report}: unreadable line {line!r}")
        corner, check, worst, _ = match.groups()
        if check == "hold":
            found[corner] = float(worst)
    missing = [corner for corner in CORNERS if corner not in found]
    if missing:
        raise ValueError(f"{report}: no hold line for {', '.join(missing)}")
    return found


def judge(key, found, report, listed):
    worst = min(found.values())
    summary = ", ".join(f"{corner} {slack:+.1f} ps" for corner, slack in sorted(found.items()))
    if worst < 0 and not listed:
        print(f"FAIL {key}: worst hold slack {summary} in {report}, not listed in {PENDING}")
        return False
    if worst >= 0 and listed:
        print(f"FAIL {key}: listed in {PENDING}, but hold is met ({summary})")
        return False
    print(f"PASS {key}: hold {summary} ({'listed' if worst < 0 else 'met'})")
    return True


if __name__ == "__main__":
    sys.exit(check_levels("check_hold.py LEVEL REPORT [LEVEL REPORT ...]", sys.argv[1:], "flow_hold_",
                          hold_slacks, judge))
