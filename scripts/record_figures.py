#!/usr/bin/env python3
import csv
import json
import sys
from pathlib import Path

FIGURES = ["bench_cycles", "bench_hit_sector_rate_pct", "bench_lookup_rate_pct", "cell_area_um2",
           "core_area_um2", "die_area_um2", "excepted_endpoints", "exceptions", "hold_slack_ns",
           "period_ns", "power_mw", "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um"]


def main(out, arguments):
    # Rows of levels after --keep stay as they are in OUT.
    reports, keep = arguments, []
    if "--keep" in arguments:
        index = arguments.index("--keep")
        reports, keep = arguments[:index], arguments[index + 1:]
    rows = []
    if keep:
        with open(out, newline="") as handle:
            rows += [tuple(row) for row in csv.reader(handle) if row and row[0] in keep]
    for path in reports:
        report = json.loads(Path(path).read_text())
        figures = report.get("figures", {})
        missing = [name for name in FIGURES if name not in figures]
        if missing:
            sys.exit(f"{path}: no figure {', '.join(missing)}")
        rows += [(report["name"], name, f"{figures[name]:.6g}") for name in FIGURES]
    with open(out, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["name", "figure", "value"])
        writer.writerows(sorted(rows))


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: record_figures.py OUT REPORT.json... [--keep LEVEL...]")
    main(sys.argv[1], sys.argv[2:])
