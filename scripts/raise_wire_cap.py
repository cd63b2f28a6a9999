#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser(description="Write the kit's wire RC settings with the signal layers' capacitance raised.")
parser.add_argument("kit_rc")
parser.add_argument("output")
parser.add_argument("--factor", type=float, default=1.12)
parser.add_argument("--layers", default="M1,M2,M3,M4,M5,M6,M7")
args = parser.parse_args()

layers = set(args.layers.split(","))
raised = 0
lines = []
with open(args.kit_rc) as kit:
    for line in kit:
        words = line.split()
        if not words or words[0].startswith("#"):
            lines.append(line)
            continue
        layer = words[words.index("-layer") + 1] if "-layer" in words else None
        wire = words[0] == "set_wire_rc"
        if (words[0] == "set_layer_rc" and layer in layers) or wire:
            if "-capacitance" not in words:
                raise SystemExit(f"no capacitance in: {line.strip()}")
            at = words.index("-capacitance") + 1
            words[at] = f"{float(words[at]) * args.factor:.6E}"
            line = " ".join(words) + "\n"
            raised += 1
        elif words[0] not in ("set_layer_rc", "set_wire_rc"):
            raise SystemExit(f"unexpected line: {line.strip()}")
        lines.append(line)

found = {re.search(r"-layer (\S+)", l).group(1) for l in lines if l.startswith("set_layer_rc -layer")}
missing = layers - found
if missing:
    raise SystemExit(f"the kit gives no capacitance for {sorted(missing)}")
with open(args.output, "w") as out:
    out.writelines(lines)
print(f"raised the capacitance of {raised} settings by {args.factor}")
