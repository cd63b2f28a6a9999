#!/usr/bin/env python3
import argparse
import re
import sys

BEGIN = ".. pin order, written by make pin-order"
END = ".. end of pin order"
SECTION_BEGIN = ".. pin order of {}, written by make pin-order"
SECTION_END = ".. end of pin order of {}"
EDGES = ("north", "south", "west", "east")
# a wider gap between two pins, such as a macro pair between its two channels, starts a new row
RUN_GAP = 1.0
ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}


def transform(box, origin, orientation):
    a, b, c, d = ORIENTATIONS[orientation]
    x0, y0, x1, y1 = box
    xs = [a * x + b * y for x, y in ((x0, y0), (x1, y1))]
    ys = [c * x + d * y for x, y in ((x0, y0), (x1, y1))]
    return (origin[0] + min(xs), origin[1] + min(ys), origin[0] + max(xs), origin[1] + max(ys))


def read_def_pins(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = tuple(int(value) for value in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups())
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    pins = {}
    for entry in section.group(2).split(";")[:-1]:
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"- (\S+)", entry).group(1).replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise SystemExit(f"pin {name} is not placed in {path}")
            origin = (int(place.group(1)), int(place.group(2)))
            for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.append((layer, transform(tuple(int(v) for v in box), origin, place.group(3))))
        if not shapes:
            raise SystemExit(f"pin {name} has no shape in {path}")
        pins[name] = {"direction": direction.group(1) if direction else "INOUT",
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    if len(pins) != int(section.group(1)):
        raise SystemExit(f"{path} declares {section.group(1)} pins and holds {len(pins)}")
    return units, die, pins


def edge_of(box, die):
    x0, y0, x1, y1 = box
    gaps = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    edge = min(gaps, key=gaps.get)
    if gaps[edge] != 0:
        raise SystemExit(f"a pin at {box} does not touch the die edge")
    return edge


def split_name(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def runs_of(pins):
    runs = []
    for pin in pins:
        base, bit = split_name(pin["name"])
        last = runs[-1] if runs else None
        step = bit - last["last"] if last and bit is not None and last["last"] is not None else None
        if step in (1, -1) and last["step"] in (0, step) and last["base"] == base and last["layer"] == pin["layer"] \
                and pin["along"] - last["to"] < RUN_GAP:
            last["step"] = step
            last["last"] = bit
            last["count"] += 1
            last["to"] = pin["along"]
            continue
        runs.append({"base": base, "first": bit, "last": bit, "step": 0, "count": 1, "layer": pin["layer"],
                     "from": pin["along"], "to": pin["along"]})
    return runs


# single bits of two buses that take turns, as a chain's scan input beside its output
def pair_runs(runs):
    merged = []
    index = 0
    while index < len(runs):
        first = runs[index]
        length = 0
        while index + length + 1 < len(runs):
            a, b = runs[index + length], runs[index + length + 1]
            if a["count"] != 1 or b["count"] != 1 or a["first"] is None or b["first"] is None:
                break
            if a["first"] != b["first"] or a["first"] != first["first"] + length // 2:
                break
            if (a["base"], b["base"]) != (first["base"], runs[index + 1]["base"]) or a["base"] == b["base"]:
                break
            length += 2
        if length >= 4:
            last = runs[index + length - 1]
            merged.append({"base": first["base"], "pair": runs[index + 1]["base"], "first": first["first"],
                           "last": last["first"], "count": length, "from": first["from"], "to": last["to"]})
            index += length
        else:
            merged.append(first)
            index += 1
    return merged


def run_label(run):
    if "pair" in run:
        return f"``{run['base']}[k]``, ``{run['pair']}[k]`` for k = {run['first']} to {run['last']}"
    if run["first"] is None:
        return f"``{run['base']}``"
    if run["count"] == 1:
        return f"``{run['base']}[{run['first']}]``"
    return f"``{run['base']}[{run['first']}:{run['last']}]``"


def edge_pins(path):
    units, die, pins = read_def_pins(path)
    edges = {edge: [] for edge in EDGES}
    supplies = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            supplies[name] = pin["shapes"]
            continue
        if len(pin["shapes"]) != 1:
            raise SystemExit(f"signal pin {name} has {len(pin['shapes'])} shapes")
        layer, box = pin["shapes"][0]
        edge = edge_of(box, die)
        along = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
        edges[edge].append({"name": name, "layer": layer, "along": along / units, "direction": pin["direction"]})
    for edge in EDGES:
        edges[edge].sort(key=lambda pin: pin["along"])
    return units, die, edges, supplies


def table(path, begin=BEGIN, end=END):
    units, die, edges, supplies = edge_pins(path)
    lines = [begin, "", "Written from the placed DEF by ``make pin-order``, which runs ``scripts/pin_order.py``.", ""]
    lines += [".. list-table:: Edges", "   :header-rows: 1", "",
              "   * - Edge", "     - Order", "     - Layer", "     - Pins", "     - From (um)", "     - To (um)"]
    for edge in EDGES:
        pins = edges[edge]
        if not pins:
            continue
        order = "west to east" if edge in ("north", "south") else "south to north"
        layers = ", ".join(sorted({pin["layer"] for pin in pins}))
        lines += [f"   * - {edge.capitalize()}", f"     - {order}", f"     - {layers}", f"     - {len(pins)}",
                  f"     - {pins[0]['along']:.3f}", f"     - {pins[-1]['along']:.3f}"]
    lines.append("")
    for edge in EDGES:
        if not edges[edge]:
            continue
        axis = "x" if edge in ("north", "south") else "y"
        lines += [f".. list-table:: {edge.capitalize()} edge", "   :header-rows: 1", "",
                  "   * - Ports", "     - Pins", f"     - From {axis} (um)", f"     - To {axis} (um)"]
        for run in pair_runs(runs_of(edges[edge])):
            lines += [f"   * - {run_label(run)}", f"     - {run['count']}",
                      f"     - {run['from']:.3f}", f"     - {run['to']:.3f}"]
        lines.append("")
    lines += [".. list-table:: Supply pins", "   :header-rows: 1", "",
              "   * - Net", "     - Layer", "     - Straps", "     - Width (um)", "     - Pitch (um)",
              "     - First x (um)", "     - Last x (um)", "     - y (um)"]
    for name, supply in sorted(supplies.items()):
        shapes = sorted(box for layer, box in supply)
        layers = ", ".join(sorted({layer for layer, box in supply}))
        centres = [(box[0] + box[2]) / 2 / units for box in shapes]
        widths = sorted({(box[2] - box[0]) / units for box in shapes})
        spans = sorted({(box[1] / units, box[3] / units) for box in shapes})
        pitch = (centres[-1] - centres[0]) / (len(centres) - 1) if len(centres) > 1 else 0.0
        lines += [f"   * - ``{name}``", f"     - {layers}", f"     - {len(shapes)}",
                  f"     - {', '.join(f'{width:.3f}' for width in widths)}", f"     - {pitch:.3f}",
                  f"     - {centres[0]:.3f}", f"     - {centres[-1]:.3f}",
                  f"     - {', '.join(f'{low:.3f} to {high:.3f}' for low, high in spans)}"]
    lines += ["", end]
    return "\n".join(lines) + "\n"


# markers are matched as whole lines, because the default end marker begins every named one
def marker_lines(text, begin, end):
    lines = text.splitlines(keepends=True)
    offsets = [0]
    for line in lines:
        offsets.append(offsets[-1] + len(line))
    starts = [index for index, line in enumerate(lines) if line.rstrip("\n") == begin]
    if len(starts) != 1:
        return None
    stops = [index for index, line in enumerate(lines) if line.rstrip("\n") == end and index > starts[0]]
    if not stops:
        return None
    return offsets[starts[0]], offsets[stops[0] + 1], lines[starts[0] + 1:stops[0]]


def splice(document, generated, begin=BEGIN, end=END):
    text = open(document).read()
    found = marker_lines(text, begin, end)
    if found is None:
        raise SystemExit(f"{document} has no pin order section to replace")
    start, stop = found[:2]
    return text[:start] + generated + text[stop:]


def list_tables(lines):
    tables = {}
    stray = []
    title = None
    for line in lines:
        line = line.rstrip("\n")
        if line.startswith(".. list-table::"):
            title = line[len(".. list-table::"):].strip()
            tables[title] = []
        elif title is None or not line.strip() or line.startswith("   :"):
            continue
        elif line.startswith("   * - "):
            tables[title].append([line[len("   * - "):]])
        elif line.startswith("     - ") and tables[title]:
            tables[title][-1].append(line[len("     - "):])
        else:
            stray.append(line)
    return tables, stray


def expand(label):
    pair = re.fullmatch(r"``([^`\[\]\s]+)\[k\]``, ``([^`\[\]\s]+)\[k\]`` for k = (\d+) to (\d+)", label)
    if pair:
        first, last = int(pair.group(3)), int(pair.group(4))
        step = 1 if last >= first else -1
        return [f"{base}[{bit}]" for bit in range(first, last + step, step) for base in pair.group(1, 2)]
    bus = re.fullmatch(r"``([^`\[\]\s]+)\[(\d+):(\d+)\]``", label)
    if bus:
        first, last = int(bus.group(2)), int(bus.group(3))
        step = 1 if last >= first else -1
        return [f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step)]
    bit = re.fullmatch(r"``([^`\[\]\s]+)\[(\d+)\]``", label)
    if bit:
        return [f"{bit.group(1)}[{bit.group(2)}]"]
    single = re.fullmatch(r"``([^`\[\]\s]+)``", label)
    if single:
        return [single.group(1)]
    return None


# pin names of each edge in the release table, or why it can't be read
def release_order(document):
    found = marker_lines(open(document).read(), BEGIN, END)
    if found is None:
        return None, [f"{document} has no pin order section between \"{BEGIN}\" and \"{END}\""]
    tables, stray = list_tables(found[2])
    problems = [f"{document} has a line in its pin order section that can't be read: {line.strip()}" for line in stray]
    summary = tables.get("Edges")
    counts = {}
    if not summary or summary[0][:4] != ["Edge", "Order", "Layer", "Pins"]:
        problems.append(f"{document} has no Edges table in its pin order section")
    else:
        for row in summary[1:]:
            edge = row[0].lower()
            if edge not in EDGES or len(row) < 4 or not row[3].isdigit() or edge in counts:
                problems.append(f"{document} Edges row {' | '.join(row)} can't be read")
                continue
            counts[edge] = int(row[3])
    order = {}
    for edge in EDGES:
        rows = tables.get(f"{edge.capitalize()} edge")
        if rows is None:
            if edge in counts:
                problems.append(f"{document} gives {counts[edge]} pins on the {edge} edge and has no table of them")
            continue
        if not rows or rows[0][:2] != ["Ports", "Pins"]:
            problems.append(f"{document} {edge} edge table has no Ports and Pins header")
            continue
        names = []
        for row in rows[1:]:
            pins = expand(row[0])
            if pins is None or len(row) < 2 or not row[1].isdigit():
                problems.append(f"{document} {edge} edge row {' | '.join(row)} can't be read")
                continue
            if len(pins) != int(row[1]):
                problems.append(f"{document} {edge} edge row {row[0]} gives {row[1]} pins and expands to {len(pins)}")
            names += pins
        if not names:
            problems.append(f"{document} lists no pins on the {edge} edge")
        elif edge not in counts:
            problems.append(f"{document} Edges table has no {edge} row")
        elif counts[edge] != len(names):
            problems.append(f"{document} Edges table gives {counts[edge]} pins on the {edge} edge, its rows {len(names)}")
        order[edge] = names
    if not order and not problems:
        problems.append(f"{document} lists no edge in its pin order section")
    seen = {}
    for edge, names in order.items():
        for name in names:
            if name in seen:
                problems.append(f"{document} lists {name} on the {seen[name]} edge and again on the {edge} edge")
            seen.setdefault(name, edge)
    return order, problems


def order_differences(def_file, document):
    order, problems = release_order(document)
    if problems:
        return problems
    edges = edge_pins(def_file)[2]
    for edge in EDGES:
        placed = [pin["name"] for pin in edges[edge]]
        listed = order.get(edge, [])
        if placed == listed:
            continue
        start = "west" if edge in ("north", "south") else "south"
        index = next((index for index, pair in enumerate(zip(placed, listed)) if pair[0] != pair[1]),
                     min(len(placed), len(listed)))
        here = placed[index] if index < len(placed) else "no pin"
        there = listed[index] if index < len(listed) else "no pin"
        moved = sum(1 for pair in zip(placed, listed) if pair[0] != pair[1])
        problems.append(f"{edge} edge, pin {index + 1} from the {start}: {def_file} has {here}, {document} has {there} "
                        f"({len(placed)} and {len(listed)} pins, {moved} of the common positions differ)")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--update", metavar="RST")
    parser.add_argument("--check", metavar="RST")
    parser.add_argument("--csv", metavar="FILE")
    parser.add_argument("--section", metavar="NAME")
    parser.add_argument("--check-order", metavar="RST")
    parser.add_argument("--write-order", nargs=2, metavar=("RST", "FILE"),
                        help="the release order of RST, a line for each pin with its edge")
    options = parser.parse_args()
    if options.write_order:
        order, problems = release_order(options.write_order[0])
        for problem in problems:
            print(f"pin order: FAIL, {problem}")
        if problems:
            sys.exit(1)
        with open(options.write_order[1], "w") as stream:
            for edge in EDGES:
                stream.write("".join(f"{edge} {name}\n" for name in order.get(edge, [])))
        print(f"pin order: release order of {options.write_order[0]} written to {options.write_order[1]}")
        return
    if not options.def_file:
        parser.error("a DEF is needed")
    begin, end = (SECTION_BEGIN.format(options.section), SECTION_END.format(options.section)) \
        if options.section else (BEGIN, END)
    generated = table(options.def_file, begin, end)
    if options.csv:
        units, die, edges, supplies = edge_pins(options.def_file)
        with open(options.csv, "w") as stream:
            stream.write("edge,position,port,direction,layer,along_um\n")
            for edge in EDGES:
                for index, pin in enumerate(edges[edge]):
                    stream.write(f"{edge},{index},{pin['name']},{pin['direction'].lower()},{pin['layer']},{pin['along']:.3f}\n")
    if options.update:
        updated = splice(options.update, generated, begin, end)
        with open(options.update, "w") as stream:
            stream.write(updated)
        print(f"pin order: {options.update} updated from {options.def_file}")
    elif options.check:
        if splice(options.check, generated, begin, end) != open(options.check).read():
            print(f"pin order: FAIL, {options.check} differs from {options.def_file} (run make pin-order)")
            sys.exit(1)
        print(f"pin order: PASS, {options.check} matches {options.def_file}")
    elif not options.csv and not options.check_order:
        sys.stdout.write(generated)
    if options.check_order:
        problems = order_differences(options.def_file, options.check_order)
        for problem in problems:
            print(f"pin order: FAIL, {problem}")
        if problems:
            sys.exit(1)
        print(f"pin order: PASS, {options.def_file} keeps the order of {options.check_order}")


if __name__ == "__main__":
    main()
