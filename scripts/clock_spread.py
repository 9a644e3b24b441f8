#!/usr/bin/env python3
"""Summarize the sink arrivals written by flow/clock_sinks.tcl."""
import argparse
import csv
import re
import statistics
import sys


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def row(name, values):
    return (f"{name:<28} {len(values):6d} {min(values):7.1f} {quantile(values, 0.01):7.1f} "
            f"{statistics.median(values):7.1f} {quantile(values, 0.99):7.1f} {max(values):7.1f} "
            f"{max(values) - min(values):7.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sinks", help="TSV of flow/clock_sinks.tcl")
    args = parser.parse_args()
    try:
        rows = list(csv.DictReader(open(args.sinks), delimiter="\t"))
    except OSError as error:
        print(f"MISS clock_spread: {error}")
        return 1
    if not rows:
        print(f"MISS clock_spread: no sinks in {args.sinks}")
        return 1

    groups = {}
    for entry in rows:
        late = float(entry["late_ps"])
        key = entry["clock"]
        if entry["kind"] == "sram":
            groups.setdefault(f"{key} SRAMs", []).append(late)
            continue
        groups.setdefault(f"{key} registers", []).append(late)
        if key == "clk":
            gate = re.sub(r".*g_gate\\?\[(\d+)\\?\].*", r"gate \1", entry["gate"])
            groups.setdefault(f"clk {'ungated' if gate == '-' else gate}", []).append(late)

    slews = [float(entry["slew_ps"]) for entry in rows if "slew_ps" in entry]
    if slews:
        worst = max(rows, key=lambda entry: float(entry["slew_ps"]))
        print(f"worst clock slew {float(worst['slew_ps']):.1f} ps at {worst['pin']}")
    print(f"{'sinks (late, ps)':<28} {'count':>6} {'min':>7} {'p1':>7} {'median':>7} {'p99':>7} {'max':>7} {'spread':>7}")
    for name in sorted(groups):
        print(row(name, groups[name]))
    return 0


sys.exit(main())
