import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

STRAP_LAYERS = ["M5", "M6", "M7", "M8", "M9"]
MESH_LAYERS = ["M8", "M9"]
EDGES = ["north", "south", "west", "east"]

COLOURS = {
    "die": 0x404040,
    "cells": 0xe4e4e4,
    "macros": 0x3b6fb6,
    "north": 0xd62728,
    "south": 0x2ca02c,
    "west": 0xff7f0e,
    "east": 0x9467bd,
    "M5": 0xc9a66b,
    "M6": 0x86d3dc,
    "M7": 0xe377c2,
    "M8": 0x505050,
    "M9": 0x8c8c00,
    "marks": 0xff00ff,
    "text": 0x000000,
    "label": 0xffffff,
}

LEGEND = {
    "cells": "standard cells",
    "macros": "SRAM macros, back-to-back pairs",
    "M5": "M5 straps",
    "M6": "M6 straps",
    "M7": "M7 straps",
    "M8": "M8 mesh",
    "M9": "M9 mesh",
}


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []


def read_def(path, macro_masters, marked):
    design = {"macros": [], "pins": [], "rows": [], "straps": [], "marks": []}
    section = None
    with open(path) as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    sys.exit(f"{path}: the die is no rectangle: {line.strip()}")
                design["die"] = numbers
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS") and words[-1] == ";":
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif words[0] == "NETS":
                break
            elif section == "COMPONENTS" and words[0] == "-" and len(words) > 1 and words[1] in marked:
                statement = words if line.rstrip().endswith(";") else words + next(statements(lines))
                place = statement.index("(")
                design["marks"].append((statement[1], int(statement[place + 1]), int(statement[place + 2])))
                if len(words) > 2 and words[2] in macro_masters:
                    design["macros"].append((statement[1], statement[2], int(statement[place + 1]),
                                             int(statement[place + 2]), statement[place + 4]))
            elif section == "COMPONENTS" and words[0] == "-" and len(words) > 2 and words[2] in macro_masters:
                statement = words if line.rstrip().endswith(";") else words + next(statements(lines))
                place = statement.index("(")
                design["macros"].append((statement[1], statement[2], int(statement[place + 1]),
                                         int(statement[place + 2]), statement[place + 4]))
            elif section == "PINS" and words[0] == "-":
                statement = words if line.rstrip().endswith(";") else words + next(statements(lines))
                if "SPECIAL" in statement:
                    continue
                for key in ("FIXED", "PLACED"):
                    if key in statement:
                        place = statement.index(key)
                        design["pins"].append((statement[1], int(statement[place + 2]), int(statement[place + 3])))
                        break
                else:
                    sys.exit(f"pin {statement[1]} has no place")
            elif section == "SPECIALNETS" and "STRIPE" in words:
                layer, width = words[words.index("STRIPE") - 4], words[words.index("STRIPE") - 3]
                points = re.findall(r"\( (\S+) (\S+) \)", line)
                if layer in STRAP_LAYERS and len(points) == 2 and int(width) > 0:
                    (x1, y1), (x2, y2) = points
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    design["straps"].append((layer, int(width), int(x1), int(y1), int(x2), int(y2)))
    for key in ("units", "die"):
        if key not in design:
            sys.exit(f"{path}: no {key}")
    return design


def macro_sizes(paths, units):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (round(float(words[1]) * units), round(float(words[3]) * units))
    return sizes


def edge_of(x, y, die):
    left, bottom, right, top = die
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    return min(distances, key=distances.get)


def pin_groups(names):
    groups = {}
    for name in names:
        base = re.sub(r"\[\d+\]$", "", name)
        match = re.match(r"(s_axi_|[a-z]+_)..", base)
        groups.setdefault(match.group(1) if match else base, set()).add(base)
    return ", ".join(sorted(prefix if len(members) > 1 else members.pop() for prefix, members in groups.items()))


def macro_label(name):
    match = re.match(r"u_(\w+?)(_store)?\.g_macro\\?\[(\d+)\\?\]", name)
    return (match.group(1), match.group(3)) if match else (name.split(".")[0], "")


def add_text(shapes, text, x, y, centred=True):
    label = db.Text(text, db.Trans(x, y))
    label.halign = db.HAlign.HAlignCenter if centred else db.HAlign.HAlignLeft
    label.valign = db.VAlign.VAlignCenter
    shapes.insert(label)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--macro", nargs="+", required=True, help="macro masters")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--mark", help="file whose lines begin with the names of cells to mark")
    parser.add_argument("--mark-label", default="changed cells")
    args = parser.parse_args()

    marked = set()
    if args.mark:
        with open(args.mark) as stream:
            marked = {line.split()[0] for line in stream if line.strip()}
        if not marked:
            sys.exit(f"{args.mark} names no cells to mark")
    design = read_def(args.def_file, set(args.macro), marked)
    if len(design["marks"]) != len(marked):
        sys.exit(f"{len(marked) - len(design['marks'])} of the cells to mark are not in {args.def_file}")
    units = design["units"]
    sizes = macro_sizes(args.lef, units)
    for master in args.macro:
        if master not in sizes:
            sys.exit(f"no SIZE for {master} in {' '.join(args.lef)}")
    if not design["macros"] or not design["pins"] or not design["rows"] or not design["straps"]:
        sys.exit(f"{args.def_file}: {len(design['macros'])} macros, {len(design['pins'])} pins, "
                 f"{len(design['rows'])} rows and {len(design['straps'])} straps")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("overview")
    numbers = {name: number for number, name in enumerate(COLOURS, 1)}
    layers = {name: layout.layer(number, 0) for name, number in numbers.items()}
    die = db.Box(*design["die"])
    top.shapes(layers["die"]).insert(die)

    # standard-cell area as the rows cover it
    row_height = min(abs(b[1] - a[1]) for a, b in zip(design["rows"], design["rows"][1:]) if b[1] != a[1])
    rows = db.Region([db.Box(x, y, x + count * step, y + row_height) for x, y, count, step in design["rows"]])
    top.shapes(layers["cells"]).insert(rows.merged())

    # macros as placed, each with its index, and the store's name beside each back-to-back pair
    boxes = []
    for name, master, x, y, orientation in design["macros"]:
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        store, index = macro_label(name)
        boxes.append((box, store))
        # drawn a little inside the outline, so that the seam of a back-to-back pair shows
        top.shapes(layers["macros"]).insert(box.enlarged(-round(0.3 * units), -round(0.3 * units)))
        add_text(top.shapes(layers["label"]), index, box.center().x, box.center().y)
    boxes.sort(key=lambda entry: (entry[0].bottom, entry[0].left))
    paired = set()
    for (first, store), (second, _) in zip(boxes, boxes[1:]):
        if first.right == second.left and first.bottom == second.bottom and first.left not in paired:
            paired.add(second.left)
            if first.center().y > die.center().y:
                add_text(top.shapes(layers["text"]), store, first.right, first.bottom - round(2.0 * units))
            else:
                add_text(top.shapes(layers["text"]), store, first.right, first.top + round(2.0 * units))

    # pins drawn larger than their shapes, as marks along their edge
    mark_long, mark_wide = round(2.0 * units), round(0.4 * units)
    by_edge = {edge: [] for edge in EDGES}
    for name, x, y in design["pins"]:
        edge = edge_of(x, y, design["die"])
        by_edge[edge].append(name)
        if edge in ("north", "south"):
            inner = die.top - mark_long if edge == "north" else die.bottom
            box = db.Box(x - mark_wide // 2, inner, x + mark_wide // 2, inner + mark_long)
        else:
            inner = die.right - mark_long if edge == "east" else die.left
            box = db.Box(inner, y - mark_wide // 2, inner + mark_long, y + mark_wide // 2)
        top.shapes(layers[edge]).insert(box)

    # supply straps as thin lines, and the mesh as outlines at its width, since every M7 strap lies under an M9 one
    for layer, width, x1, y1, x2, y2 in design["straps"]:
        shape = db.Path([db.Point(x1, y1), db.Point(x2, y2)], width if layer in MESH_LAYERS else 0)
        top.shapes(layers[layer]).insert(shape.polygon() if layer in MESH_LAYERS else shape)

    # marked cells, drawn larger than they are
    mark_size = round(0.8 * units)
    for name, x, y in design["marks"]:
        top.shapes(layers["marks"]).insert(db.Box(x - mark_size, y - mark_size, x + mark_size, y + mark_size))

    # legend below the die
    entries = [(key, LEGEND[key]) for key in ("cells", "macros")]
    if design["marks"]:
        entries.append(("marks", f"{args.mark_label} ({len(design['marks'])})"))
    entries += [(edge, f"{edge} pins: {pin_groups(by_edge[edge])} ({len(by_edge[edge])})")
                for edge in EDGES if by_edge[edge]]
    entries += [(layer, LEGEND[layer]) for layer in STRAP_LAYERS]
    swatch = round(2.4 * units)
    column_width = die.width() // 3
    line_pitch = round(4.0 * units)
    for number, (key, text) in enumerate(entries):
        column, line = divmod(number, 4)
        x = die.left + column * column_width
        y = die.bottom - round(5.0 * units) - line * line_pitch
        top.shapes(layers[key]).insert(db.Box(x, y, x + swatch, y + swatch))
        add_text(top.shapes(layers["text"]), text, x + swatch + round(1.2 * units), y + swatch // 2, centred=False)

    margin = round(3.0 * units)
    lines_used = min(len(entries), 4)
    frame = db.Box(die.left - margin, die.bottom - round(5.0 * units) - (lines_used - 1) * line_pitch - margin,
                   die.right + margin, die.top + margin)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = {
        "die": (False, 2),
        "cells": (True, 0),
        "text": (False, 1),
        "label": (False, 1),
        "M8": (False, 1),
        "M9": (False, 1),
    }
    for name, number in numbers.items():
        node = lay.LayerPropertiesNode()
        node.source_layer = number
        node.source_datatype = 0
        node.frame_color = COLOURS[name]
        node.fill_color = COLOURS[name]
        filled, width = styles.get(name, (True, 1))
        node.dither_pattern = 0 if filled else 1
        node.width = width
        node.name = name
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(frame.to_dtype(layout.dbu))
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.png, args.width, height, 1, 2, 0, frame.to_dtype(layout.dbu), False)
    print(f"{args.png}: {args.width} x {height} px, {len(design['macros'])} macros, "
          + ", ".join(f"{len(by_edge[edge])} {edge} pins" for edge in EDGES)
          + f", {len(design['straps'])} straps")


if __name__ == "__main__":
    main()
