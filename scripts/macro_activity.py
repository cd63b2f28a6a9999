#!/usr/bin/env python3
import argparse
import re
import sys

COUNTS = ("cycles", "reset", "unknown", "read_clock", "write_clock", "writes", "zero_writes", "reads", "zero_reads")
LINE = re.compile(r"^macro activity (?P<path>\S+) " + " ".join(rf"{name} (?P<{name}>\d+)" for name in COUNTS) + r"$")
MACRO = re.compile(r"(?P<unit>u_\w+)\.g_macro\[(?P<index>\d+)\]\.u_sram\.u_activity$")


class ActivityError(Exception):
    pass


def read_counts(path, expected):
    macros = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ActivityError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, start=1):
        if not line.startswith("macro activity"):
            continue
        found = LINE.match(line)
        if not found:
            raise ActivityError(f"{path}:{number}: unparsed counter line: {line}")
        place = MACRO.search(found["path"])
        if not place:
            raise ActivityError(f"{path}:{number}: counter outside a macro wrapper: {found['path']}")
        name = f"{place['unit']}.g_macro[{place['index']}]"
        if name in macros:
            raise ActivityError(f"{path}:{number}: {name} counted twice")
        macros[name] = {key: int(found[key]) for key in COUNTS}
    if len(macros) != expected:
        raise ActivityError(f"{path}: {len(macros)} macros counted, the design has {expected}")
    cycles = {counts["cycles"] for counts in macros.values()}
    if len(cycles) != 1 or 0 in cycles:
        raise ActivityError(f"{path}: the macros counted different or no cycles: {sorted(cycles)}")
    return macros


def share(part, whole):
    return part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description="Macro clock and zero-write shares from the counters of the workload run.")
    parser.add_argument("log", help="log of the workload run with the counters bound")
    parser.add_argument("--macros", type=int, default=12, help="macros in the design")
    args = parser.parse_args()
    try:
        macros = read_counts(args.log, args.macros)
    except ActivityError as error:
        print(f"macro activity: FAIL, {error}", file=sys.stderr)
        return 1

    first = next(iter(macros.values()))
    print(f"macro activity: {first['cycles']} clk cycles, the whole workload run as sign-off's power takes it, "
          f"{first['reset']} of them in reset, {first['unknown']} before the reset reached the gates")
    print()
    print(f"{'macro':<24}{'read clock':>12}{'write clock':>13}{'writes':>8}{'zero writes':>13}{'reads':>7}"
          f"{'zero reads':>12}")
    for name, counts in sorted(macros.items()):
        cycles = counts["cycles"]
        print(f"{name:<24}{share(counts['read_clock'], cycles):>12.4f}{share(counts['write_clock'], cycles):>13.4f}"
              f"{counts['writes']:>8}{share(counts['zero_writes'], counts['writes']):>13.4f}"
              f"{counts['reads']:>7}{share(counts['zero_reads'], counts['reads']):>12.4f}")
    print()
    print("Clock shares are of all cycles, the gate's enable including reset. Zero shares are of the writes and reads.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
