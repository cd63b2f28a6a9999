#!/usr/bin/env python3
import argparse
import gzip
import itertools
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description="List the cells that the kit update bans, and an allowed replacement for each.")
parser.add_argument("liberty", nargs="+", help="the kit's Liberty files of every threshold voltage, at one corner")
parser.add_argument("--compare", nargs="*", default=[], help="Liberty files of another corner, which must name the same cells")
parser.add_argument("--vt-suffixes", default="R,L,SL", help="the name endings of the threshold voltages")
parser.add_argument("--drive", default="xp33", help="the banned drive")
parser.add_argument("--drive-inputs", type=int, default=3, help="inputs from which that drive is banned")
parser.add_argument("--complex-inputs", type=int, default=6, help="inputs from which AOI and OAI cells are banned")
parser.add_argument("--tcl", help="the banned cells as a Tcl list, for set_dont_use")
parser.add_argument("--list", help="the banned cells, one a line")
parser.add_argument("--replacements", help="a Tcl dictionary of the replacement of each banned cell")
args = parser.parse_args()


def fail(message):
    print(f"banned cells: FAIL: {message}")
    sys.exit(1)


# liberty groups and the few attributes needed here
TOKEN = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{|\{|\}|\b(direction|function|area)\s*:\s*("[^"]*"|[^;\s]+)\s*;?')


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as stream:
            text = stream.read()
    except OSError as error:
        fail(f"{path} can't be read: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    cells = {}
    stack = []
    cell = None
    pin = None
    for match in TOKEN.finditer(text):
        group, name, attribute, value = match.groups()
        token = match.group(0)
        if group:
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                if name in cells:
                    fail(f"{path} has cell {name} twice")
                cell = {"pins": {}, "area": None, "file": path}
                cells[name] = cell
            elif group in ("pin", "bus", "bundle") and cell is not None and len(stack) == 3:
                pin = {"direction": None, "function": None, "members": []}
                if name in cell["pins"]:
                    fail(f"{path}: cell {next(reversed(cells))} has pin {name} twice")
                cell["pins"][name] = pin
            elif group == "pin" and pin is not None and len(stack) == 4:
                pin["members"].append(name)
        elif token == "{":
            stack.append("")
        elif token == "}":
            if not stack:
                fail(f"{path} closes a group that was never opened")
            closed = stack.pop()
            if closed == "cell" and len(stack) == 1:
                cell = None
            elif closed in ("pin", "bus", "bundle") and len(stack) == 2:
                pin = None
        elif attribute:
            value = value.strip('"')
            if attribute == "area" and len(stack) == 2 and cell is not None:
                cell["area"] = float(value)
            elif pin is not None and len(stack) == 3:
                pin[attribute] = value
    if stack:
        fail(f"{path} ends inside group {stack[-1] or 'without a name'}")
    if not cells:
        fail(f"{path} holds no cells")
    for name, cell in cells.items():
        if not cell["pins"]:
            fail(f"{path}: cell {name} has no pins")
        for pin_name, pin in cell["pins"].items():
            if pin["direction"] not in ("input", "output", "inout", "internal"):
                fail(f"{path}: the direction of {name}/{pin_name} can't be read ({pin['direction'] or 'none'})")
        # the members of a bus or bundle take its direction
        for direction in ("input", "output"):
            cell[direction + "s"] = sorted(m for p, v in cell["pins"].items() if v["direction"] == direction
                                           for m in (v["members"] or [p]))
        if not cell["outputs"]:
            fail(f"{path}: cell {name} has no output pin")
        if not cell["inputs"]:
            functions = {cell["pins"][p]["function"] for p in cell["outputs"]}
            if not functions <= {"0", "1"}:
                fail(f"{path}: the inputs of cell {name} can't be read")
        if cell["area"] is None:
            fail(f"{path}: cell {name} has no area")
    return cells


# boolean functions as truth tables over a given pin order
FUNCTION_TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def evaluate(function, pins):
    tokens = [m.group(1) or m.group(2) for m in FUNCTION_TOKEN.finditer(function) if (m.group(1) or m.group(2)).strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        value = term()
        while peek() in ("+", "|", "^"):
            operator = take()
            right = term()
            value = (lambda a, b: lambda row: a(row) ^ b(row))(value, right) if operator == "^" else \
                (lambda a, b: lambda row: a(row) | b(row))(value, right)
        return value

    def term():
        value = factor()
        while peek() is not None and (peek() in ("*", "&", "(", "!") or re.fullmatch(r"\w+", peek())):
            if peek() in ("*", "&"):
                take()
            right = factor()
            value = (lambda a, b: lambda row: a(row) & b(row))(value, right)
        return value

    def factor():
        token = take() if peek() is not None else None
        if token == "!":
            inner = factor()
            value = lambda row: 1 - inner(row)
        elif token == "(":
            value = expression()
            if take() != ")":
                raise ValueError("unbalanced parenthesis")
        elif token in ("0", "1"):
            constant = int(token)
            value = lambda row: constant
        elif token in pins:
            index = pins.index(token)
            value = lambda row: (row >> index) & 1
        else:
            raise ValueError(f"unknown name {token}")
        while peek() == "'":
            take()
            value = (lambda a: lambda row: 1 - a(row))(value)
        return value

    tree = expression()
    if position != len(tokens):
        raise ValueError("text after the expression")
    return tuple(tree(row) for row in range(1 << len(pins)))


def table_of(cell, pins=None):
    if len(cell["outputs"]) != 1:
        return None
    try:
        return evaluate(cell["pins"][cell["outputs"][0]]["function"] or "", pins or cell["inputs"])
    except (ValueError, IndexError):
        return None


# read the kit
vt_suffixes = args.vt_suffixes.split(",")
vt_pattern = re.compile(r"^(.*)_ASAP7_75t_(" + "|".join(sorted(vt_suffixes, key=len, reverse=True)) + r")$")


def read_all(paths):
    cells = {}
    for path in paths:
        for name, cell in read_liberty(path).items():
            if name in cells:
                fail(f"cell {name} is in both {cells[name]['file']} and {path}")
            cells[name] = cell
    return cells


library = read_all(args.liberty)
by_vt = defaultdict(dict)
for name, cell in library.items():
    match = vt_pattern.match(name)
    if not match:
        fail(f"cell {name} has no threshold voltage ending of {vt_suffixes}")
    cell["base"], cell["vt"] = match.groups()
    by_vt[cell["vt"]][cell["base"]] = name

# the same cells, with the same inputs, in every threshold voltage
missing_vts = [vt for vt in vt_suffixes if vt not in by_vt]
if missing_vts:
    fail(f"no cells of threshold voltage {missing_vts}")
bases = set().union(*(set(cells) for cells in by_vt.values()))
for base in sorted(bases):
    names = [by_vt[vt].get(base) for vt in vt_suffixes]
    if None in names:
        fail(f"cell {base} is missing in threshold voltage {vt_suffixes[names.index(None)]}")
    inputs = {tuple(library[n]["inputs"]) for n in names}
    if len(inputs) != 1:
        fail(f"cell {base} has different inputs in different threshold voltages")

if args.compare:
    other = read_all(args.compare)
    if set(other) != set(library):
        only = sorted(set(other) ^ set(library))
        fail(f"the other corner names other cells: {', '.join(only[:5])}")
    for name in library:
        if other[name]["inputs"] != library[name]["inputs"]:
            fail(f"cell {name} has other inputs at the other corner")

# the two banned classes
drive_pattern = re.compile(r"x(p?\d+(?:p\d+)?)$")
classes = {
    f"{args.drive} drive, {args.drive_inputs} or more inputs":
        lambda base, count: base.endswith(args.drive) and count >= args.drive_inputs,
    f"AOI or OAI, {args.complex_inputs} or more inputs":
        lambda base, count: base.startswith(("AOI", "OAI")) and count >= args.complex_inputs,
}
members = defaultdict(list)
banned = set()
for name, cell in sorted(library.items()):
    if not drive_pattern.search(cell["base"]):
        continue
    for label, rule in classes.items():
        if rule(cell["base"], len(cell["inputs"])):
            members[label].append(name)
            banned.add(name)
if not banned:
    fail("no cell of the kit falls in a banned class")

for label, names in members.items():
    print(f"banned class: {label}: {len(names)} cells")
    for base in sorted({library[n]["base"] for n in names}):
        print(f"  {base} ({len(library[by_vt[vt_suffixes[0]][base]]['inputs'])} inputs) in " +
              ", ".join(vt for vt in vt_suffixes if by_vt[vt][base] in names))
print(f"banned cells: {len(banned)} in all, {len(banned) // len(vt_suffixes)} in each threshold voltage")


# replacements, each proved by its truth table
def smallest(names):
    names = [n for n in names if n]
    return min(names, key=lambda n: (library[n]["area"], n)) if names else None


def same_function(name):
    cell = library[name]
    table = table_of(cell)
    if table is None:
        return None
    stem = drive_pattern.sub("", cell["base"])
    candidates = []
    for base, other in by_vt[cell["vt"]].items():
        if other in banned or drive_pattern.sub("", base) != stem:
            continue
        other_cell = library[other]
        if other_cell["inputs"] == cell["inputs"] and other_cell["outputs"] == cell["outputs"] \
                and table_of(other_cell, cell["inputs"]) == table:
            candidates.append(other)
    return smallest(candidates)


# an AND-OR cell names the sizes of its groups by digits, and group k takes the pins that begin with the k-th letter
def groups_of(name, prefix):
    match = re.match(prefix + r"(\d+)x", library[name]["base"])
    if not match:
        return None
    groups = []
    for index, size in enumerate(int(d) for d in match.group(1)):
        group = [p for p in library[name]["inputs"] if p[0] == chr(ord("A") + index)]
        if len(group) != size:
            return None
        groups.append(group)
    return groups if sum(len(g) for g in groups) == len(library[name]["inputs"]) else None


# cells of one kind (AO, AOI, OA or OAI) with groups of the given sizes, as the plain gates too
PLAIN = {"AO": ("OR", "AND"), "OA": ("AND", "OR"), "AOI": ("NOR", "NAND"), "OAI": ("NAND", "NOR")}


def cells_of_groups(vt, kind, sizes):
    found = []
    for base, name in by_vt[vt].items():
        if name in banned:
            continue
        groups = None
        if re.fullmatch(kind + r"\d+x[\dp]+", base):
            groups = groups_of(name, kind)
        elif sizes == [1] and kind in ("AOI", "OAI") and re.fullmatch(r"INVx[\dp]+", base):
            groups = [library[name]["inputs"]]
        elif set(sizes) == {1} and re.fullmatch(PLAIN[kind][0] + f"{len(sizes)}x[\\dp]+", base):
            groups = [[p] for p in library[name]["inputs"]]
        elif len(sizes) == 1 and re.fullmatch(PLAIN[kind][1] + f"{sizes[0]}x[\\dp]+", base):
            groups = [library[name]["inputs"]]
        if groups and sorted(len(g) for g in groups) == sorted(sizes):
            found.append((name, groups))
    return sorted(found, key=lambda f: (library[f[0]]["area"], f[0]))


def matched(pin_groups, wanted):
    pool = list(wanted)
    pins = {}
    for pin_group in pin_groups:
        group = next(g for g in pool if len(g) == len(pin_group))
        pool.remove(group)
        pins.update(zip(pin_group, group))
    return pins


def decompositions(name):
    cell = library[name]
    vt = cell["vt"]
    for inverted, plain in (("AOI", "AO"), ("OAI", "OA")):
        groups = groups_of(name, inverted)
        if not groups:
            continue
        for count in range(1, len(groups) + 1):
            for chosen in itertools.combinations(range(len(groups)), count):
                inner_groups = [groups[i] for i in chosen]
                rest = [groups[i] for i in range(len(groups)) if i not in chosen]
                # the inner cell forms the chosen groups, and the outer cell takes its output as a group of one pin
                inners = cells_of_groups(vt, plain, [len(g) for g in inner_groups])
                outers = cells_of_groups(vt, inverted, [len(g) for g in rest] + [1])
                if not inners or not outers:
                    continue
                inner, inner_pin_groups = inners[0]
                outer, outer_pin_groups = outers[0]
                inner_map = matched(inner_pin_groups, inner_groups)
                outer_map = matched(outer_pin_groups, rest + [["link"]])
                if proved(cell, inner, inner_map, outer, outer_map):
                    yield (library[inner]["area"] + library[outer]["area"], inner, inner_map, outer, outer_map)


def proved(cell, inner, inner_map, outer, outer_map):
    pins = cell["inputs"]
    inner_cell, outer_cell = library[inner], library[outer]
    if sorted(inner_map) != inner_cell["inputs"] or sorted(outer_map) != outer_cell["inputs"]:
        return False
    inner_order = [inner_map[p] for p in inner_cell["inputs"]]
    inner_table = table_of(inner_cell)
    outer_table = table_of(outer_cell)
    expected = table_of(cell)
    if None in (inner_table, outer_table, expected):
        return False
    for row in range(1 << len(pins)):
        values = {p: (row >> i) & 1 for i, p in enumerate(pins)}
        inner_row = sum(values[p] << i for i, p in enumerate(inner_order))
        values["link"] = inner_table[inner_row]
        outer_row = sum(values[outer_map[p]] << i for i, p in enumerate(outer_cell["inputs"]))
        if outer_table[outer_row] != expected[row]:
            return False
    return True


replacements = {}
unresolved = []
for name in sorted(banned):
    swap = same_function(name)
    if swap:
        replacements[name] = {"kind": "swap", "master": swap}
        continue
    # every proved split is kept, so that the flow can send the latest inputs of each instance around the inner cell
    options = []
    for area, inner, inner_map, outer, outer_map in sorted(decompositions(name), key=lambda o: (o[0], o[1], o[3])):
        link = next(p for p, v in outer_map.items() if v == "link")
        options.append({"inner": inner, "inner_pins": inner_map, "inner_output": library[inner]["outputs"][0],
                        "outer": outer, "outer_pins": {p: v for p, v in outer_map.items() if v != "link"}, "link": link})
    if options:
        replacements[name] = {"kind": "split", "options": options}
    else:
        unresolved.append(name)

for base in sorted({library[n]["base"] for n in banned}):
    name = by_vt[vt_suffixes[0]][base]
    if name in replacements:
        entry = replacements[name]
        if entry["kind"] == "swap":
            text = entry["master"]
        else:
            text = ", ".join(f"{o['inner']} into {o['outer']}/{o['link']}" for o in entry["options"])
        print(f"replacement: {base}: {text.replace('_ASAP7_75t_' + vt_suffixes[0], '')}")
    else:
        print(f"replacement: {base}: none found in the kit")

if args.tcl:
    with open(args.tcl, "w") as out:
        out.write("set kit_update_banned_cells {\n" + "".join(f"  {n}\n" for n in sorted(banned)) + "}\n")
if args.list:
    with open(args.list, "w") as out:
        out.write("".join(f"{n}\n" for n in sorted(banned)))
if args.replacements:
    with open(args.replacements, "w") as out:
        out.write("set kit_update_replacements {}\n")
        for name, entry in replacements.items():
            if entry["kind"] == "swap":
                out.write(f"dict set kit_update_replacements {name} {{kind swap master {entry['master']}}}\n")
            else:
                options = []
                for option in entry["options"]:
                    inner_pins = " ".join(f"{k} {v}" for k, v in sorted(option["inner_pins"].items()))
                    outer_pins = " ".join(f"{k} {v}" for k, v in sorted(option["outer_pins"].items()))
                    options.append(f"{{inner {option['inner']} inner_pins {{{inner_pins}}} inner_output "
                                   f"{option['inner_output']} outer {option['outer']} outer_pins {{{outer_pins}}} "
                                   f"link {option['link']}}}")
                out.write(f"dict set kit_update_replacements {name} {{kind split options {{{' '.join(options)}}}}}\n")
print(f"replacements: {len(replacements)} of {len(banned)} banned cells, {len(unresolved)} without one")
