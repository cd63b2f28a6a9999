#!/usr/bin/env python3
import argparse
import csv
import sys

parser = argparse.ArgumentParser(description="Derive the clk to aclk offset that a routed design tolerates, and the "
                                 "settling of scan_en, from the timer's worst paths at each corner.")
parser.add_argument("reports", nargs="+", help="the timer's tables, one for each mode and corner")
parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
parser.add_argument("--scan-budget-ps", type=float, required=True, help="scan_en's input delay in the shift mode")
parser.add_argument("--shift-period-ps", type=float, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

rows = {}
offsets = set()
for path in args.reports:
    try:
        with open(path) as stream:
            table = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        raise SystemExit(f"clock offset: FAIL {error}")
    if not table:
        raise SystemExit(f"clock offset: FAIL {path} holds no path")
    for row in table:
        try:
            key = (row["mode"], row["corner"], row["paths"], row["check"])
            rows[key] = (float(row["slack_ps"]), float(row["delay_ps"]), row["start"], row["end"])
            offsets.add(float(row["offset_ps"]))
        except (KeyError, TypeError, ValueError):
            raise SystemExit(f"clock offset: FAIL {path}: a line that can't be read: {row}")
if len(offsets) != 1:
    raise SystemExit(f"clock offset: FAIL the tables were timed with offsets {sorted(offsets)}")
offset = offsets.pop()


def slack(mode, corner, paths, check):
    key = (mode, corner, paths, check)
    if key not in rows:
        raise SystemExit(f"clock offset: FAIL no {check} path for {paths} in {mode} at {corner}")
    return rows[key][0]


lines = [f"constrained offset: {offset:.1f} ps either way"]
failures = []
# aclk late against clk shortens clk to aclk hold and aclk to clk setup, and early the other two
late = []
early = []
for corner in args.corners:
    for mode in ("func", "shift"):
        late += [slack(mode, corner, "clk_to_aclk", "min"), slack(mode, corner, "aclk_to_clk", "max")]
        early += [slack(mode, corner, "aclk_to_clk", "min"), slack(mode, corner, "clk_to_aclk", "max")]
        for paths in ("clk_to_aclk", "aclk_to_clk"):
            for check, name in (("max", "setup"), ("min", "hold")):
                value, delay, start, end = rows[(mode, corner, paths, check)]
                lines.append(f"{mode} {corner} {paths} {name}: {value:+.1f} ps, {start} to {end}")
tolerated_late = offset + min(late)
tolerated_early = offset + min(early)
lines.append(f"tolerated: aclk up to {tolerated_late:.1f} ps after clk and {tolerated_early:.1f} ps before it")
if min(late + early) < 0:
    failures.append(f"a crossing misses by {-min(late + early):.1f} ps at the constrained offset")

# scan_en, shift mode
for corner in args.corners:
    setup, settling, _, end = rows.get(("shift", corner, "scan_en", "max"), (None, None, None, None))
    if setup is None:
        raise SystemExit(f"clock offset: FAIL no setup path from scan_en in shift at {corner}")
    hold = slack("shift", corner, "scan_en", "min")
    lines.append(f"scan_en {corner}: settles in {settling:.1f} ps (to {end}), setup {setup:+.1f} ps against a budget of "
                 f"{args.scan_budget_ps:.0f} ps in {args.shift_period_ps:.0f} ps, hold {hold:+.1f} ps")
    if setup < 0 or hold < 0:
        failures.append(f"scan_en misses in shift at {corner}")

for failure in failures:
    lines.append(f"FAIL: {failure}")
lines.append("clock offset: " + ("failed" if failures else "passed"))
with open(args.out, "w") as stream:
    stream.write("".join(f"{line}\n" for line in lines))
print("\n".join(lines))
sys.exit(1 if failures else 0)
