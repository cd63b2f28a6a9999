#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a placed DEF with one macro turned and one pin moved to another edge.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--macro", required=True, help="instance to turn")
parser.add_argument("--orientation", default="S", help="DEF orientation to give it (S is R180)")
parser.add_argument("--pin", required=True, help="pin to move")
parser.add_argument("--edge", default="north", choices=["north", "south", "west", "east"])
args = parser.parse_args()

with open(args.source) as stream:
    text = stream.read()

die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
if not die:
    sys.exit(f"{args.source}: no DIEAREA")
x0, y0, x1, y1 = map(int, die.groups())

# component line: - NAME MASTER + FIXED ( X Y ) ORIENT ;
escaped = re.escape(args.macro.replace("[", "\\[").replace("]", "\\]"))
component = re.compile(r"^(\s+- " + escaped + r" \S+ \+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )(\w+)( ;)", re.M)
text, turned = component.subn(lambda match: match.group(1) + args.orientation + match.group(3), text, count=1)
if turned != 1:
    sys.exit(f"{args.source}: no placed component {args.macro}")

# pin block: - NAME + NET ... + LAYER L ( X0 Y0 ) ( X1 Y1 ) + FIXED ( X Y ) ORIENT ;
# the orientation is kept and the shape is moved to touch the new edge
pin = re.compile(r"^\s+- " + re.escape(args.pin) + r" \+ NET .*?\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                 r"\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", re.M | re.S)
match = pin.search(text)
if not match:
    sys.exit(f"{args.source}: no placed pin {args.pin}")
low_x, low_y, high_x, high_y, x, y = map(int, match.groups())
if args.edge == "north":
    y = y1 - high_y
elif args.edge == "south":
    y = y0 - low_y
elif args.edge == "west":
    x = x0 - low_x
else:
    x = x1 - high_x
text = text[:match.start(5)] + f"{x} {y}" + text[match.end(6):]

with open(args.target, "w") as stream:
    stream.write(text)
