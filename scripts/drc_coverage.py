import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

# layers of the platform's GDS map: the die box, and the routing layers by direction
DIE_LAYER = (235, 0)
VERTICAL_LAYERS = [(30, 0), (50, 0), (70, 0)]
HORIZONTAL_LAYERS = [(20, 0), (40, 0), (60, 0)]
NOMINAL_WINDOW_UM = 10.0
# the deck takes every shape that touches a window whole, so a window's wires reach a little past it
WINDOW_REACH_UM = 2.0
UNDER_BAR = 3


class RunError(Exception):
    pass


def run_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise RunError(f"{folder}: no report.json")
    with open(path) as handle:
        report = json.load(handle)
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        raise RunError(f"{path}: no drc check")
    return report, drc


def stated_windows(folder, drc):
    for note in drc.get("notes", []):
        found = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if found:
            return int(found.group(1)), int(found.group(2))
    raise RunError(f"{folder}: the drc check gives no count of windows")


def layer_box(layout, cell, layers):
    box = db.Box()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is not None:
            box += cell.bbox_per_layer(index)
    return box.to_dtype(layout.dbu)


def overlap(low, high, start, end):
    return max(0.0, min(high, end) - max(low, start))


def place_window(path, grid):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        raise RunError(f"{path}: no top cell")
    die = layer_box(layout, top, [DIE_LAYER])
    if die.empty():
        raise RunError(f"{path}: no die box on layer {DIE_LAYER[0]}/{DIE_LAYER[1]}")
    across = layer_box(layout, top, VERTICAL_LAYERS)
    along = layer_box(layout, top, HORIZONTAL_LAYERS)
    if across.empty() or along.empty():
        raise RunError(f"{path}: no routing to place the window by")

    # the window is the grid square that the vertical wires span in x and the horizontal wires in y
    columns, rows, pitch_x, pitch_y = grid(die)
    west, south = die.left, die.bottom
    column = max(range(columns), key=lambda i: overlap(west + i * pitch_x, west + (i + 1) * pitch_x,
                                                       across.left, across.right))
    row = max(range(rows), key=lambda j: overlap(south + j * pitch_y, south + (j + 1) * pitch_y,
                                                 along.bottom, along.top))
    square = db.DBox(west + column * pitch_x, south + row * pitch_y,
                     west + (column + 1) * pitch_x, south + (row + 1) * pitch_y)
    covered_x = overlap(square.left, square.right, across.left, across.right) / pitch_x
    covered_y = overlap(square.bottom, square.top, along.bottom, along.top) / pitch_y
    reach = max(square.left - across.left, across.right - square.right,
                square.bottom - along.bottom, along.top - square.top)
    if covered_x < 0.5 or covered_y < 0.5 or reach > WINDOW_REACH_UM:
        raise RunError(f"{path}: wires span x {across.left:.3f} to {across.right:.3f} and y {along.bottom:.3f} to "
                       f"{along.top:.3f} um, which is no one window of {pitch_x:.2f} by {pitch_y:.2f} um")
    return row * columns + column, db.DBox(across.left, along.bottom, across.right, along.top)


def read_markers(folder, reaches):
    path = os.path.join(folder, "drc", "violations.txt")
    if not os.path.isfile(path):
        raise RunError(f"{folder}: no drc/violations.txt")
    count = 0
    outside = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                raise RunError(f"{path}:{number}: unparsed line: {line.strip()}")
            try:
                left, bottom, right, top = (float(value) for value in fields[1:])
            except ValueError:
                raise RunError(f"{path}:{number}: unparsed line: {line.strip()}")
            count += 1
            centre = db.DPoint((left + right) / 2, (bottom + top) / 2)
            if not any(reach.contains(centre) for reach in reaches):
                outside.append(f"{fields[0]} at ({centre.x:.3f}, {centre.y:.3f})")
    return count, outside


def figure(drc, report, name, folder):
    value = drc.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    if value is None:
        value = report.get("figures", {}).get(name)
    if value is None:
        raise RunError(f"{folder}: no figure {name}")
    return int(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="output folders of drc runs")
    parser.add_argument("--min-percent", type=float, required=True)
    parser.add_argument("--out", help="summary file")
    args = parser.parse_args()

    faults = []
    lines = []
    checked = {}
    beyond_stock = []
    layouts = {}
    shape = {}

    def grid(die):
        columns = math.ceil(die.width() / NOMINAL_WINDOW_UM - 1e-6)
        rows = math.ceil(die.height() / NOMINAL_WINDOW_UM - 1e-6)
        if shape.setdefault("die", die) != die:
            raise RunError(f"die {die} differs from {shape['die']} of an earlier window")
        if columns * rows != shape["total"]:
            raise RunError(f"a die of {die.width():.2f} by {die.height():.2f} um has {columns} x {rows} windows "
                           f"of {NOMINAL_WINDOW_UM:g} um, not the {shape['total']} that the report gives")
        return columns, rows, die.width() / columns, die.height() / rows

    for folder in args.runs:
        try:
            report, drc = run_report(folder)
        except RunError as error:
            faults.append(str(error))
            continue

        rules = [item for item in drc.get("items", []) if item.get("name", "").split("/")[0] in ("rule", "own")]
        for item in rules:
            beyond_stock.append(f"{folder} {item['name']} ({item.get('status')}): {item.get('text', '')}")
        if drc.get("status") != "pass":
            faults.append(f"{folder}: the drc check did not pass ({drc.get('status')})")

        try:
            layouts[folder] = sorted(digest for path, digest in report.get("inputs", {}).items()
                                     if path.endswith(".gds"))
            ran, total = stated_windows(folder, drc)
            if shape.setdefault("total", total) != total:
                raise RunError(f"{folder}: {total} windows in the die, against {shape['total']} in another run")
            paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")),
                           key=lambda path: int(re.sub(r"\D", "", os.path.basename(path)) or -1))
            if len(paths) != ran:
                raise RunError(f"{folder}: {len(paths)} window files, but the report says the deck ran on {ran}")
            places = {}
            reaches = []
            for path in paths:
                if not os.path.isfile(path[:-len(".gds")] + ".lyrdb"):
                    raise RunError(f"{path}: no marker database beside it, so the deck did not finish there")
                index, reach = place_window(path, grid)
                if index in places:
                    raise RunError(f"{path}: window {index} again, already read from {places[index]}")
                places[index] = path
                reaches.append(reach)
            markers, outside = read_markers(folder, reaches)
            stock = figure(drc, report, "drc_stock_markers", folder)
            violations = figure(drc, report, "drc_violations", folder)
            if markers != stock + violations:
                raise RunError(f"{folder}: violations.txt holds {markers} markers, the report {stock} stock "
                               f"and {violations} others")
            if outside:
                raise RunError(f"{folder}: {len(outside)} markers lie outside every window read, first "
                               + ", ".join(outside[:3]))
        except RunError as error:
            faults.append(str(error))
            continue

        for index in places:
            checked.setdefault(index, []).append(folder)
        lines.append(f"{folder}: {len(places)} windows, drc {drc.get('status')}, {stock} stock markers, "
                     f"{violations} beyond the stock rules in {len(rules)} rules, {drc.get('seconds', '?')} s")

    if len(set(map(tuple, layouts.values()))) > 1:
        faults.append("the runs judged different GDS files: " + ", ".join(
            f"{folder} {' '.join(digest[:12] for digest in digests) or 'none'}" for folder, digests in layouts.items()))

    out = []
    if "die" in shape:
        columns, rows, pitch_x, pitch_y = grid(shape["die"])
        total = shape["total"]
        percent = 100.0 * len(checked) / total
        out.append(f"drc coverage: {len(checked)} of {total} windows ({percent:.1f}%) over {len(lines)} runs, "
                   f"bar {args.min_percent:g}%")
        out.append(f"windows of {pitch_x:.2f} by {pitch_y:.2f} um, {columns} columns from the west and {rows} rows "
                   f"from the south, numbered row x {columns} + column")
        out.extend(lines)
        out.append("")
        out.append("times checked, north row first (. never)")
        for row in reversed(range(rows)):
            counts = [len(checked.get(row * columns + column, [])) for column in range(columns)]
            out.append(f"row {row}  " + "".join("." if count == 0 else str(min(count, 9)) for count in counts))
        never = [index for index in range(total) if index not in checked]
        out.append("")
        out.append(f"never checked ({len(never)}), by row from the south:")
        for row in range(rows):
            missed = [str(index - row * columns) for index in never if index // columns == row]
            if missed:
                low = shape["die"].bottom + row * pitch_y
                out.append(f"  row {row} (y {low:.2f} to {low + pitch_y:.2f} um), columns " + " ".join(missed))
        if percent < args.min_percent:
            faults.append(f"{percent:.1f}% of the windows checked, under the bar of {args.min_percent:g}%")
            under_bar = len(faults) == 1
        else:
            under_bar = False
    else:
        out.append("drc coverage: no window was read")
        faults.append("no window was read, so the union is unknown")
        under_bar = False
    out.append("")
    out.append(f"markers beyond the stock rules ({len(beyond_stock)}):")
    out.extend(f"  {line}" for line in beyond_stock)
    out.append("")
    out.extend(f"FAIL {fault}" for fault in faults)
    out.append("drc coverage: " + ("PASS" if not faults else "FAIL"))

    text = "\n".join(out) + "\n"
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    if faults:
        sys.exit(UNDER_BAR if under_bar else 1)


if __name__ == "__main__":
    main()
