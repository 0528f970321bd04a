#!/usr/bin/env python3
import pathlib
import sys

PENDING = pathlib.Path("signoff/pending")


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


def pending_keys():
    return {line.split()[0] for line in PENDING.read_text().splitlines() if line.strip() and not line.startswith("#")}


def main(pairs):
    if not pairs or len(pairs) % 2:
        print("usage: check_final.py LEVEL CHECKS_REPORT [LEVEL CHECKS_REPORT ...]")
        return 2
    keys = pending_keys()
    failed = False
    for level, report in zip(pairs[0::2], pairs[1::2]):
        key = f"flow_checks_{level}"
        try:
            found = counts(pathlib.Path(report))
        except (OSError, ValueError) as error:
            print(f"FAIL {key}: {error}")
            failed = True
            continue
        faults = {name: count for name, count in found.items() if count}
        summary = ", ".join(f"{name} {count}" for name, count in faults.items()) or "none"
        if faults and key not in keys:
            print(f"FAIL {key}: faults in the final checks ({summary}), not listed in {PENDING}")
            failed = True
        elif not faults and key in keys:
            print(f"FAIL {key}: listed in {PENDING}, but the final checks found no fault")
            failed = True
        else:
            print(f"PASS {key}: faults {summary}{' (listed)' if faults else ''}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
