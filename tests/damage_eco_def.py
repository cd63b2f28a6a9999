#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser(description="Write a copy of a DEF with banned masters put back and cells moved.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--banned", required=True, help="the banned cells, one a line")
parser.add_argument("--put-back", type=int, default=3, help="cells given a banned master")
parser.add_argument("--move-pct", type=float, default=20.0, help="share of the other placed cells moved by one site")
args = parser.parse_args()

with open(args.banned) as stream:
    banned = [line.strip() for line in stream if line.strip()]
component = re.compile(r"^(\s*- \S+ )(\S+)( .*\+ PLACED \( )(-?\d+)( -?\d+ \) \S+ ;\s*)$")
placed = 0
put_back = moved = 0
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
            line = f"{head}{master}{middle}{x}{tail}"
        target.write(line)
if put_back < args.put_back:
    raise SystemExit(f"{args.source} has too few placed cells to damage")
print(f"damaged: {put_back} cells given a banned master, {moved} moved, of {placed} placed cells")
