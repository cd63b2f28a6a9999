#!/usr/bin/env python3
import argparse
import collections
import gzip
import re

parser = argparse.ArgumentParser(description="Count the placed cells by class and threshold voltage.")
parser.add_argument("instances", help="instances.tsv of the timing report")
parser.add_argument("core", help="core.txt of the timing report")
parser.add_argument("liberty", nargs="+", help="the kit's Liberty files of every threshold voltage")
args = parser.parse_args()


def input_counts(path):
    opener = gzip.open if path.endswith(".gz") else open
    counts = {}
    cell = pin = None
    with opener(path, "rt") as text:
        for line in text:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                counts[cell] = 0
                pin = None
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if found and cell and pin:
                if found.group(1) == "input":
                    counts[cell] += 1
                pin = None
    return counts


inputs = {}
for path in args.liberty:
    inputs.update(input_counts(path))
banned = set()
for cell, count in inputs.items():
    drive = re.match(r"^[A-Za-z0-9]+?(x[p\d]+)_", cell)
    if drive and drive.group(1) == "xp33" and count >= 3:
        banned.add(cell)
    if re.match(r"^(AOI|OAI)\d", cell) and count >= 6:
        banned.add(cell)
if not banned:
    raise SystemExit("no banned class found in the Liberty files")

core = {}
with open(args.core) as text:
    for line in text:
        key, *values = line.split()
        core[key] = [float(v) for v in values]

cells = flops = slvt = banned_count = 0
cell_area = macro_area = tap_area = 0.0
by_master = collections.Counter()
with open(args.instances) as table:
    next(table)
    for line in table:
        name, master, kind, area = line.rstrip("\n").split("\t")
        area = float(area)
        if kind == "BLOCK":
            macro_area += area
            continue
        if kind != "CORE":
            tap_area += area
            continue
        if master not in inputs:
            raise SystemExit(f"{master} is in no Liberty file given")
        cells += 1
        cell_area += area
        flops += master.startswith(("SDF", "DFF"))
        slvt += master.endswith("_SL")
        if master in banned:
            banned_count += 1
            by_master[master] += 1

core_area = core["core_area_um2"][0]
print(f"cells {cells}")
print(f"flops {flops}")
print(f"cell_area_um2 {cell_area:.1f}")
print(f"macro_area_um2 {macro_area:.1f}")
print(f"utilization_pct {100.0 * (cell_area + tap_area + macro_area) / core_area:.1f}")
print(f"die_um {core['die_um'][0]:.3f} {core['die_um'][1]:.3f}")
print(f"core_um {core['core_um'][0]:.3f} {core['core_um'][1]:.3f}")
print(f"slvt_pct {100.0 * slvt / cells:.1f}")
print(f"banned_class_cells {banned_count}")
print(f"banned_class_pct {100.0 * banned_count / cells:.2f}")
print(f"banned_class_masters {len(banned)}")
for master, count in by_master.most_common():
    print(f"banned {master} {count}")
