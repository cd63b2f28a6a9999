#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Hold the cell-class and port-skew figures of the flow's reports to their targets.")
parser.add_argument("placed_summary", help="the summary of the placement reports")
parser.add_argument("final_summary", help="the summary of the final timing reports")
parser.add_argument("--slvt-pct", type=float, default=32.0)
parser.add_argument("--banned-pct", type=float, default=8.0)
parser.add_argument("--port-skew-ps", type=float, default=20.0)
args = parser.parse_args()

failures = []


def figures(path):
    values = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2:
                values[words[0]] = words[1]
    return values


placed = figures(args.placed_summary)
for name, limit, what in [("slvt_pct", args.slvt_pct, "SLVT cells"),
                          ("banned_class_pct", args.banned_pct, "cells of the kit update's banned classes")]:
    if name not in placed:
        failures.append(f"{args.placed_summary} has no {name}")
        continue
    value = float(placed[name])
    print(f"targets: {what} {value:.2f}%, limit {limit:.1f}%")
    if value > limit:
        failures.append(f"{what} {value:.2f}% over {limit:.1f}%")

skews = []
with open(args.final_summary) as stream:
    for line in stream:
        match = re.match(r"(\S+) port registers: (\d+), worst ([-\d.]+) ps from the mean", line)
        if match:
            skews.append((match.group(1), float(match.group(3))))
if not skews:
    failures.append(f"{args.final_summary} has no port register line")
for mode, worst in skews:
    print(f"targets: {mode} port registers within {worst:.1f} ps of the mean, limit {args.port_skew_ps:.1f} ps")
    if worst > args.port_skew_ps:
        failures.append(f"{mode} port registers {worst:.1f} ps from the mean, over {args.port_skew_ps:.1f} ps")

for failure in failures:
    print(f"FAIL: {failure}")
print("targets: " + ("failed" if failures else "passed"))
sys.exit(1 if failures else 0)
