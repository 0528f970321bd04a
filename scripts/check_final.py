#!/usr/bin/env python3
import sys

sys.dont_write_bytecode = True
from pending import PENDING, check_levels  # noqa: E402


def counts(report):
    found = {}
    for line in report.read_text().splitlines():
        if not line.strip():
            continue
        name, _, value = line.rpartition(" ")
        if not name.strip() or not value.isdigit():
            raise ValueError(f"{report}: unreadable line {line!r}")
        found[name.strip()] = int(value)
    if not found:
        raise ValueError(f"{report}: no check counts")
    return found


def judge(key, found, report, listed):
    faults = {name: count for name, count in found.items() if count}
    summary = ", ".join(f"{name} {count}" for name, count in faults.items()) or "none"
    if faults and not listed:
        print(f"FAIL {key}: faults in the final checks ({summary}), not listed in {PENDING}")
        return False
    if not faults and listed:
        print(f"FAIL {key}: listed in {PENDING}, but the final checks found no fault")
        return False
    print(f"PASS {key}: faults {summary}{' (listed)' if faults else ''}")
    return True


if __name__ == "__main__":
    sys.exit(check_levels("check_final.py LEVEL CHECKS_REPORT [LEVEL CHECKS_REPORT ...]", sys.argv[1:], "flow_checks_",
                          counts, judge))
