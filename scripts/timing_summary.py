#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser(description="Print the worst setup and hold slack of each clock from timing reports.")
parser.add_argument("label")
parser.add_argument("report_dir")
args = parser.parse_args()

for check, name in (("setup", "setup_end.rpt"), ("hold", "hold_end.rpt")):
    group = None
    found = 0
    with open(f"{args.report_dir}/{name}") as text:
        for line in text:
            heading = re.match(r"^(?:max|min)_delay/(?:setup|hold) group (\S+)", line)
            if heading:
                group = heading.group(1)
                continue
            row = re.match(r"^(.*\S)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$", line)
            if row and group:
                print(f"{args.label} {check} {group} {float(row.group(4)):.1f} {row.group(1).split()[0]}")
                found += 1
                group = None
    if not found:
        raise SystemExit(f"no {check} slack in {args.report_dir}/{name}")
