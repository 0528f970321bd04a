#!/usr/bin/env python3
import re
import sys

sys.dont_write_bytecode = True
from pending import PENDING, check_levels  # noqa: E402


def worst_slack(report):
    text = report.read_text()
    match = re.search(r"^(?:worst slack max|wns max)\s+(-?[0-9.]+)", text, re.M)
    if not match:
        raise ValueError(f"{report}: no worst-slack line")
    return float(match.group(1))


def judge(key, slack, report, listed):
    if slack < 0 and not listed:
        print(f"FAIL {key}: worst setup slack {slack} ps in {report}, not listed in {PENDING}")
        return False
    if slack >= 0 and listed:
        print(f"FAIL {key}: listed in {PENDING}, but the worst setup slack is {slack} ps")
        return False
    state = "listed" if slack < 0 else "met"
    print(f"PASS {key}: worst setup slack {slack} ps ({state})")
    return True


if __name__ == "__main__":
    sys.exit(check_levels("check_slack.py LEVEL REPORT [LEVEL REPORT ...]", sys.argv[1:], "flow_slack_",
                          worst_slack, judge))
