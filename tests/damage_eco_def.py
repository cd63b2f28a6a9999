#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser(description="Write a copy of a DEF with banned masters put back, cells moved or cells made SLVT.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--banned", help="the banned cells, one a line")
parser.add_argument("--put-back", type=int, default=3, help="cells given a banned master")
parser.add_argument("--move-pct", type=float, default=20.0, help="share of the other placed cells moved by one site")
parser.add_argument("--slvt-pct", type=float, default=0.0, help="share of the placed RVT and LVT cells given their SLVT master")
args = parser.parse_args()
if args.put_back and not args.banned:
    parser.error("--put-back needs --banned")

banned = []
if args.banned:
    with open(args.banned) as stream:
        banned = [line.strip() for line in stream if line.strip()]
component = re.compile(r"^(\s*- \S+ )(\S+)( .*\+ PLACED \( )(-?\d+)( -?\d+ \) \S+ ;\s*)$")
placed = 0
put_back = moved = made_slvt = 0
inside = False
with open(args.source) as source, open(args.target, "w") as target:
    for line in source:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        match = component.match(line) if inside else None
        if match and not match.group(2).startswith(("FILLER", "TAPCELL")):
            head, master, middle, x, tail = match.groups()
            placed += 1
            if put_back < args.put_back:
                master = banned[put_back % len(banned)]
                put_back += 1
            elif moved < placed * args.move_pct / 100.0:
                x = str(int(x) + 54)
                moved += 1
            elif made_slvt < placed * args.slvt_pct / 100.0 and re.search(r"_ASAP7_75t_[RL]$", master):
                master = re.sub(r"_[RL]$", "_SL", master)
                made_slvt += 1
            line = f"{head}{master}{middle}{x}{tail}"
        target.write(line)
if put_back < args.put_back:
    raise SystemExit(f"{args.source} has too few placed cells to damage")
print(f"damaged: {put_back} cells given a banned master, {moved} moved, {made_slvt} made SLVT, of {placed} placed cells")
