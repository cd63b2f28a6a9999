#!/usr/bin/env python3
import argparse
import json
import re
import sys
import textwrap
import tomllib
from pathlib import Path

from macro_activity import ActivityError, read_counts

# per-slot state that loads through hold multiplexers in every cycle, and the clock gates that would serve it
SLOT_GROUPS = (
    ("pool slots", re.compile(r"^u_ckpt_pool\.(live|resolved|owner|seq|older|younger)_q\["), 96, 4,
     "allocation, younger link, resolution, release"),
    ("pointer table slots", re.compile(r"^u_ptr_table\.(wrote|shared)_q\["), 96, 3,
     "allocation, younger share, hand-over or pop"),
    ("row-free bits", re.compile(r"^u_ptr_table\.g_rows\[\d+\]\.free_row_q\["), 48, None,
     "a row taken or freed, 16 rows a gate"),
)
# fields whose next value is a bus shared by every slot, so that a gated register's D pin follows the bus
BROADCAST = re.compile(r"^u_ckpt_pool\.(owner|seq|older|younger)_q\[|^u_ptr_table\.(wrote|shared)_q\[")
POINTER_ROWS = re.compile(r"^u_ptr_table\.g_row\[\d+\]\.pointer_q\[")
ROW_GATES = re.compile(r"^u_ptr_table\.g_row\[\d+\]\.u_row_gate\.")
MAP_WRITE_DATA = re.compile(r"^u_map_store\.write_data_q\[(\d+)\]")
MAP_WRITE_GATE = "u_map_store.u_write_gate.u_icg"
VALID_GROUPS = (
    ("ROB release port registers", re.compile(r"^rob_\w+_q[\[$]"), "rob_valid"),
    ("branch port registers", re.compile(r"^br_\w+_q[\[$]"), "br_valid"),
    ("rename request registers", re.compile(r"^u_rename_if\.req_\w+_q[\[$]"), "rn_valid"),
    ("epoch grant registers", re.compile(r"^u_epoch_store\.grant_\w+_q[\[$]"), "rn_valid"),
)


class LeverError(Exception):
    pass


def fit_gates(gates):
    count = len(gates)
    mean_share = sum(gate["enable_share"] for gate in gates) / count
    mean_power = sum(gate["dynamic_w"] for gate in gates) / count
    spread = sum((gate["enable_share"] - mean_share) ** 2 for gate in gates)
    if count < 2 or spread == 0:
        raise LeverError("the clock gates give no spread of enable rates to fit")
    slope = sum((gate["enable_share"] - mean_share) * (gate["dynamic_w"] - mean_power) for gate in gates) / spread
    return mean_power - slope * mean_share, slope


def select(registers, pattern):
    chosen = {name: values for name, values in registers.items() if pattern.search(name)}
    if not chosen:
        raise LeverError(f"no register matches {pattern.pattern}")
    return chosen


def total(chosen, *keys):
    return sum(values[key] for values in chosen.values() for key in keys)


def main():
    parser = argparse.ArgumentParser(description="Yield of each power lever, estimated before it is built.")
    parser.add_argument("breakdown", help="figures written by the power breakdown")
    parser.add_argument("activity", help="log of the workload run with the macro counters")
    parser.add_argument("--limits", required=True, help="the locked limits that hold the power goal")
    args = parser.parse_args()
    try:
        lines = levers(args)
    except (LeverError, ActivityError, OSError, KeyError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"power levers: FAIL, {error}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


def levers(args):
    data = json.loads(Path(args.breakdown).read_text())
    counts = read_counts(args.activity, len(data["macros"]))
    registers = data["registers"]
    gates = data["clock_gates"]
    figures = data["figures"]
    with open(args.limits, "rb") as text:
        goals = [goal for goal in tomllib.load(text).get("goal", []) if goal.get("figure") == "power_mw" and "max" in goal]
    if len(goals) != 1:
        raise LeverError(f"{args.limits}: {len(goals)} goals with a maximum of power_mw, one expected")
    goal = float(goals[0]["max"])
    goal_mw = figures["power_mw"] - goal
    reset_share = 1.0 - data["duty"]["rst_n"]
    gate_fixed, gate_slope = fit_gates(gates)

    def gates_w(number, events):
        return number * gate_fixed + gate_slope * (events + number * reset_share)

    lines = []
    out = lines.append

    def paragraph(text, indent="    "):
        out(textwrap.fill(text, width=110, initial_indent=indent, subsequent_indent=indent, break_on_hyphens=False))

    out("Lever yields, estimated from the breakdown and the workload counters before any lever is built")
    out("")
    paragraph(f"Needed: {figures['power_mw']:.2f} - {goal:.2f} = {goal_mw:.2f} mW, to the goal of the locked limits. "
              "Every figure below is an own estimate. Power comes from sign-off's per-instance table and activity "
              "of the design, which the gate-level workload run gave, and the zero shares from the counters of the RTL workload run. A clock gate is "
              f"taken at {gate_fixed * 1e6:.3f} uW plus {gate_slope * 1e6:.2f} uW per unit of enable share, the "
              f"straight-line fit of the design's {len(gates)} clock gates, and is open in the {reset_share:.4f} of "
              "cycles spent in reset.", indent="")
    out("")

    # a: per-slot clock gates
    row_gates = [gate for gate in gates if ROW_GATES.search(gate["name"])]
    if len(row_gates) != 96:
        raise LeverError(f"{len(row_gates)} pointer row clock gates found, 96 expected")
    allocations = sum(gate["enable_share"] for gate in row_gates) - len(row_gates) * reset_share
    pointer_rows = select(registers, POINTER_ROWS)
    broadcast_w = total(pointer_rows, "data_w") / len(pointer_rows)
    map_writes = {name: split["write_clock_share"] - reset_share for name, split in data["macros"].items()
                  if name.startswith("u_map_store.")}
    out("(a) Per-slot clock gates")
    paragraph(f"Slots are allocated {allocations:.3f} times a cycle, from the pointer row gates' enables less reset. "
              "A gate is taken to open on each event of its slots that is named below, and its registers' clock pins "
              "and the tree leaves that feed them to switch at the gate's rate. A gated register whose next value "
              "is a bus shared by every slot sees that bus on its D pin in every cycle, as the gated pointer rows "
              f"do today at {broadcast_w * 1e6:.3f} uW a register.")
    out("")
    out(f"    {'group':<22}{'regs':>6}{'gates':>6}{'enable':>8}{'clk pins':>9}{'leaves':>8}{'gated':>8}{'gates':>7}"
        f"{'D bus':>7}{'yield':>8}")
    yield_a = yield_a_pins = yield_a_double = data_a = 0.0
    for label, pattern, number, events, meaning in SLOT_GROUPS:
        chosen = select(registers, pattern)
        if events is None:
            enables = 2.0 * sum(map_writes.values())
        else:
            enables = events * allocations
        share = enables / number + reset_share
        clock_w = total(chosen, "clock_w")
        leaf_w = total(chosen, "leaf_w")
        gated_w = (clock_w + leaf_w) * share
        cost_w = gates_w(number, enables)
        bus_w = broadcast_w * sum(1 for name in chosen if BROADCAST.search(name))
        group_yield = clock_w + leaf_w - gated_w - cost_w - bus_w
        data_a += total(chosen, "data_w")
        yield_a += group_yield
        yield_a_pins += clock_w * (1 - share) - cost_w - bus_w
        double = 2 * enables / number + reset_share
        yield_a_double += (clock_w + leaf_w) * (1 - double) - gates_w(number, 2 * enables) - bus_w
        out(f"    {label:<22}{len(chosen):>6}{number:>6}{share:>8.4f}{clock_w * 1e3:>9.3f}{leaf_w * 1e3:>8.3f}"
            f"{gated_w * 1e3:>8.3f}{cost_w * 1e3:>7.3f}{bus_w * 1e3:>7.3f}{group_yield * 1e3:>8.3f}")
        out(f"      enable events: {meaning}")
    paragraph(f"Yield {yield_a * 1e3:.2f} mW, or {yield_a_pins * 1e3:.2f} mW from the register clock pins alone if the "
              f"leaves kept switching in every cycle. At twice these enable rates it is {yield_a_double * 1e3:.2f} mW. "
              f"The registers' data power is {data_a * 1e3:.3f} mW now and is taken to stay, and the hold multiplexers "
              "that the gates make redundant are not counted.")
    out("")

    # b: all-zero epoch writes
    out("(b) Skipping all-zero epoch writes, and the walk's read of a row whose flag is set")
    out(f"    {'macro':<26}{'write clk':>10}{'zero wr':>8}{'saved':>8}{'read clk':>9}{'zero rd':>8}{'saved':>8}")
    saved_writes = saved_reads = 0.0
    epoch_writes = 0.0
    for name, split in data["macros"].items():
        if not name.startswith("u_epoch_store."):
            continue
        key = name.replace(".u_sram.u_macro", "")
        if key not in counts:
            raise LeverError(f"no counter of {key} in the workload log")
        count = counts[key]
        zero_write = count["zero_writes"] / count["write_clock"] if count["write_clock"] else 0.0
        zero_read = count["zero_reads"] / count["read_clock"] if count["read_clock"] else 0.0
        saved_writes += split["write_clock_w"] * zero_write
        saved_reads += split["read_clock_w"] * zero_read
        epoch_writes = max(epoch_writes, count["writes"] / count["cycles"])
        out(f"    {key:<26}{split['write_clock_w'] * 1e3:>10.3f}{zero_write:>8.4f}"
            f"{split['write_clock_w'] * zero_write * 1e3:>8.3f}"
            f"{split['read_clock_w'] * 1e3:>9.3f}{zero_read:>8.4f}{split['read_clock_w'] * zero_read * 1e3:>8.3f}")
    flop_clock_w = total(select(registers, SLOT_GROUPS[0][1]), "clock_w") / len(select(registers, SLOT_GROUPS[0][1]))
    flag_gates_w = gates_w(96, epoch_writes)
    flag_clock_w = 576 * flop_clock_w * (epoch_writes / 96 + reset_share)
    flag_bus_w = 576 * broadcast_w
    pointer_logic_w = data["unit_logic_w"]["u_ptr_table"]
    flag_mux_w = pointer_logic_w * 6 / (2 * 42)
    flag_cost = flag_gates_w + flag_clock_w + flag_bus_w + flag_mux_w
    paragraph("Zero shares are of the cycles in which each macro clock runs, from the counters. Saved "
              f"{saved_writes * 1e3:.2f} mW of write clocks and {saved_reads * 1e3:.2f} mW of read clocks. The 576 "
              f"flags stand behind 96 row gates, opened {epoch_writes:.4f} times a cycle in all. They cost "
              f"{flag_gates_w * 1e3:.3f} mW in the gates, {flag_clock_w * 1e3:.3f} mW in the flags' clock pins, "
              f"{flag_bus_w * 1e3:.3f} mW for the six zero bits on every flag's D pin, and {flag_mux_w * 1e3:.3f} mW "
              "for a 6-bit read multiplexer, taken as 6/84 of the logic of the pointer table with its two 42-bit read "
              f"ports. Net {(saved_writes - flag_cost) * 1e3:.2f} mW for the writes, "
              f"{(saved_writes + saved_reads - flag_cost) * 1e3:.2f} mW with the reads.")
    out("")

    # c: map write data per dirty slice
    write_gate = [gate for gate in gates if gate["name"] == MAP_WRITE_GATE]
    if not write_gate:
        raise LeverError(f"no clock gate {MAP_WRITE_GATE}")
    pending = write_gate[0]["enable_share"] - reset_share
    slices = {}
    for name, values in select(registers, MAP_WRITE_DATA).items():
        index = int(MAP_WRITE_DATA.search(name).group(1)) // 64
        slices.setdefault(index, []).append(values)
    saved_c = cost_c = 0.0
    for index, chosen in sorted(slices.items()):
        macro = f"u_map_store.g_macro[{index}].u_sram.u_macro"
        dirty = map_writes[macro]
        kept = 1.0 - dirty / pending
        saved_c += sum(values["clock_w"] + values["leaf_w"] + values["data_w"] for values in chosen) * kept
        cost_c += gates_w(1, dirty)
    out("(c) Map write data loaded per dirty slice")
    paragraph(f"The write data registers load in {pending:.4f} of cycles, and a slice is written in "
              f"{min(map_writes.values()):.4f} to {max(map_writes.values()):.4f}. Saved {saved_c * 1e3:.3f} mW of their "
              f"clock pins, leaves and data, less six slice gates at {cost_c * 1e3:.3f} mW: net "
              f"{(saved_c - cost_c) * 1e3:.3f} mW. The data share is an upper bound, since a register's D pin still "
              "follows the thread's map when it does not load. Sign-off charges the macros' data pins "
              f"{sum(split['data_w'] for split in data['macros'].values()) * 1e3:.3f} mW in all, so the macro side "
              "gains nothing.")
    out("")

    # d: clock tree
    tree_w = data["clock_tree_w"]
    leaves_w = sum(values["leaf_w"] for values in registers.values())
    slot_leaves_w = sum(total(select(registers, pattern), "leaf_w") for _, pattern, *_ in SLOT_GROUPS)
    buffers = data["clock_tree_cells"]
    hold_w = data["kinds_w"][next(label for label in data["kinds_w"] if label.startswith("hold buffers"))]
    out("(d) Clock tree")
    paragraph(f"Sign-off's clock_power_mw is {figures['clock_power_mw']:.3f} mW, of which {tree_w * 1e3:.3f} mW in "
              f"{buffers} buffers and inverters and {data['clock_gate_w'] * 1e3:.3f} mW in clock gates. The leaf "
              f"buffers take {leaves_w * 1e3:.3f} mW at the register pins, {slot_leaves_w * 1e3:.3f} mW of it for the "
              f"per-slot state and counted under (a). A tenth of the rest, {(tree_w - slot_leaves_w) * 0.1 * 1e3:.3f} "
              "mW, is taken as the planning figure for fewer and smaller buffers, to be judged by clock_power_mw. "
              f"Bounding the leaves to one group cost 365 buffers in the speed grade, about "
              f"{365 * tree_w / buffers * 1e3:.2f} mW at this tree's mean of {tree_w / buffers * 1e6:.2f} uW a buffer, "
              f"against {hold_w * 1e3:.3f} mW for all hold buffers, so it pays only where it removes hold buffers "
              "on busy paths.")
    out("")

    # e: small levers
    leakage_w = data["standard_cell_leakage_w"]
    out("(e) Vt recovery and valid gating")
    paragraph(f"Standard-cell leakage is {leakage_w * 1e3:.3f} mW in all, the bound of what Vt recovery can save. "
              "Gating wide registers by their valid saves their clock pins and leaves in the cycles without a "
              "valid, with the valid's duty over the whole run in sign-off's activity:")
    valid_yield = 0.0
    for label, pattern, port in VALID_GROUPS:
        chosen = select(registers, pattern)
        duty = data["duty"][port]
        saved = total(chosen, "clock_w", "leaf_w") * (1 - duty)
        valid_yield += saved
        out(f"      {label:<28}{len(chosen):>5} registers, {port} high {duty:.3f} of the run, {saved * 1e3:.3f} mW")
    out(f"    {valid_yield * 1e3:.3f} mW in all, before the cost of the gates.")
    out("")

    out("Summary")
    out("")
    summary = (
        ("(a) per-slot clock gates", yield_a),
        ("(b) zero epoch writes", saved_writes - flag_cost),
        ("(b) skipped walk reads, besides", saved_reads),
        ("(c) map write data per slice", saved_c - cost_c),
        ("(d) clock tree, a tenth", (tree_w - slot_leaves_w) * 0.1),
        ("(e) Vt recovery, at most", leakage_w),
        ("(e) valid gating, at most", valid_yield),
    )
    for label, watts in summary:
        out(f"  {label:<34}{watts * 1e3:>8.2f} mW")
    out(f"  {'(a) and (b), reads included':<34}{(yield_a + saved_writes + saved_reads - flag_cost) * 1e3:>8.2f} mW, "
        f"against {goal_mw:.2f} mW needed")
    return lines


if __name__ == "__main__":
    sys.exit(main())
