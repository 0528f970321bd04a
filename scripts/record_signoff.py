#!/usr/bin/env python3
"""Writes one level's rows of runs/signoff.csv from a whole sign-off run's report.json.

The record check of a later whole run holds its main figures to these rows, so
they are renewed from each whole run that the records cite.
"""
import csv
import json
import sys
from pathlib import Path

FIGURES = (
    "bench_l2_write_beats_per_cycle", "bench_power_up_launch_edge", "bench_power_up_save_edge",
    "bench_save_first_read_cycles", "bench_save_first_read_hit_cycles", "bench_slice_registers_per_cycle",
    "bench_workload_peak_from_ns", "bench_workload_peak_to_ns", "cell_area_um2", "core_area_um2",
    "die_area_um2", "excepted_endpoints", "exceptions", "hold_slack_ns", "period_ns", "power_mw",
    "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um",
)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: record_signoff.py LEVEL REPORT_JSON CSV")
    level, report_path, csv_path = sys.argv[1:]
    report = json.loads(Path(report_path).read_text())
    if report.get("name") != level:
        sys.exit(f"record_signoff: {report_path} is a run of {report.get('name')}, not {level}")
    if report.get("not_run"):
        sys.exit(f"record_signoff: {report_path} is not a whole run (not run: {', '.join(report['not_run'])})")
    figures = report["figures"]
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        sys.exit(f"record_signoff: {report_path} lacks {', '.join(missing)}")
    rows = []
    path = Path(csv_path)
    if path.exists():
        with path.open(newline="") as handle:
            rows = [row for row in csv.DictReader(handle) if row["name"] != level]
    rows += [{"name": level, "figure": name, "value": f"{figures[name]:.6g}"} for name in FIGURES]
    rows.sort(key=lambda row: (row["name"], row["figure"]))
    with path.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["name", "figure", "value"], lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"record_signoff: {len(FIGURES)} figures of {level} written to {csv_path}")


if __name__ == "__main__":
    main()
