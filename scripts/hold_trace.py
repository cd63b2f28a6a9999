#!/usr/bin/env python3
import argparse
import collections
import re
import statistics
import sys

TEXT = ["group", "endpoint", "launch", "launch_register", "launch_driver", "launch_driver_cell", "launch_gate",
        "capture_register", "capture_driver", "capture_driver_cell", "capture_gate", "chain_head"]
NUMBERS = ["launch_clock_ps", "capture_clock_ps", "lead_ps", "derate_ps", "crpr_ps", "data_ps", "buffer_delay_ps",
           "data_without_buffers_ps", "library_hold_ps", "uncertainty_ps", "hold_requirement_ps", "slack_ps",
           "slack_without_buffers_ps", "buffers", "chain_buffers"]
OPTIONAL_NUMBERS = ["distance_um"]


class TableError(Exception):
    pass


def read_table(path):
    rows = []
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines:
        raise TableError(f"{path}:1: empty file")
    header = lines[0].split("\t")
    for column in TEXT + NUMBERS + OPTIONAL_NUMBERS:
        if column not in header:
            raise TableError(f"{path}:1: no column {column}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise TableError(f"{path}:{number}: unparsed line, {len(fields)} fields for {len(header)} columns")
        row = dict(zip(header, fields))
        try:
            for column in NUMBERS:
                row[column] = float(row[column])
            for column in OPTIONAL_NUMBERS:
                row[column] = float(row[column]) if row[column] else None
        except ValueError:
            raise TableError(f"{path}:{number}: unparsed line, a number column holds text")
        if not row["group"] or not row["endpoint"]:
            raise TableError(f"{path}:{number}: unparsed line, no group or endpoint")
        row["shortfall_ps"] = -row["slack_without_buffers_ps"]
        rows.append(row)
    if not rows:
        raise TableError(f"{path}: no hold path")
    return rows


def spread(values):
    return (statistics.mean(values), statistics.pstdev(values), min(values), max(values))


def folded(name):
    return re.sub(r"\[\d+\]", "[]", name.split("$")[0])


# capture bits in blocks of 64, a macro's slice or a quarter of a map
def block_of(name):
    match = re.search(r"\[(\d+)\][^\[]*$", name.split("$")[0])
    if not match:
        return folded(name)
    index = int(match.group(1))
    start = index // 64 * 64
    return f"{folded(name)[:-2]}[{start + 63}:{start}]"


def short(name):
    return name.split("$")[0]


MEASURES = [
    ("launch_clock_ps", "launch clock, midway between early and late"),
    ("capture_clock_ps", "capture clock, midway between early and late"),
    ("lead_ps", "lead, capture less launch clock"),
    ("derate_ps", "derate left after the reconvergence credit"),
    ("data_ps", "data path"),
    ("data_without_buffers_ps", "data path without hold buffers (estimate)"),
    ("hold_requirement_ps", "hold requirement, library hold and uncertainty"),
    ("shortfall_ps", "shortfall without hold buffers (estimate)"),
    ("buffer_delay_ps", "hold buffers' own delay"),
    ("slack_ps", "slack"),
    ("distance_um", "launch to capture register, um"),
]


def measures(rows, out):
    for column, title in MEASURES:
        values = [row[column] for row in rows if row[column] is not None]
        if values:
            mean, deviation, low, high = spread(values)
            out.write(f"  {title:50s} {mean:8.1f} {deviation:8.1f} {low:8.1f} {high:8.1f}\n")


def recurring(rows, out):
    for column, title in [("launch_gate", "launch clock gates"), ("launch_driver", "launch clock drivers"),
                          ("capture_gate", "capture clock gates"), ("capture_driver", "capture clock drivers")]:
        counts = collections.Counter(row[column] for row in rows).most_common(6)
        out.write(f"  {title}: " + ", ".join(f"{name} {count}" for name, count in counts) + "\n")
    counts = collections.Counter(folded(row["launch_register"]) for row in rows).most_common(6)
    out.write("  launch registers: " + ", ".join(f"{name} {count}" for name, count in counts) + "\n")
    counts = collections.Counter(block_of(row["capture_register"]) for row in rows).most_common(8)
    out.write("  capture bits: " + ", ".join(f"{name} {count}" for name, count in counts) + "\n")


def summary(label, group, rows, worst, out):
    buffered = [row for row in rows if row["chain_head"] != "none"]
    others = [row for row in rows if row["chain_head"] == "none"]
    heads = {row["chain_head"]: row["chain_buffers"] for row in buffered}
    out.write(f"{group} in {label}\n")
    out.write(f"  endpoints {len(buffered)}, chains {len(heads)}, hold buffers in those chains {int(sum(heads.values()))}, "
              f"on the worst paths {int(sum(row['buffers'] for row in buffered))}\n")
    out.write(f"  endpoints that would miss hold without their buffers (estimate) "
              f"{sum(1 for row in buffered if row['shortfall_ps'] > 0)}\n")
    header = f"  {'ps, or um':50s} {'mean':>8s} {'spread':>8s} {'min':>8s} {'max':>8s}\n"
    if buffered:
        out.write(header)
        measures(buffered, out)
        recurring(buffered, out)
    if others:
        out.write(f"  the group's other {len(others)} endpoints, without hold buffers\n")
        out.write(header)
        measures(others, out)
        recurring(others, out)
    if not buffered:
        out.write("\n")
        return
    out.write(f"  worst {worst} by shortfall without buffers\n")
    out.write(f"    {'launch':34s} {'launch clock':40s} {'capture':34s} {'capture clock':40s} "
              f"{'lead':>6s} {'derate':>6s} {'data':>6s} {'bare':>6s} {'hold':>6s} {'short':>6s} {'buf':>4s} "
              f"{'slack':>6s}\n")
    for row in sorted(buffered, key=lambda row: -row["shortfall_ps"])[:worst]:
        out.write(f"    {short(row['launch_register']):34s} {row['launch_driver'] + ' ' + row['launch_gate']:40s} "
                  f"{short(row['capture_register']):34s} {row['capture_driver'] + ' ' + row['capture_gate']:40s} "
                  f"{row['lead_ps']:6.1f} {row['derate_ps']:6.1f} {row['data_ps']:6.1f} "
                  f"{row['data_without_buffers_ps']:6.1f} {row['hold_requirement_ps']:6.1f} {row['shortfall_ps']:6.1f} "
                  f"{int(row['buffers']):4d} {row['slack_ps']:6.1f}\n")
    out.write("\n")


def main():
    parser = argparse.ArgumentParser(description="hold paths of hold buffer chains, summed by group")
    parser.add_argument("tables", nargs="+", help="paths.tsv of a trace, or LABEL=paths.tsv")
    parser.add_argument("--worst", type=int, default=5)
    args = parser.parse_args()

    runs = []
    for argument in args.tables:
        label, _, path = argument.rpartition("=")
        try:
            rows = read_table(path)
        except (OSError, TableError) as error:
            print(f"hold trace summary: FAIL {error}")
            return 1
        runs.append((label or path, rows))

    out = sys.stdout
    for label, rows in runs:
        uncertainty = {row["uncertainty_ps"] for row in rows}
        out.write(f"{label}: {len(rows)} hold paths, uncertainty {', '.join(f'{value:.1f}' for value in sorted(uncertainty))} ps\n")
    out.write("\n")
    groups = sorted({row["group"] for _, rows in runs for row in rows})
    for group in groups:
        for label, rows in runs:
            selected = [row for row in rows if row["group"] == group]
            if selected:
                summary(label, group, selected, args.worst, out)
            else:
                out.write(f"{group} in {label}: no endpoint\n\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
