#!/usr/bin/env python3
import pathlib
import re
import sys

PENDING = pathlib.Path("signoff/pending")


def worst_slack(report):
    text = report.read_text()
    match = re.search(r"^(?:worst slack max|wns max)\s+(-?[0-9.]+)", text, re.M)
    if not match:
        raise ValueError(f"{report}: no worst-slack line")
    return float(match.group(1))


def pending_keys():
    keys = set()
    for line in PENDING.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main(pairs):
    if not pairs or len(pairs) % 2:
        print("usage: check_slack.py LEVEL REPORT [LEVEL REPORT ...]")
        return 2
    keys = pending_keys()
    failed = False
    for level, report in zip(pairs[0::2], pairs[1::2]):
        key = f"flow_slack_{level}"
        try:
            slack = worst_slack(pathlib.Path(report))
        except (OSError, ValueError) as error:
            print(f"FAIL {key}: {error}")
            failed = True
            continue
        if slack < 0 and key not in keys:
            print(f"FAIL {key}: worst setup slack {slack} ps in {report}, not listed in {PENDING}")
            failed = True
        elif slack >= 0 and key in keys:
            print(f"FAIL {key}: listed in {PENDING}, but the worst setup slack is {slack} ps")
            failed = True
        else:
            state = "listed" if slack < 0 else "met"
            print(f"PASS {key}: worst setup slack {slack} ps ({state})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
