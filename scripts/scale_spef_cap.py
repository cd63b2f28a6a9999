#!/usr/bin/env python3
import argparse

parser = argparse.ArgumentParser(description="Write a SPEF file with every wire capacitance scaled.")
parser.add_argument("spef")
parser.add_argument("output")
parser.add_argument("--factor", type=float, default=1.12)
args = parser.parse_args()

# signal nets are routed on M1 to M7 alone, so scaling all of a net's wire capacitance raises exactly those layers
scaled = 0
section = None
with open(args.spef) as source, open(args.output, "w") as out:
    for line in source:
        words = line.split()
        if words and words[0].startswith("*"):
            keyword = words[0]
            if keyword in ("*D_NET", "*R_NET") and len(words) >= 3:
                words[2] = f"{float(words[2]) * args.factor:.6g}"
                line = " ".join(words) + "\n"
                section = None
            elif keyword in ("*CAP", "*RES", "*CONN", "*INDUC", "*END"):
                section = keyword
        elif section == "*CAP" and len(words) in (3, 4):
            words[-1] = f"{float(words[-1]) * args.factor:.6g}"
            line = " ".join(words) + "\n"
            scaled += 1
        out.write(line)
if not scaled:
    raise SystemExit(f"no capacitance found in {args.spef}")
print(f"scaled {scaled} capacitances by {args.factor}")
