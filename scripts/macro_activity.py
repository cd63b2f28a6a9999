#!/usr/bin/env python3
import argparse
import re
import sys

COUNTS = ("cycles", "reset", "unknown", "read_clock", "write_clock", "writes", "zero_writes", "reads", "zero_reads")
LINE = re.compile(r"^macro activity (?P<path>\S+) " + " ".join(rf"{name} (?P<{name}>\d+)" for name in COUNTS) + r"$")
MACRO = re.compile(r"(?P<unit>u_\w+)\.g_macro\[(?P<index>\d+)\]\.u_sram\.u_activity$")
GATE_LINE = re.compile(r"^gate activity (?P<path>\S+)\.u_duty cycles (?P<cycles>\d+) unknown (?P<unknown>\d+) "
                       r"enabled (?P<enabled>\d+)$")
EPOCH_LINE = re.compile(r"^epoch activity \S+\.u_epoch_store\.u_skips macro (?P<macro>\d+) writes (?P<writes>\d+) "
                        r"skipped_writes (?P<skipped_writes>\d+) reads (?P<reads>\d+) "
                        r"skipped_reads (?P<skipped_reads>\d+)$")

# groups of clock gates by instance, the first four only in the power-recovery RTL
GATE_GROUPS = (
    ("pool_slots", "pool slots", re.compile(r"\.u_ckpt_pool\.g_slot\[\d+\]\.u_slot_gate$")),
    ("pointer_slots", "pointer-table slots", re.compile(r"\.u_ptr_table\.g_row\[\d+\]\.u_slot_gate$")),
    ("row_groups", "row groups", re.compile(r"\.u_ptr_table\.g_rows\[\d+\]\.g_group\[\d+\]\.u_group_gate$")),
    ("flag_rows", "flag rows", re.compile(r"\.u_epoch_store\.g_flag\[\d+\]\.u_flag_gate$")),
    ("pointer_rows", "pointer rows", re.compile(r"\.u_ptr_table\.g_row\[\d+\]\.u_row_gate$")),
)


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


def read_gates(path, cycles):
    groups = {key: [] for key, _, _ in GATE_GROUPS}
    others = []
    epoch = {}
    lines = open(path).read().splitlines()
    for number, line in enumerate(lines, start=1):
        if line.startswith("gate activity"):
            found = GATE_LINE.match(line)
            if not found:
                raise ActivityError(f"{path}:{number}: unparsed gate line: {line}")
            if int(found["cycles"]) != cycles:
                raise ActivityError(f"{path}:{number}: {found['path']} counted {found['cycles']} cycles, "
                                    f"the macros {cycles}")
            counts = {key: int(found[key]) for key in ("unknown", "enabled")}
            key = next((key for key, _, pattern in GATE_GROUPS if pattern.search(found["path"])), None)
            (groups[key] if key else others).append(counts)
        elif line.startswith("epoch activity"):
            found = EPOCH_LINE.match(line)
            if not found:
                raise ActivityError(f"{path}:{number}: unparsed epoch line: {line}")
            macro = int(found["macro"])
            if macro in epoch:
                raise ActivityError(f"{path}:{number}: epoch macro {macro} counted twice")
            epoch[macro] = {key: int(found[key]) for key in ("writes", "skipped_writes", "reads", "skipped_reads")}
    if not others and not any(groups.values()):
        raise ActivityError(f"{path}: no clock gate counted")
    if sorted(epoch) != list(range(6)):
        raise ActivityError(f"{path}: epoch macros {sorted(epoch)} counted, six expected")
    return groups, others, epoch


def share(part, whole):
    return part / whole if whole else 0.0


def bound(text):
    key, _, rate = text.partition("=")
    if key not in {key for key, _, _ in GATE_GROUPS}:
        raise argparse.ArgumentTypeError(f"no gate group {key}")
    try:
        return key, float(rate)
    except ValueError:
        raise argparse.ArgumentTypeError(f"no rate in {text}")


def main():
    parser = argparse.ArgumentParser(description="Macro clock shares, clock gate duty and skipped epoch accesses "
                                                 "from the counters of the workload run.")
    parser.add_argument("log", help="log of the workload run with the counters bound")
    parser.add_argument("--macros", type=int, default=12, help="macros in the design")
    parser.add_argument("--duty", type=bound, action="append", default=[], metavar="GROUP=RATE",
                        help="enable duty of a gate group that the power figures assumed")
    parser.add_argument("--duty-margin", type=float, default=2.0, help="the check fails above this multiple of a duty")
    parser.add_argument("--skips", action="store_true", help="every epoch macro must skip a write and a read")
    args = parser.parse_args()
    try:
        macros = read_counts(args.log, args.macros)
        cycles = next(iter(macros.values()))["cycles"]
        groups, others, epoch = read_gates(args.log, cycles)
    except (ActivityError, OSError) as error:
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

    # duty of the clock gates by group
    assumed = dict(args.duty)
    failures = []
    print()
    print(f"{'gate group':<22}{'gates':>6}{'duty':>9}{'lowest':>9}{'highest':>9}{'assumed':>9}{'bound':>9}")
    for key, label, _ in GATE_GROUPS:
        gates = groups[key]
        limit = assumed[key] * args.duty_margin if key in assumed else None
        if not gates:
            if limit is not None:
                failures.append(f"{label}, no gate of the group counted")
            continue
        duties = [share(gate["enabled"], cycles) for gate in gates]
        duty = sum(duties) / len(duties)
        columns = f"{assumed[key]:>9.4f}{limit:>9.4f}" if limit is not None else f"{'':>9}{'':>9}"
        print(f"{label:<22}{len(gates):>6}{duty:>9.4f}{min(duties):>9.4f}{max(duties):>9.4f}{columns}".rstrip())
        if limit is not None and duty > limit:
            failures.append(f"{label} duty {duty:.4f} above its bound {limit:.4f}")
    if others:
        duty = sum(share(gate["enabled"], cycles) for gate in others) / len(others)
        print(f"{'other gates':<22}{len(others):>6}{duty:>9.4f}")
    unknown = max(gate["unknown"] for gates in (*groups.values(), others) for gate in gates)
    print()
    print(f"Duty is the share of all {cycles} cycles in which a gate's functional enable, reset included, is high, "
          f"averaged over the gates of a group. Enables were unknown in at most {unknown} cycles before reset.")

    # epoch writes and walk reads that the zero flags skipped
    print()
    print(f"{'epoch macro':<24}{'writes':>8}{'skipped':>9}{'share':>8}{'reads':>8}{'skipped':>9}{'share':>8}")
    for macro, counts in sorted(epoch.items()):
        print(f"{f'u_epoch_store.g_macro[{macro}]':<24}{counts['writes']:>8}{counts['skipped_writes']:>9}"
              f"{share(counts['skipped_writes'], counts['writes']):>8.4f}{counts['reads']:>8}"
              f"{counts['skipped_reads']:>9}{share(counts['skipped_reads'], counts['reads']):>8.4f}")
        if args.skips and counts["skipped_writes"] == 0:
            failures.append(f"epoch macro {macro} skipped none of its {counts['writes']} writes")
        if args.skips and counts["skipped_reads"] == 0:
            failures.append(f"epoch macro {macro} skipped none of its {counts['reads']} reads")

    print()
    for failure in failures:
        print(f"activity: FAIL, {failure}")
    if failures:
        return 1
    checks = []
    if assumed:
        checks.append(f"{len(assumed)} gate groups within {args.duty_margin:g} times their assumed duty")
    if args.skips:
        checks.append("every epoch macro skips writes and reads")
    print(f"activity: PASS, {' and '.join(checks)}" if checks else "activity: PASS, counters read, no bound set")
    return 0


if __name__ == "__main__":
    sys.exit(main())
