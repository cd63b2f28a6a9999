#!/usr/bin/env python3
import argparse
import re
import sys

from pin_order import read_def_pins


def read_lef_macro(path, name):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not macro:
        raise SystemExit(f"{path} has no macro {name}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN (-?[\d.]+) (-?[\d.]+) ;", body, re.M)
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        pin_name = pin.group(1).replace("\\", "")
        direction = re.search(r"DIRECTION (\w+) ;", pin.group(2))
        use = re.search(r"USE (\w+) ;", pin.group(2))
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", line)
            if found:
                shapes.append((layer, tuple(float(value) for value in found.groups())))
        pins[pin_name] = {"direction": direction.group(1) if direction else None,
                          "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    obstructions = set(re.findall(r"^\s*LAYER (\S+) ;", obstruction.group(1), re.M)) if obstruction else set()
    return ((float(size.group(1)), float(size.group(2))) if size else None,
            (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0), pins, obstructions)


def check_lef(options):
    units, die, def_pins = read_def_pins(options.def_file)
    size, origin, lef_pins, obstructions = read_lef_macro(options.lef_file, options.macro)
    failures = []
    die_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    if size is None or any(abs(a - b) > 0.5 / units for a, b in zip(size, die_size)):
        failures.append(f"size {size} against the die {die_size}")
    if abs(origin[0]) > 0 or abs(origin[1]) > 0:
        failures.append(f"origin {origin}")
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"pin {name} is missing")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"pin {name} is not in the layout")
    for name in sorted(set(def_pins) & set(lef_pins)):
        wanted, found = def_pins[name], lef_pins[name]
        if found["direction"] != wanted["direction"] or found["use"] != wanted["use"]:
            failures.append(f"pin {name} is {found['direction']} {found['use']}, the layout has "
                            f"{wanted['direction']} {wanted['use']}")
        shapes = sorted((layer, tuple(value - die[index % 2] for index, value in enumerate(box)))
                        for layer, box in wanted["shapes"])
        given = sorted((layer, tuple(round(value * units) for value in box)) for layer, box in found["shapes"])
        if shapes != given:
            failures.append(f"pin {name} has shapes {given[:2]} where the layout has {shapes[:2]}")
    signal = [name for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")]
    supplies = sorted(name for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND"))
    if options.ports:
        with open(options.ports, "w") as stream:
            stream.write("\n".join(sorted(signal)) + "\n")
    for failure in failures[:20]:
        print(f"FAIL: {options.lef_file}: {failure}")
    if failures:
        print(f"abstract: FAIL, {len(failures)} differences from {options.def_file}")
        sys.exit(1)
    print(f"abstract: PASS, {size[0]:.3f} x {size[1]:.3f} um, {len(signal)} signal pins and "
          f"{', '.join(supplies)} as placed, obstructions on {', '.join(sorted(obstructions)) or 'no layer'}")


def liberty_group(text, kind, name):
    found = re.search(rf'\b{kind}\s*\(\s*"?{re.escape(name)}"?\s*\)\s*\{{', text)
    if not found:
        return None
    depth = 1
    index = found.end()
    while depth:
        if index >= len(text):
            raise SystemExit(f"{kind} {name} is not closed")
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return text[found.end():index - 1]


def groups(text, kind):
    for found in re.finditer(rf"\b{kind}\s*\([^)]*\)\s*\{{", text):
        depth = 1
        index = found.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield text[found.end():index - 1]


def first_value(timing, table):
    found = re.search(rf"\b{table}\s*\([^)]*\)\s*\{{(.*?)\}}", timing, re.S)
    if not found:
        return None
    values = re.search(r'values\s*\(\s*"([^"]*)"', found.group(1))
    return float(values.group(1).split(",")[0]) if values else None


def arc_delay(path, cell_name, pin_name, related):
    text = open(path).read()
    units = re.search(r'time_unit\s*:\s*"?1(\w+)"?', text)
    cell = liberty_group(text, "cell", cell_name)
    if cell is None:
        raise SystemExit(f"{path} has no cell {cell_name}")
    pin = liberty_group(cell, "pin", pin_name)
    if pin is None:
        raise SystemExit(f"{path}: cell {cell_name} has no pin {pin_name}")
    delays = []
    for timing in groups(pin, "timing"):
        if re.search(rf'related_pin\s*:\s*"?{re.escape(related)}"?\s*;', timing):
            delays += [first_value(timing, table) for table in ("cell_rise", "cell_fall")]
    delays = [delay for delay in delays if delay is not None]
    if not delays:
        raise SystemExit(f"{path}: no delay from {related} to {pin_name}")
    return max(delays), units.group(1) if units else "ns"


def check_arcs(options):
    delays = [arc_delay(path, options.cell, options.pin, options.related) for path in options.liberty]
    for path, (delay, unit) in zip(options.liberty, delays):
        print(f"arc {options.related} to {options.pin}: {delay:.4f} {unit} in {path}")
    values = [delay for delay, unit in delays]
    ordered = all(slower > faster * 1.02 for slower, faster in zip(values, values[1:]))
    if not ordered:
        print("arcs: FAIL, the arc is not at least 2% longer in each model than in the next, faster one")
        sys.exit(1)
    print(f"arcs: PASS, {' > '.join(f'{value:.4f}' for value in values)}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
lef = commands.add_parser("lef")
lef.add_argument("def_file")
lef.add_argument("lef_file")
lef.add_argument("--macro", required=True)
lef.add_argument("--ports")
lef.set_defaults(run=check_lef)
arcs = commands.add_parser("arcs")
arcs.add_argument("cell")
arcs.add_argument("pin")
arcs.add_argument("related")
arcs.add_argument("liberty", nargs="+", help="models from the slowest corner to the fastest")
arcs.set_defaults(run=check_arcs)
options = parser.parse_args()
options.run(options)
