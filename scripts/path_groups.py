#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Tabulate the worst paths of each group from the timer's reports.")
parser.add_argument("paths_dir")
parser.add_argument("--signoff", required=True)
parser.add_argument("--groups", required=True)
parser.add_argument("--sessions", required=True)
parser.add_argument("--sections", required=True, help="session:section,section ...")
parser.add_argument("--count", type=int, required=True)
parser.add_argument("--hold-count", type=int, required=True)
parser.add_argument("--summary", required=True)
parser.add_argument("--excerpt", required=True)
parser.add_argument("--no-raised", action="store_true",
                    help="the parasitics were extracted at the raised capacitance, so they are not raised again")
args = parser.parse_args()

GROUPS = [
    ("Restore bus", [("restore_read", "map read registers to restore output registers"),
                     ("restore_output", "restore output registers to rs_ ports")]),
    ("Free-list next state", [("free_list", "into the free vectors, candidates, offers and free counts")]),
    ("SRAM", [("sram_read", "macro outputs into flops"), ("sram_write", "into macro inputs")]),
    ("Ports", [("rename_ready", "rn_ inputs to rn_ready"), ("branch_input", "from br_ inputs"),
               ("rob_input", "from rob_ inputs")]),
    ("Clock crossings", [("core_to_bus", "clk to aclk"), ("bus_to_core", "aclk to clk")]),
    ("Clock gates", [("gate_enable", "into the enables of the clock gates")]),
]
TITLES = {name: title for _, members in GROUPS for name, title in members}
TOLERANCE_PS = 0.1


def fail(message):
    sys.exit(f"path groups: FAIL {message}")


def read_tsv(path):
    if not path.is_file():
        fail(f"missing {path}")
    with open(path) as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


groups = args.groups.split()
unknown = [name for name in groups if name not in TITLES]
if unknown or set(groups) != set(TITLES):
    fail(f"groups {args.groups} do not match the tables ({' '.join(TITLES)})")
sessions = args.sessions.split()
sections = {}
for entry in args.sections.split():
    session, _, names = entry.partition(":")
    sections[session] = [name for name in names.split(",") if name]
paths_dir = Path(args.paths_dir)
signoff = Path(args.signoff)

# worst slack of each session against sign-off's figures and reports
report = json.loads((signoff / "report.json").read_text()) if (signoff / "report.json").is_file() else fail(
    f"missing {signoff / 'report.json'}")
figures = report.get("figures", {})


def worst_in_report(path):
    if not path.is_file():
        fail(f"missing {path}")
    slacks = [float(value) * 1000 for value in re.findall(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", path.read_text(), re.M)]
    if not slacks:
        fail(f"no slack in {path}")
    return min(slacks)


agreement = []
raised_worst = {}
for session in sessions:
    mode, corner = session.split("_")
    rows = {row["parasitics"]: row for row in read_tsv(paths_dir / session / "worst.tsv")}
    if "signoff" not in rows:
        fail(f"{session}: no worst slack with the sign-off parasitics")
    for check, column, rpt in (("setup", "setup_ps", "setup.rpt"), ("hold", "hold_ps", "hold.rpt")):
        mine = float(rows["signoff"][column])
        key = f"{check}_slack_{mode}_{corner}_ns"
        if key not in figures:
            fail(f"sign-off's report.json has no {key}")
        figure = figures[key] * 1000
        reported = worst_in_report(signoff / "timing" / mode / corner / rpt)
        if abs(mine - figure) > TOLERANCE_PS or abs(mine - reported) > TOLERANCE_PS:
            fail(f"{session} {check}: {mine:.4f} ps here, {figure:.4f} ps in report.json, {reported:.1f} ps in {rpt}")
        agreement.append((session, check, mine, figure, reported))
    if args.no_raised and ("raised" in rows or (paths_dir / session / "raised.tsv").exists()):
        fail(f"{session}: timed again at raised parasitics, which this level's extraction carries already")
    if "raised" in rows:
        raised_worst[session] = (float(rows["raised"]["setup_ps"]), float(rows["raised"]["hold_ps"]))

# one path of a full_clock_expanded report
LINE = re.compile(r"^\s*((?:-?\d+\.?\d*\s+)+)(?:([\^v])\s+)?(\S.*)$")
ADJUSTMENTS = ("clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time",
               "output external delay", "library recovery time", "library removal time", "clock gating setup time",
               "clock gating hold time")


def parse_block(text, where):
    head = {}
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        found = re.search(rf"^{key}: (\S+)", text, re.M)
        if not found:
            fail(f"{where}: no {key}")
        head[key] = found.group(1)
    body = text.split("\n")
    start = next((i for i, line in enumerate(body) if line.startswith("-----")), None)
    if start is None:
        fail(f"{where}: no table")
    rows = []
    slack = None
    for line in body[start + 1:]:
        if not line.strip() or line.startswith("-----"):
            continue
        found = LINE.match(line)
        if not found:
            fail(f"{where}: unparsed line: {line.strip()}")
        numbers = [float(value) for value in found.group(1).split()]
        description = found.group(3).strip()
        if description.startswith("slack ("):
            slack = numbers[-1]
            break
        rows.append((numbers, found.group(2), description))
    if slack is None:
        fail(f"{where}: no slack")
    return head, rows, slack


def pin_of(description):
    return description.split(" (")[0]


def analyse(head, rows, where, macro_master):
    arrival_at = next((i for i, row in enumerate(rows) if row[2] == "data arrival time"), None)
    required_at = next((i for i, row in enumerate(rows) if row[2] == "data required time"), None)
    if arrival_at is None or required_at is None:
        fail(f"{where}: no arrival or required time")
    launch = rows[:arrival_at]
    capture = rows[arrival_at + 1:required_at]
    if not launch or not launch[0][2].startswith("clock ") or not capture or not capture[0][2].startswith("clock "):
        fail(f"{where}: no clock edge")
    start = head["Startpoint"]
    external = cell = wire = sram = 0.0
    stages = []
    marker = next((i for i, row in enumerate(launch) if row[2] == "input external delay"), None)
    if marker is not None:
        external = launch[marker][0][-2]
        clock_end = marker - 1
        data = launch[marker + 1:]
    else:
        clock_end = next((i for i, row in enumerate(launch) if pin_of(row[2]).startswith(start + "/") and len(row[0]) == 3), None)
        if clock_end is None:
            fail(f"{where}: no clock pin of {start}")
        data = launch[clock_end + 1:]
    if marker is not None:
        # the reference pin's clock lines are timed from zero, and the external delay line carries the edge
        launch_latency = launch[marker][0][-1] - external - launch[0][0][-1]
    else:
        launch_latency = launch[clock_end][0][-1] - launch[0][0][-1]
    launch_cells = sum(1 for row in launch[1:clock_end + 1] if len(row[0]) == 5 and not row[2].endswith("(in)"))
    incoming = 0.0
    for numbers, edge, description in data:
        delay = numbers[-2]
        if len(numbers) == 5:
            if description.endswith(f"({macro_master})"):
                sram += delay
                kind = "sram"
            else:
                cell += delay
                kind = "cell"
            stages.append((numbers, edge, description, incoming, delay, kind))
            incoming = 0.0
        elif len(numbers) == 3:
            wire += delay
            incoming += delay
        else:
            fail(f"{where}: unexpected data line {description}")
    if data and len(data[-1][0]) == 3:
        stages.append(([0, 0, data[-1][0][0], 0, data[-1][0][-1]], data[-1][1], data[-1][2], incoming, 0.0, "end"))
    arrival = rows[arrival_at][0][-1]
    total = launch[0][0][-1] + launch_latency + external + cell + wire + sram
    if abs(total - arrival) > 0.002 * (len(launch) + 1):
        fail(f"{where}: the delays add up to {total:.3f}, not to the arrival {arrival:.3f}")
    adjust_at = next((i for i, row in enumerate(capture) if row[2] in ADJUSTMENTS), None)
    if adjust_at is None or adjust_at == 0:
        fail(f"{where}: no capture clock pin")
    capture_latency = capture[adjust_at - 1][0][-1] - capture[0][0][-1]
    capture_cells = sum(1 for row in capture[1:adjust_at] if len(row[0]) == 5 and not row[2].endswith("(in)"))
    adjustments = {row[2]: row[0][-2] for row in capture[adjust_at:]}
    for description in adjustments:
        if description not in ADJUSTMENTS:
            fail(f"{where}: unexpected required-time line {description}")
    return {
        "launch_edge": launch[0][0][-1], "launch_clock": launch[0][2], "capture_edge": capture[0][0][-1],
        "capture_clock": capture[0][2], "launch_latency": launch_latency, "capture_latency": capture_latency,
        "launch_cells": launch_cells, "capture_cells": capture_cells, "skew": capture_latency - launch_latency,
        "external": external, "cell": cell, "wire": wire, "sram": sram, "arrival": arrival,
        "required": rows[required_at][0][-1], "adjustments": adjustments, "stages": stages,
        "clock_pin": launch[clock_end][2],
    }


def blocks(path, wanted):
    if not path.is_file():
        fail(f"missing report {path}")
    text = path.read_text()
    parts = ["Startpoint:" + part for part in text.split("Startpoint:")[1:]]
    if len(parts) < wanted:
        fail(f"{path} holds {len(parts)} paths, {wanted} expected")
    return parts[:wanted]


def short(name):
    return re.sub(r"\$_[A-Z0-9_]+_", "", name)


# every kept path with its delays, loads and raised slack
macro_master = "fakeregfile_128x64"
paths = []
for session in sessions:
    wanted = sections.get(session, [])
    if not wanted:
        continue
    folder = paths_dir / session
    rows = read_tsv(folder / "paths.tsv")
    nets = read_tsv(folder / "nets.tsv")
    raised = {} if args.no_raised else {(row["section"], row["group"], row["rank"]): row
                                        for row in read_tsv(folder / "raised.tsv")}
    expected = []
    if "setup_groups" in wanted:
        expected += [("setup", name, args.count) for name in groups]
    if "hold_groups" in wanted:
        expected += [("hold", name, 1) for name in groups]
    if "hold_worst" in wanted:
        expected += [("hold_worst", "all", args.hold_count)]
    for section, group, count in expected:
        mine = sorted((row for row in rows if row["section"] == section and row["group"] == group), key=lambda row: int(row["rank"]))
        if not mine:
            fail(f"{session}: no {section} paths of {group} in paths.tsv")
        report_path = folder / f"{section}_{group}.rpt"
        texts = blocks(report_path, len(mine))
        for row, text in zip(mine, texts):
            where = f"{report_path.name} path {row['rank']}"
            head, lines, slack = parse_block(text, where)
            start_ok = row["start"] == head["Startpoint"] or row["start"].startswith(head["Startpoint"] + "/")
            end_ok = row["end"] == head["Endpoint"] or row["end"].startswith(head["Endpoint"] + "/")
            if not start_ok or not end_ok or abs(float(row["slack_ps"]) - slack) > 0.001:
                fail(f"{where} is not the path in paths.tsv ({row['start']} to {row['end']}, {row['slack_ps']} ps)")
            key = (section, group, row["rank"])
            if not args.no_raised:
                if key not in raised:
                    fail(f"{session}: no raised slack for {section} {group} {row['rank']}")
                if abs(float(raised[key]["slack_ps"]) - slack) > 0.001:
                    fail(f"{where}: asked again by start, end and edge, the path has {raised[key]['slack_ps']} ps, not {slack}")
            delays = analyse(head, lines, where, macro_master)
            loads = [net for net in nets if (net["section"], net["group"], net["rank"]) == key]
            drivers = {pin_of(stage[2]) for stage in delays["stages"] if stage[5] != "end"}
            if drivers != {net["driver"] for net in loads}:
                fail(f"{where}: the nets in nets.tsv are not the path's")
            pin_ff = sum(float(net["pin_ff"]) for net in loads)
            wire_ff = sum(float(net["wire_ff"]) for net in loads)
            paths.append({
                "session": session, "section": section, "group": group, "rank": int(row["rank"]),
                "start": row["start"], "end": row["end"], "edge": row["edge"], "slack": slack,
                "raised": None if args.no_raised else float(raised[key]["raised_slack_ps"]),
                "pin_ff": pin_ff, "wire_ff": wire_ff,
                "wire_share": wire_ff / (pin_ff + wire_ff) if pin_ff + wire_ff else 0.0,
                "head": head, **delays,
            })

# summary of every path
COLUMNS = ["session", "section", "group", "rank", "start", "end", "edge", "slack", "raised", "external", "cell", "wire",
           "sram", "launch_latency", "capture_latency", "skew", "pin_ff", "wire_ff", "wire_share"]
if args.no_raised:
    COLUMNS.remove("raised")
with open(args.summary, "w") as stream:
    stream.write("\t".join(COLUMNS + ([] if args.no_raised else ["difference"])) + "\n")
    for path in paths:
        values = [f"{path[column]:.3f}" if isinstance(path[column], float) else str(path[column]) for column in COLUMNS]
        if not args.no_raised:
            values.append(f"{path['raised'] - path['slack']:.3f}")
        stream.write("\t".join(values) + "\n")

# excerpt
out = []


def row_text(path, label, width=2):
    start = short(path["start"]).rsplit("/", 1)[0]
    sram = f"{path['sram']:6.1f}" if path["sram"] else "     -"
    label = f"{label:<{width}}" if isinstance(label, str) else f"{label:>{width}}"
    text = (f"{label} {start:<{max(38, 46 - width)}.{max(38, 46 - width)}} {short(path['end']):<48.48} {path['slack']:7.1f}"
            f" {path['cell']:6.1f} {path['wire']:5.1f} {sram} {path['skew']:6.1f} {100 * path['wire_share']:4.0f}%")
    if args.no_raised:
        return text
    return text + f" {path['raised']:7.1f} {path['raised'] - path['slack']:5.1f}"


def header(width=2):
    text = (f"{'':>{width}} {'start':<{max(38, 46 - width)}} {'end':<48} {'slack':>7} {'cell':>6} {'wire':>5} {'sram':>6} {'skew':>6}"
            f" {'wire':>5}")
    if args.no_raised:
        return text
    return text + f" {'+12%':>7} {'diff':>5}"
verdict = report.get("verdict", "?")
inputs = report.get("inputs", {})
out.append(f"Worst paths by group, generated by scripts/path_groups.py with flow/scripts/path_groups.tcl")
designs = [f"{name} sha256 {digest[:12]}" for name, digest in inputs.items() if name.endswith('.def')]
out.append(f"Sign-off run {signoff} (verdict {verdict}), DEF {', '.join(designs) or '?'}")
if args.no_raised:
    out.append("Parasitics are sign-off's SPEF, extracted with the updated kit's rules, which carry the raised capacitance.")
else:
    out.append("Parasitics are sign-off's SPEF, and +12% is the same SPEF with every capacitance raised 12% (scripts/scale_spef_cap.py).")
out.append("Times in ps. cell and wire are the data path's cell and wire delay, sram the macro's clock-to-output, skew the")
out.append("capture clock latency less the launch one, wire the share of the path's load capacitance that is wire.")
out.append("")
out.append("Worst slack against sign-off")
if args.no_raised:
    out.append(f"  {'session':<9} {'check':<6} {'here':>9} {'report.json':>12} {'report':>8}")
else:
    out.append(f"  {'session':<9} {'check':<6} {'here':>9} {'report.json':>12} {'report':>8} {'+12%':>8}")
for session, check, mine, figure, reported in agreement:
    if args.no_raised:
        out.append(f"  {session:<9} {check:<6} {mine:9.2f} {figure:12.2f} {reported:8.1f}")
        continue
    raised_text = ""
    if session in raised_worst:
        raised_text = f"{raised_worst[session][0 if check == 'setup' else 1]:8.1f}"
    out.append(f"  {session:<9} {check:<6} {mine:9.2f} {figure:12.2f} {reported:8.1f} {raised_text:>8}")
out.append("")

setup = [path for path in paths if path["section"] == "setup"]
for number, (title, members) in enumerate(GROUPS, 1):
    out.append(f"{number}. {title}, setup at SS in func")
    for name, subtitle in members:
        mine = [path for path in setup if path["group"] == name]
        out.append(f"   {name}: {subtitle}")
        out.append(header())
        for path in mine:
            out.append(row_text(path, path["rank"]))
        data = [path["cell"] + path["wire"] + path["sram"] for path in mine]
        mean = (f"   mean: cell {sum(p['cell'] for p in mine) / len(mine):.1f}, wire {sum(p['wire'] for p in mine) / len(mine):.1f},"
                f" sram {sum(p['sram'] for p in mine) / len(mine):.1f}, skew {sum(p['skew'] for p in mine) / len(mine):.1f},"
                f" wire load {100 * sum(p['wire_ff'] for p in mine) / max(1e-9, sum(p['wire_ff'] + p['pin_ff'] for p in mine)):.0f}%")
        if not args.no_raised:
            mean += (f", +12% costs {min(p['slack'] - p['raised'] for p in mine):.1f} to"
                     f" {max(p['slack'] - p['raised'] for p in mine):.1f}")
        out.append(mean)
    out.append("")


def hold_table(title, chosen, by_group=False):
    out.append(title)
    width = 14 if by_group else 2
    out.append(header(width))
    for number, path in enumerate(chosen, 1):
        out.append(row_text(path, path["group"] if by_group else number, width))
    out.append("")


hold_table("Hold at FF in func, worst of each group", [path for path in paths if path["section"] == "hold"], by_group=True)
for session in sessions:
    chosen = [path for path in paths if path["section"] == "hold_worst" and path["session"] == session]
    if chosen:
        mode, corner = session.split("_")
        hold_table(f"Hold at {corner} in {mode}, {len(chosen)} worst", chosen)


def full_report(path):
    head = path["head"]
    out.append(f"Startpoint: {head['Startpoint']}")
    out.append(f"Endpoint: {head['Endpoint']}   group {head['Path Group']}, {head['Path Type']}")
    out.append(f"  {path['launch_clock']} at {path['launch_edge']:.1f}, launch latency {path['launch_latency']:.1f}"
               f" through {path['launch_cells']} clock cells to {pin_of(path['clock_pin'])}")
    if path["external"]:
        out.append(f"  input external delay {path['external']:.1f}")
    out.append(f"  {'fanout':>6} {'cap':>6} {'slew':>6} {'wire':>6} {'cell':>6} {'time':>8}")
    for numbers, edge, description, incoming, delay, kind in path["stages"]:
        fanout = f"{numbers[0]:6.0f}" if kind != "end" else "      "
        cap = f"{numbers[1]:6.2f}" if kind != "end" else "      "
        out.append(f"  {fanout} {cap} {numbers[2]:6.1f} {incoming:6.1f} {delay:6.1f} {numbers[-1]:8.1f} {edge or ' '} {short(description)}")
    out.append(f"  data arrival {path['arrival']:.1f}")
    out.append(f"  {path['capture_clock']} at {path['capture_edge']:.1f}, capture latency {path['capture_latency']:.1f}"
               f" through {path['capture_cells']} clock cells")
    out.append("  " + ", ".join(f"{name} {value:.1f}" for name, value in path["adjustments"].items()))
    required = f"  data required {path['required']:.1f}, slack {path['slack']:.1f}"
    out.append(required if args.no_raised else required + f", at +12% {path['raised']:.1f}")
    out.append("")


out.append("Worst path of each group, setup at SS in func (one line per cell, wire is the delay into its input)")
out.append("")
for number, (title, members) in enumerate(GROUPS, 1):
    names = [name for name, _ in members]
    worst = min((path for path in setup if path["group"] in names), key=lambda path: path["slack"])
    out.append(f"{number}. {title} ({worst['group']})")
    full_report(worst)

if len(out) >= 300:
    fail(f"the excerpt has {len(out)} lines, 300 at most")
Path(args.excerpt).write_text("\n".join(out).rstrip() + "\n")
print(f"path groups: {len(paths)} paths from {len(sessions)} sessions, excerpt of {len(out)} lines")
