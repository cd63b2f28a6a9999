#!/usr/bin/env python3
import argparse
import re
import sys

BEGIN = ".. pin order, written by make pin-order"
END = ".. end of pin order"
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


def table(path):
    units, die, edges, supplies = edge_pins(path)
    lines = [BEGIN, "", "Written from the placed DEF by ``make pin-order``, which runs ``scripts/pin_order.py``.", ""]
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
    lines += ["", END]
    return "\n".join(lines) + "\n"


def splice(document, generated):
    text = open(document).read()
    start = text.find(BEGIN)
    stop = text.find(END)
    if start < 0 or stop < start:
        raise SystemExit(f"{document} has no pin order section to replace")
    return text[:start] + generated + text[stop + len(END) + 1:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--update", metavar="RST")
    parser.add_argument("--check", metavar="RST")
    parser.add_argument("--csv", metavar="FILE")
    options = parser.parse_args()
    generated = table(options.def_file)
    if options.csv:
        units, die, edges, supplies = edge_pins(options.def_file)
        with open(options.csv, "w") as stream:
            stream.write("edge,position,port,direction,layer,along_um\n")
            for edge in EDGES:
                for index, pin in enumerate(edges[edge]):
                    stream.write(f"{edge},{index},{pin['name']},{pin['direction'].lower()},{pin['layer']},{pin['along']:.3f}\n")
    if options.update:
        updated = splice(options.update, generated)
        with open(options.update, "w") as stream:
            stream.write(updated)
        print(f"pin order: {options.update} updated from {options.def_file}")
    elif options.check:
        if splice(options.check, generated) != open(options.check).read():
            print(f"pin order: FAIL, {options.check} differs from {options.def_file} (run make pin-order)")
            sys.exit(1)
        print(f"pin order: PASS, {options.check} matches {options.def_file}")
    elif not options.csv:
        sys.stdout.write(generated)


if __name__ == "__main__":
    main()
