#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import re
import sys

parser = argparse.ArgumentParser(description="Compare the cells of the ECO's layout with the frozen layout, or judge "
                                 "the cells of one layout alone.")
parser.add_argument("defs", nargs="+", metavar="DEF", help="the frozen layout and the ECO's, or one layout alone")
parser.add_argument("--banned", help="the banned cells, one a line; left out on the kit that bans none")
parser.add_argument("--min-kept-pct", type=float, default=85.0)
parser.add_argument("--max-slvt-pct", type=float, default=32.0)
parser.add_argument("--fill", nargs="*", default=[], help="fill masters, which are left out of every count")
parser.add_argument("--other", nargs="*", default=[], help="taps and macros, which the SLVT share leaves out")
parser.add_argument("--slvt-suffix", default="_SL")
parser.add_argument("--changed", help="file to list the replaced, resized, moved and added cells in, one a line")
args = parser.parse_args()

failures = []


def components(path):
    cells = {}
    text = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                break
            if inside:
                text.append(line)
    if not text:
        raise SystemExit(f"FAIL: {path} has no COMPONENTS section")
    for record in "".join(text).split(";"):
        words = record.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise SystemExit(f"FAIL: {path}: a component that can't be read: {record.strip()[:80]}")
        name, master = words[1], words[2]
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", record)
        if not place:
            raise SystemExit(f"FAIL: {path}: component {name} has no placement")
        cells[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
    return cells


def matches(master, patterns):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)


banned = set()
if args.banned:
    with open(args.banned) as stream:
        banned = {line.strip() for line in stream if line.strip()}
    if not banned:
        raise SystemExit(f"FAIL: {args.banned} lists no cells")

if len(args.defs) > 2:
    raise SystemExit("FAIL: give the frozen layout and the ECO's, or one layout")
alone = len(args.defs) == 1
eco = {n: c for n, c in components(args.defs[-1]).items() if not matches(c[0], args.fill)}
frozen = {} if alone else {n: c for n, c in components(args.defs[0]).items() if not matches(c[0], args.fill)}

kept = moved = resized = removed = 0
replaced = collections.Counter()
replaced_by = collections.Counter()
changed = []
for name, (master, x, y, orient) in frozen.items():
    now = eco.get(name)
    if master in banned:
        replaced[master] += 1
        if now:
            replaced_by[f"{master} by {now[0]}"] += 1
            changed.append(f"{name} replaced")
        continue
    if now is None:
        removed += 1
    elif now[0] != master:
        resized += 1
        changed.append(f"{name} resized")
    elif now[1:] != (x, y, orient):
        moved += 1
        changed.append(f"{name} moved")
    else:
        kept += 1
added = collections.Counter(c[0] for n, c in eco.items() if n not in frozen)
changed += [f"{name} added" for name in eco if name not in frozen]
if args.changed:
    with open(args.changed, "w") as stream:
        stream.write("".join(f"{line}\n" for line in changed))
left = collections.Counter(c[0] for c in eco.values() if c[0] in banned)

total = len(frozen)
kept_pct = 100.0 * kept / total if total else 0.0
if not args.banned:
    print("eco check: no banned cells on this kit")
if alone:
    print(f"eco check: {len(eco)} cells in {args.defs[0]}, fill left out, judged alone")
else:
    print(f"eco check: {total} frozen cells and {len(eco)} in the ECO, fill left out")
    print(f"eco check: {kept} kept on their master and place ({kept_pct:.2f}%, at least {args.min_kept_pct:.1f}% wanted)")
    print(f"eco check: {sum(replaced.values())} replaced, {resized} resized, {moved} moved, {removed} removed, "
          f"{sum(added.values())} added")
for master, count in sorted(replaced.items()):
    print(f"eco check: replaced {master}: {count}")
for text, count in sorted(replaced_by.items()):
    print(f"eco check: replaced {text}: {count}")
for master, count in ([] if alone else added.most_common(8)):
    print(f"eco check: added {master}: {count}")

cells = [c for c in eco.values() if not matches(c[0], args.other)]
slvt_pct = 100.0 * sum(c[0].endswith(args.slvt_suffix) for c in cells) / len(cells)
print(f"eco check: SLVT {slvt_pct:.2f}% of {len(cells)} cells, at most {args.max_slvt_pct:.1f}% allowed")

if left:
    failures.append(f"{sum(left.values())} banned cells in {args.defs[-1]}: " +
                    ", ".join(f"{m} {n}" for m, n in left.most_common(5)))
if not alone and kept_pct < args.min_kept_pct:
    failures.append(f"{kept_pct:.2f}% of the frozen cells kept, under {args.min_kept_pct:.1f}%")
if slvt_pct > args.max_slvt_pct:
    failures.append(f"SLVT {slvt_pct:.2f}% of the cells, over {args.max_slvt_pct:.1f}%")
for failure in failures:
    print(f"FAIL: {failure}")
print("eco check: " + ("failed" if failures else "passed"))
sys.exit(1 if failures else 0)
