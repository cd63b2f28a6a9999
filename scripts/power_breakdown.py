#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

from netlist import CellModels, Netlist

FIGURES = (
    "power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
    "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns",
)
TABLE_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
REGISTER_COLUMNS = ("instance", "cell", "annotated_w", "clock_internal_w", "clock_leakage_w")
ACTIVITY = re.compile(r'^set "::so::activity\((?P<name>.+)\)" \{(?P<density>\S+) (?P<duty>\S+)\}$')
HOLD_BUFFER = re.compile(r"^hold\d+$")
TOP = "vcr"


class InputError(Exception):
    pass


def fail(path, line, message):
    place = f"{path}:{line}" if line else f"{path}"
    raise InputError(f"{place}: {message}")


def number(path, line, text, column):
    try:
        value = float(text)
    except ValueError:
        fail(path, line, f"{column} is not a number: {text!r}")
    if not math.isfinite(value):
        fail(path, line, f"{column} is not a finite number: {text!r}")
    return value


def readable(path):
    if not path.is_file():
        fail(path, None, "missing")
    return path


def read_figures(path):
    text = readable(path).read_text()
    try:
        report = json.loads(text)
    except json.JSONDecodeError as error:
        fail(path, error.lineno, f"not JSON: {error.msg}")
    power = report.get("checks", {}).get("power") if isinstance(report, dict) else None
    if not isinstance(power, dict) or not isinstance(power.get("figures"), dict):
        fail(path, None, "no power check with figures")
    figures = {}
    for name in FIGURES:
        entry = power["figures"].get(name)
        value = entry.get("value") if isinstance(entry, dict) else None
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            fail(path, None, f"no figure {name} in the power check")
        figures[name] = float(value)
    totals = [item.get("text", "") for item in power.get("items", [])
              if isinstance(item, dict) and item.get("name") == "total"]
    return figures, power.get("status", "unknown"), totals[0] if totals else "not stated"


# one row per instance, in the named columns, whatever their order
def read_table(path, columns, numeric):
    rows = []
    with open(readable(path)) as text:
        header = text.readline().rstrip("\n").split("\t")
        missing = [column for column in columns if column not in header]
        if missing:
            fail(path, 1, f"no column {', '.join(missing)} in the header {' '.join(header)}")
        where = {column: header.index(column) for column in columns}
        for line, row in enumerate(text, start=2):
            fields = row.rstrip("\n").split("\t")
            if len(fields) != len(header) or not fields[where["instance"]] or not fields[where["cell"]]:
                fail(path, line, f"unparsed line, {len(fields)} fields against {len(header)} columns: {row.strip()!r}")
            values = {column: number(path, line, fields[where[column]], column) for column in numeric}
            rows.append((line, fields[where["instance"]], fields[where["cell"]], values))
    if not rows:
        fail(path, None, "no instances")
    return rows


def read_instances(path):
    instances = {}
    for line, name, cell, values in read_table(path, TABLE_COLUMNS, TABLE_COLUMNS[2:]):
        parts = values["internal_w"] + values["switching_w"] + values["leakage_w"]
        if abs(parts - values["total_w"]) > 1e-12 + 1e-6 * abs(values["total_w"]):
            fail(path, line, f"total_w {values['total_w']} is not the sum of its parts {parts}")
        if name in instances:
            fail(path, line, f"{name} is listed twice")
        instances[name] = (cell, values["internal_w"], values["switching_w"], values["leakage_w"])
    return instances


def read_registers(path):
    registers = {}
    for line, name, cell, values in read_table(path, REGISTER_COLUMNS, REGISTER_COLUMNS[2:]):
        if name in registers:
            fail(path, line, f"{name} is listed twice")
        registers[name] = (cell, values["annotated_w"], values["clock_internal_w"], values["clock_leakage_w"])
    return registers


# the activity file sets one figure a line, and its own annotation loop follows the last of them
def read_activity(path):
    activity = {}
    with open(readable(path)) as text:
        for line, row in enumerate(text, start=1):
            row = row.rstrip("\n")
            if row.startswith("foreach "):
                break
            if not row.strip():
                continue
            found = ACTIVITY.match(row)
            if not found:
                fail(path, line, f"unparsed line: {row[:120]!r}")
            name = re.sub(r"\\(.)", r"\1", found["name"])
            activity[name] = (number(path, line, found["density"], "density"), number(path, line, found["duty"], "duty"))
        else:
            fail(path, None, "ends before its annotation loop, so it may be cut short")
    if not activity:
        fail(path, None, "no activity")
    return activity


def liberty_groups(text, kind):
    for found in re.finditer(rf"\b{kind}\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{{", text):
        depth, position = 1, found.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if not brace:
                return
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield found.group(1), text[found.end():position - 1]


# the energy of one edge of each clock pin, in joules, from the macro's own Liberty
def read_macro_liberty(folder, macro):
    for path in sorted(folder.glob("*.lib")):
        text = path.read_text()
        cells = dict(liberty_groups(text, "cell"))
        if macro not in cells:
            continue
        voltage = re.search(r"voltage_unit\s*:\s*\"?1V\"?", text)
        capacitance = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(pf|ff)\s*\)", text, re.I)
        if not voltage or not capacitance:
            fail(path, None, "no voltage unit of 1V or capacitive load unit of 1pf or 1ff")
        unit = 1e-12 if capacitance.group(1).lower() == "pf" else 1e-15
        clocks, directions = {}, {}
        for pin, body in liberty_groups(cells[macro], "pin"):
            direction = re.search(r"direction\s*:\s*(\w+)", body)
            directions[pin] = direction.group(1) if direction else "input"
            if not re.search(r"\bclock\s*:\s*true", body):
                continue
            values = []
            for kind in ("rise_power", "fall_power"):
                for table in re.findall(rf"{kind}\s*\([^)]*\)\s*\{{(.*?)\}}", body, re.S):
                    found = re.search(r"values\s*\(\s*\"([^\"]+)\"", table)
                    if not found:
                        fail(path, None, f"{macro} pin {pin}: {kind} without values")
                    values += [float(value) for value in found.group(1).split(",")]
            if not values:
                fail(path, None, f"{macro} pin {pin}: a clock pin without internal power")
            if max(values) - min(values) > 1e-9 * max(abs(v) for v in values):
                fail(path, None, f"{macro} pin {pin}: the energy per edge depends on the slew, which the split does not model")
            clocks[pin] = values[0] * unit
        for pin, body in liberty_groups(cells[macro], "bus"):
            direction = re.search(r"direction\s*:\s*(\w+)", body)
            directions[pin] = direction.group(1) if direction else "input"
        if not clocks:
            fail(path, None, f"{macro} has no clock pin")
        return path, clocks, directions
    fail(folder, None, f"no Liberty of the macro {macro}")


def unit_of(name, kind):
    if "." in name:
        return name.split(".", 1)[0]
    return TOP if kind == "flop" else None


class Design:
    def __init__(self, netlist, models, macros):
        self.kind = {}
        self.drivers = {}
        self.sinks = defaultdict(list)
        self.inputs = defaultdict(list)
        self.pins = {}
        for inst in netlist.instances:
            if models.known(inst.master):
                base = models.base(inst.master)
                self.kind[inst.name] = models.kind[base]
                outputs = models.outputs[base]
            elif inst.master in macros:
                self.kind[inst.name] = "macro"
                outputs = {pin for pin, direction in macros[inst.master].items() if direction == "output"}
            else:
                raise InputError(f"netlist: no model of the cell {inst.master} of {inst.name}")
            self.pins[inst.name] = inst.pins
            for pin, net in inst.pins.items():
                if not net:
                    continue
                if re.sub(r"\[\d+\]$", "", pin) in outputs:
                    self.drivers[net] = (inst.name, pin)
                else:
                    self.sinks[net].append((inst.name, pin))
                    self.inputs[inst.name].append(net)

    def fanout(self, name):
        for pin, net in self.pins[name].items():
            if self.drivers.get(net, (None,))[0] == name:
                yield from self.sinks[net]

    def fanin(self, name):
        for net in self.inputs[name]:
            if net in self.drivers:
                yield self.drivers[net][0]

    # buffers and inverters that lead, alone or through clock gates, to a clock pin
    def clock_tree(self, clock_pins):
        tree, gates = set(), set()
        work = [net for net, sinks in self.sinks.items() if any(sink in clock_pins for sink in sinks)]
        seen = set(work)
        while work:
            net = work.pop()
            driver = self.drivers.get(net)
            if not driver:
                continue
            name, _ = driver
            kind = self.kind[name]
            if kind in ("buffer", "inverter"):
                tree.add(name)
            elif kind == "clock_gate":
                gates.add(name)
            else:
                continue
            for upstream in self.inputs[name] if kind != "clock_gate" else [self.pins[name].get("CLK")]:
                if upstream and upstream not in seen:
                    seen.add(upstream)
                    work.append(upstream)
        return tree, gates

    # the units reached from a cell through cells of no unit, in one direction
    def reach(self, anchors, step):
        memo = {}
        for start in self.kind:
            if start in anchors or start in memo:
                continue
            stack = [(start, iter(list(step(start))))]
            memo[start] = set()
            while stack:
                name, neighbours = stack[-1]
                advanced = False
                for neighbour in neighbours:
                    if neighbour in anchors:
                        memo[name].add(anchors[neighbour])
                    elif neighbour in memo:
                        memo[name] |= memo[neighbour]
                    else:
                        memo[neighbour] = set()
                        stack.append((neighbour, iter(list(step(neighbour)))))
                        advanced = True
                        break
                if not advanced:
                    stack.pop()
                    if stack:
                        memo[stack[-1][0]] |= memo[name]
        return memo


def main():
    parser = argparse.ArgumentParser(description="Where the power of a sign-off power run goes, by unit and by kind.")
    parser.add_argument("run", help="the sign-off run folder of the power check")
    parser.add_argument("--registers", required=True, help="clock pin power of every register, from the own analysis")
    parser.add_argument("--cell-models", required=True, help="the kit's Verilog cell models")
    parser.add_argument("--json", help="the figures for the lever estimates")
    args = parser.parse_args()
    try:
        return breakdown(args)
    except InputError as error:
        print(f"power breakdown: FAIL, {error}", file=sys.stderr)
        return 1


def breakdown(args):
    run = Path(args.run)
    figures, status, total_text = read_figures(run / "report.json")
    instances = read_instances(run / "power" / "instances.tsv")
    activity = read_activity(run / "activity" / "activity.tcl")
    registers = read_registers(Path(args.registers))
    netlist = Netlist(readable(run / "layout" / "final.v"))
    models = CellModels(args.cell_models)

    macro_masters = {cell for cell, *_ in instances.values() if not models.known(cell)}
    macro_masters -= {cell for cell in macro_masters if re.match(r"^(FILLER|TAPCELL|DECAP)", cell)}
    macros = {}
    clock_energy = {}
    for master in sorted(macro_masters):
        path, clocks, directions = read_macro_liberty(run / "power", master)
        macros[master] = directions
        clock_energy[master] = (path, clocks)
    design = Design(netlist, models, macros)

    # every cell of the netlist has its row, and the rows left over are fill and taps without power
    for name in design.kind:
        if name not in instances:
            fail(run / "power" / "instances.tsv", None, f"no row for {name} of the netlist")
    physical = [name for name in instances if name not in design.kind]
    for name in physical:
        if instances[name][1] + instances[name][2] + instances[name][3] > 0:
            fail(run / "power" / "instances.tsv", None,
                 f"{name} ({instances[name][0]}) takes power and is not in the netlist")
    flops = {name for name, kind in design.kind.items() if kind in ("flop", "latch")}
    for name in flops:
        if name not in registers:
            fail(args.registers, None, f"no clock pin figure for the register {name}")
    for name in registers:
        if name not in flops:
            fail(args.registers, None, f"{name} is not a register of the netlist")

    clock_density = activity.get("clk", (None,))[0]
    if not clock_density:
        fail(run / "activity" / "activity.tcl", None, "no activity of the clk port")

    table_mw = sum(values[1] + values[2] + values[3] for values in instances.values()) * 1e3
    allowance_mw = figures["power_mw"] - table_mw
    macro_rows = {name: values for name, values in instances.items() if design.kind.get(name) == "macro"}
    macro_table_mw = sum(values[1] + values[2] + values[3] for values in macro_rows.values()) * 1e3
    if abs(figures["macro_power_mw"] - macro_table_mw - allowance_mw) > 0.01:
        fail(run / "report.json", None, f"macro_power_mw {figures['macro_power_mw']:.3f} is not the macros' rows "
             f"{macro_table_mw:.3f} plus the allowance {allowance_mw:.3f}")

    # the own analysis must reproduce the table for the registers before its clock pin figures are used
    annotated = sum(registers[name][1] for name in flops) * 1e3
    tabled = sum(sum(instances[name][1:]) for name in flops) * 1e3
    if abs(annotated - tabled) > 0.001 * tabled:
        fail(args.registers, None, f"the registers take {annotated:.4f} mW there and {tabled:.4f} mW in the sign-off table")

    # macros: each clock's edges at the Liberty's energy, the rest of the internal power in the data pins
    macro_split = {}
    for name, (cell, internal, switching, leakage) in sorted(macro_rows.items()):
        path, clocks = clock_energy[cell]
        clock_w = {}
        for pin, energy in clocks.items():
            key = f"{name}.{pin}"
            if key not in activity:
                fail(run / "activity" / "activity.tcl", None, f"no activity of the macro clock pin {key}")
            clock_w[pin] = energy * activity[key][0]
        data_w = internal - sum(clock_w.values())
        if data_w < -1e-3 * internal:
            fail(path, None, f"the clock edges of {name} take {sum(clock_w.values()) * 1e3:.4f} mW, more than its "
                 f"internal power {internal * 1e3:.4f} mW")
        macro_split[name] = {
            "read_clock_w": clock_w.get("rclk", 0.0), "write_clock_w": clock_w.get("wclk", 0.0),
            "data_w": max(data_w, 0.0) + switching, "leakage_w": leakage,
            "read_clock_share": activity[f"{name}.rclk"][0] / clock_density if f"{name}.rclk" in activity else 0.0,
            "write_clock_share": activity[f"{name}.wclk"][0] / clock_density if f"{name}.wclk" in activity else 0.0,
        }

    # kinds of the standard cells
    clock_pins = {(name, "CLK") for name, kind in design.kind.items() if kind in ("flop", "latch", "clock_gate")}
    for name, kind in design.kind.items():
        if kind == "macro":
            clock_pins |= {(name, pin) for pin in clock_energy[instances[name][0]][1]}
    for name, pin in clock_pins:
        if pin not in design.pins[name]:
            fail(run / "layout" / "final.v", None, f"{name} has no clock pin {pin}")
    tree, tree_gates = design.clock_tree(clock_pins)
    kinds = {}
    for name, kind in design.kind.items():
        if kind == "macro":
            kinds[name] = "macro"
        elif kind == "clock_gate":
            kinds[name] = "clock gate"
        elif kind in ("flop", "latch"):
            kinds[name] = "register"
        elif name in tree:
            kinds[name] = "clock tree buffer"
        elif HOLD_BUFFER.match(name) and kind in ("buffer", "inverter"):
            kinds[name] = "hold buffer"
        elif kind in ("buffer", "inverter"):
            kinds[name] = "signal buffer"
        else:
            kinds[name] = "combinational"

    # units: hierarchical names carry theirs, and cells of no unit take the one unit that their cone reaches
    anchors = {}
    for name, kind in design.kind.items():
        unit = unit_of(name, kind)
        if unit:
            anchors[name] = unit
    forward = design.reach(anchors, lambda name: (sink for sink, _ in design.fanout(name)))
    backward = design.reach(anchors, design.fanin)
    units, attributed_by = {}, defaultdict(float)
    for name in design.kind:
        power = sum(instances[name][1:])
        if name in anchors:
            units[name] = anchors[name]
            attributed_by["name"] += power
        elif len(forward[name]) == 1:
            units[name] = next(iter(forward[name]))
            attributed_by["the cells it drives"] += power
        elif len(backward[name]) == 1:
            units[name] = next(iter(backward[name]))
            attributed_by["the cells that drive it"] += power
        else:
            units[name] = None
            attributed_by["unattributed"] += power

    # clock tree buffers that drive register clock pins directly, shared over those pins
    leaf_w = defaultdict(float)
    for name in tree:
        sinks = [sink for sink, pin in design.fanout(name) if (sink, pin) in clock_pins]
        for sink in sinks:
            leaf_w[sink] += (instances[name][1] + instances[name][2]) / len(sinks)

    # by kind, dynamic power apart from leakage
    dynamic = defaultdict(float)
    leakage = defaultdict(float)
    count = defaultdict(int)
    for name, kind in kinds.items():
        cell, internal, switching, leak = instances[name]
        count[kind] += 1
        leakage["macros" if kind == "macro" else "standard cells"] += leak
        if kind == "register":
            clock = registers[name][2]
            dynamic["register clock pins"] += clock
            dynamic["register data"] += internal + switching - clock
        elif kind != "macro":
            dynamic[kind] += internal + switching
    macro_read = sum(split["read_clock_w"] for split in macro_split.values())
    macro_write = sum(split["write_clock_w"] for split in macro_split.values())
    macro_data = sum(split["data_w"] for split in macro_split.values())

    report = []
    out = report.append

    def paragraph(text):
        out(textwrap.fill(text, width=110, initial_indent="  ", subsequent_indent="  ", break_on_hyphens=False))
        out("")

    out(f"Power breakdown of the sign-off run {run}")
    out("")
    paragraph(f"Sign-off's power check: {status}, {total_text}. Its activity covers {figures['workload_ns']:.1f} ns, "
              "the whole workload run. Figures marked sign-off are sums of its per-instance table or its own figures. "
              "Figures marked own are estimates of this script or of the own register analysis on the same inputs.")

    out("Sign-off's figures (mW)")
    out("")
    for name in FIGURES[:-1]:
        out(f"  {name:<38}{figures[name]:>9.3f}")
    out(f"  {'sum of the per-instance table':<38}{table_mw:>9.3f}  {len(instances)} rows, {len(physical)} of them fill "
        "and taps")
    out(f"  {'SRAM allowance, power_mw less table':<38}{allowance_mw:>9.3f}  {len(macro_rows)} macros at "
        f"{allowance_mw / max(len(macro_rows), 1):.3f} mW")
    out("")

    kind_rows = [
        (f"macro read clocks ({len(macro_split)})", macro_read, "own, Liberty energy x rclk toggles"),
        (f"macro write clocks ({len(macro_split)})", macro_write, "own, Liberty energy x wclk toggles"),
        ("macro data pins and outputs", macro_data, "own, macro rows less clocks"),
        (f"clock tree buffers and inverters ({count['clock tree buffer']})", dynamic["clock tree buffer"], "sign-off"),
        (f"clock gates ({count['clock gate']})", dynamic["clock gate"], "sign-off"),
        (f"register clock pins ({count['register']})", dynamic["register clock pins"], "own register analysis"),
        ("register data", dynamic["register data"], "own, register rows less clock pins"),
        (f"combinational logic ({count['combinational']})", dynamic["combinational"], "sign-off"),
        (f"signal buffers and inverters ({count['signal buffer']})", dynamic["signal buffer"], "sign-off"),
        (f"hold buffers ({count['hold buffer']})", dynamic["hold buffer"], "sign-off"),
        ("leakage of the macros", leakage["macros"], "sign-off"),
        ("leakage of the standard cells", leakage["standard cells"], "sign-off"),
    ]
    kinds_total = sum(row[1] for row in kind_rows)
    out("By kind, dynamic power with leakage apart (mW, share of the table)")
    out("")
    for label, watts, source in kind_rows:
        out(f"  {label:<44}{watts * 1e3:>9.3f}{watts * 1e3 / table_mw:>7.1%}  {source}")
    out(f"  {'sum':<44}{kinds_total * 1e3:>9.3f}{kinds_total * 1e3 / table_mw:>7.1%}")
    out(f"  {'SRAM allowance':<44}{allowance_mw:>9.3f}")
    out("")
    groups = defaultdict(float)
    for name, kind in kinds.items():
        group = {"register": "sequential", "clock tree buffer": "clock", "clock gate": "clock", "macro": "macro"}
        groups[group.get(kind, "combinational")] += sum(instances[name][1:]) * 1e3
    groups["macro"] += allowance_mw
    out("  Sign-off's groups against the kinds, leakage included (mW)")
    for group, kinds_in in (("clock", "tree and gates"), ("sequential", "registers"),
                            ("combinational", "logic, signal and hold buffers"), ("macro", "macros and allowance")):
        out(f"    {group + '_power_mw':<26}{figures[group + '_power_mw']:>9.3f}{groups[group]:>9.3f}  {kinds_in}")
    out("")
    paragraph(f"The clock tree is the {len(tree)} buffers and inverters found from every clock pin back through buffers, "
              f"inverters and {len(tree_gates)} clock gates. With the clock gates it takes "
              f"{(dynamic['clock tree buffer'] + dynamic['clock gate']) * 1e3:.3f} mW, against sign-off's clock_power_mw "
              f"of {figures['clock_power_mw']:.3f} mW. Hold buffers are the cells that the layout tool names holdN, "
              "and signal buffers the other buffers and inverters, of repair and ports. The register clock pins are "
              "each register's internal power with every other pin at rest, from the own analysis. The charge of "
              "the clock pins' capacitance is in the clock tree's rows.")

    out("Macros (mW, shares of the clk port's toggles)")
    out("")
    out(f"  {'macro':<42}{'read clk':>9}{'write clk':>10}{'data':>7}{'leakage':>9}{'rclk share':>11}{'wclk share':>11}")
    for name, split in macro_split.items():
        out(f"  {name:<42}{split['read_clock_w'] * 1e3:>9.3f}{split['write_clock_w'] * 1e3:>10.3f}"
            f"{split['data_w'] * 1e3:>7.3f}{split['leakage_w'] * 1e3:>9.3f}{split['read_clock_share']:>11.4f}"
            f"{split['write_clock_share']:>11.4f}")
    out("")
    energies = sorted({f"{pin} {energy * 1e12:.3f} pJ" for _, clocks in clock_energy.values()
                       for pin, energy in clocks.items()})
    paragraph(f"Energy per clock edge from the macro's Liberty: {', '.join(energies)}. Each clock's power is that "
              "energy times its pin's toggles in sign-off's activity, and the data column holds the rest of the "
              "macro's internal power with the switching of its outputs.")

    by_unit = defaultdict(lambda: defaultdict(float))
    for name, kind in kinds.items():
        cell, internal, switching, leak = instances[name]
        unit = units[name] or "unattributed"
        by_unit[unit]["total"] += internal + switching + leak
        by_unit[unit]["cells"] += 1
        if kind == "macro":
            by_unit[unit]["macros"] += internal + switching + leak
        elif kind == "register":
            by_unit[unit]["register clock pins"] += registers[name][2]
            by_unit[unit]["registers other"] += internal + switching + leak - registers[name][2]
        elif kind in ("clock tree buffer", "clock gate"):
            by_unit[unit]["clock"] += internal + switching + leak
        else:
            by_unit[unit]["logic"] += internal + switching + leak
    out("By unit (mW, leakage included)")
    out("")
    out(f"  {'unit':<16}{'cells':>7}{'total':>9}{'macros':>9}{'reg clk':>9}{'reg rest':>9}{'clock':>8}{'logic':>8}")
    for unit, sums in sorted(by_unit.items(), key=lambda item: (item[0] == "unattributed", -item[1]["total"])):
        out(f"  {unit:<16}{int(sums['cells']):>7}{sums['total'] * 1e3:>9.3f}{sums['macros'] * 1e3:>9.3f}"
            f"{sums['register clock pins'] * 1e3:>9.3f}{sums['registers other'] * 1e3:>9.3f}{sums['clock'] * 1e3:>8.3f}"
            f"{sums['logic'] * 1e3:>8.3f}")
    out("")
    unattributed_kinds = defaultdict(float)
    for name, unit in units.items():
        if unit is None:
            unattributed_kinds[kinds[name]] += sum(instances[name][1:])
    ways = ", ".join(f"{watts * 1e3:.3f} mW by {way}" for way, watts in attributed_by.items() if way != "unattributed")
    paragraph("Sign-off's rows, summed by the unit in the instance's name. Registers of the top level count as "
              f"{TOP}. A cell whose name carries no unit takes the unit of the named cells that it drives, else of "
              "those that drive it, where that cone meets exactly one unit, and stands as unattributed where it "
              f"meets several or none. Of the table, {ways}. Unattributed: "
              + ", ".join(f"{kind} {watts * 1e3:.3f} mW" for kind, watts in
                          sorted(unattributed_kinds.items(), key=lambda item: -item[1]) if watts > 5e-7)
              + ". 'reg clk' is the own clock pin estimate and 'reg rest' the rest of the registers' rows; 'clock' "
              "holds the clock gates and the tree's buffers and inverters.")
    print("\n".join(report))

    if args.json:
        icgs = []
        for name, kind in kinds.items():
            if kind != "clock gate":
                continue
            gclk = f"{name}.GCLK"
            if gclk not in activity:
                fail(run / "activity" / "activity.tcl", None, f"no activity of the clock gate output {gclk}")
            icgs.append({"name": name, "cell": instances[name][0], "dynamic_w": instances[name][1] + instances[name][2],
                         "leakage_w": instances[name][3], "enable_share": activity[gclk][0] / clock_density})
        registers_out = {}
        for name in flops:
            cell, internal, switching, leak = instances[name]
            registers_out[name] = {"clock_w": registers[name][2], "data_w": internal + switching - registers[name][2],
                                   "leakage_w": leak, "leaf_w": leaf_w.get(name, 0.0)}
        summary = {
            "run": str(run), "figures": figures, "table_mw": table_mw, "allowance_mw": allowance_mw,
            "kinds_w": {label: watts for label, watts, _ in kind_rows}, "macros": macro_split, "clock_gates": icgs,
            "registers": registers_out, "clock_density": clock_density,
            "standard_cell_leakage_w": leakage["standard cells"],
            "clock_tree_w": dynamic["clock tree buffer"], "clock_gate_w": dynamic["clock gate"],
            "clock_tree_cells": len(tree),
            "unit_logic_w": {unit: sums["logic"] for unit, sums in by_unit.items()},
            "duty": {port: activity[port][1] for port in ("rst_n", "rn_valid", "br_valid", "rob_valid")
                     if port in activity},
        }
        Path(args.json).write_text(json.dumps(summary, indent=1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
