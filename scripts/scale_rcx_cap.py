#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Scale the wire capacitance of chosen layers in OpenRCX extraction rules, "
                                             "or compare the wire capacitance of two SPEF files.")
commands = parser.add_subparsers(dest="command", required=True)
scale = commands.add_parser("scale", help="write the rules with the capacitance of the chosen layers scaled")
scale.add_argument("rules")
scale.add_argument("output")
scale.add_argument("--factor", type=float, default=1.12)
scale.add_argument("--layers", default="1-7", help="metal numbers, as a range")
compare = commands.add_parser("compare", help="print the ratio of the wire capacitance of two extractions of one layout")
compare.add_argument("before")
compare.add_argument("after")
args = parser.parse_args()


def fail(message):
    print(f"rcx rules: FAIL: {message}")
    sys.exit(1)


def scale_rules():
    low, high = (int(n) for n in args.layers.split("-"))
    layers = set(range(low, high + 1))
    lines = open(args.rules).read().splitlines(keepends=True)
    if not lines or not lines[0].startswith("Extraction Rules for OpenRCX"):
        fail(f"{args.rules} does not begin as OpenRCX rules do")
    # a row holds spacing, coupling capacitance, fringe capacitance and resistance, and a RESOVER row holds two
    # spacings in place of the capacitances
    scaled = {}
    seen = set()
    metal = kind = None
    in_table = False
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "Metal":
            if len(words) < 3 or not words[1].isdigit():
                fail(f"line {number + 1} of {args.rules} is not a table heading: {line.strip()}")
            metal, kind = int(words[1]), words[2]
            seen.add(metal)
            continue
        if words[0] == "DIST":
            in_table = True
            continue
        if words[:2] == ["END", "DIST"]:
            in_table = False
            continue
        if not in_table:
            continue
        if len(words) != 4:
            fail(f"line {number + 1} of {args.rules} has {len(words)} values, not 4: {line.strip()}")
        values = [float(w) for w in words]
        if kind == "RESOVER":
            continue
        if kind not in ("OVER", "UNDER", "OVERUNDER", "DIAGUNDER"):
            fail(f"line {number + 1} of {args.rules}: a table of unknown kind {kind}")
        if metal in layers:
            words[1] = f"{values[1] * args.factor:g}"
            words[2] = f"{values[2] * args.factor:g}"
            lines[number] = " ".join(words) + "\n"
            scaled[metal] = scaled.get(metal, 0) + 1
    if in_table:
        fail(f"{args.rules} ends inside a table")
    missing = sorted(layers - set(scaled))
    if missing:
        fail(f"{args.rules} has no capacitance for metal {missing}")
    with open(args.output, "w") as out:
        out.writelines(lines)
    kept = sorted(seen - layers)
    print(f"rcx rules: capacitance of metal {low} to {high} scaled by {args.factor} in "
          f"{sum(scaled.values())} rows, metal {', '.join(str(m) for m in kept)} unchanged")


def net_caps(path):
    caps = {}
    unit = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                unit = line.split()[1:]
            elif line.startswith("*D_NET"):
                words = line.split()
                caps[words[1]] = float(words[2])
    if not caps:
        fail(f"{path} has no nets")
    return unit, caps


def compare_spef():
    unit_before, before = net_caps(args.before)
    unit_after, after = net_caps(args.after)
    if unit_before != unit_after:
        fail("the two files use different capacitance units")
    names = sorted(set(before) & set(after))
    if len(names) != len(before) or len(names) != len(after):
        fail("the two files hold different nets")
    total_before = sum(before[n] for n in names)
    total_after = sum(after[n] for n in names)
    ratios = sorted(after[n] / before[n] for n in names if before[n] > 0)
    print(f"wire capacitance: {len(names)} nets, {total_before:.1f} before and {total_after:.1f} after "
          f"({' '.join(unit_before)}), ratio {total_after / total_before:.4f}")
    print(f"wire capacitance: per net ratio from {ratios[0]:.4f} to {ratios[-1]:.4f}, "
          f"median {ratios[len(ratios) // 2]:.4f}")


scale_rules() if args.command == "scale" else compare_spef()
