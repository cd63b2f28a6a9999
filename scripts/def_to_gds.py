#!/usr/bin/env python3
import argparse
import os
import re

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS, with the cells' own layouts merged in.")
parser.add_argument("def_file")
parser.add_argument("output")
parser.add_argument("--tech", required=True, help="the platform's KLayout technology, for its layer map")
parser.add_argument("--lef", nargs="+", required=True, help="the technology LEF, then every cell and macro LEF")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="", help="cells that may stay empty, as a regular expression")
args = parser.parse_args()

# a master missing from the LEFs is read as a cell of no size, and every flipped instance of it is then
# drawn off its site by the width or height of the cell
used = set()
with open(args.def_file) as stream:
    in_components = False
    for line in stream:
        fields = line.split()
        if fields[:1] == ["COMPONENTS"]:
            in_components = True
        elif fields[:2] == ["END", "COMPONENTS"]:
            break
        elif in_components and len(fields) > 2 and fields[0] == "-":
            used.add(fields[2])
defined = set()
for path in args.lef:
    with open(path) as stream:
        defined.update(fields[1] for fields in (line.split() for line in stream) if len(fields) == 2 and fields[0] == "MACRO")
undefined = sorted(used - defined)
if undefined:
    raise SystemExit(f"masters missing from the LEFs: {' '.join(undefined)}")

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
# the technology names its LEF files relative to the DEF, so they are given in full here
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]

layout = db.Layout()
layout.read(args.def_file, options)
top_name = layout.top_cell().name

# the LEF views leave pin and outline shapes in the cells, so only the via cells keep what the DEF reader drew
top = layout.cell(top_name)
for index in top.called_cells():
    cell = layout.cell(index)
    if not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

allowed = re.compile(args.allow_empty) if args.allow_empty else None
missing = []
kept_empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if not cell.is_empty():
        continue
    if allowed and allowed.fullmatch(cell.name):
        kept_empty.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    raise SystemExit(f"cells without a layout: {' '.join(sorted(missing))}")

# the top cell and what it calls, without the cells of the libraries that it does not use
final = db.Layout()
final.dbu = layout.dbu
final.create_cell(top_name).copy_tree(top)
save = db.SaveLayoutOptions()
save.format = "GDS2"
# no time stamps, so that the same database always streams to the same file
save.gds2_write_timestamps = False
final.write(args.output, save)
print(f"wrote {args.output}: top {top_name}, {len(top.called_cells())} cells, empty by design: {' '.join(sorted(kept_empty)) or 'none'}")
