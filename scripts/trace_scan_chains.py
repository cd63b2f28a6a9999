import argparse
import sys

from netlist import CellModels, Netlist


def main():
    parser = argparse.ArgumentParser(description="trace every scan chain of a netlist from scan_out back to scan_in")
    parser.add_argument("netlist")
    parser.add_argument("cell_models")
    parser.add_argument("--chains", type=int, help="default: the width of scan_out")
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--include", required=True, help="SystemVerilog include with each chain's length and parity")
    parser.add_argument("--listing", required=True, help="the flops of each chain, from scan_in to scan_out")
    args = parser.parse_args()

    models = CellModels(args.cell_models)
    netlist = Netlist(args.netlist)
    faults = []
    if args.chains is None:
        args.chains = sum(1 for port in netlist.ports if port.startswith("scan_out["))
    if args.chains == 0:
        faults.append("the netlist has no scan_out port")

    driver = {}
    for target, source in netlist.assigns:
        driver[target] = ("assign", source)
    flops = {}
    for inst in netlist.instances:
        base = models.base(inst.master)
        kind = models.kind.get(base)
        if kind is None:
            continue
        if kind == "flop":
            flops[inst.name] = inst
            if "SI" not in inst.pins:
                faults.append(f"flop {inst.name} ({inst.master}) has no scan input")
        for pin in models.outputs[base]:
            if pin in inst.pins and inst.pins[pin]:
                driver[inst.pins[pin]] = (inst, pin)

    latches = [inst.name for inst in netlist.instances if models.kind.get(models.base(inst.master)) == "latch"]
    for name in latches:
        faults.append(f"latch {name} cannot be on a chain")

    # walk back from each scan output, one driver at a time
    chains = []
    on_chain = {}
    for index in range(args.chains):
        net = f"scan_out[{index}]"
        members = []
        inversions = 0
        source = None
        visited = set()
        while True:
            if net in visited:
                faults.append(f"chain {index}: loop at net {net}")
                break
            visited.add(net)
            if netlist.ports.get(net) == "input":
                source = net
                break
            if net not in driver:
                faults.append(f"chain {index}: net {net} has no driver")
                break
            cell, pin = driver[net]
            if cell == "assign":
                net = pin
                continue
            kind = models.kind[models.base(cell.master)]
            if kind == "flop" and pin == "QN":
                members.append(cell.name)
                inversions += 1
                net = cell.pins["SI"]
            elif kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                net = cell.pins[next(iter(models.inputs[models.base(cell.master)]))]
            else:
                faults.append(f"chain {index}: net {net} is driven by {cell.master} {cell.name}.{pin}")
                break
        members.reverse()
        expected = f"scan_in[{index}]"
        if source is not None and source != expected:
            faults.append(f"chain {index}: scan_out[{index}] is reached from {source}, not {expected}")
        if len(members) > args.limit:
            faults.append(f"chain {index}: {len(members)} flops, over the limit of {args.limit}")
        for name in members:
            if name in on_chain:
                faults.append(f"flop {name} is on chains {on_chain[name]} and {index}")
            on_chain[name] = index
        chains.append((index, source, members, inversions % 2))

    off_chain = sorted(set(flops) - set(on_chain))
    for name in off_chain[:20]:
        faults.append(f"flop {name} is on no chain")
    if len(off_chain) > 20:
        faults.append(f"{len(off_chain) - 20} more flops are on no chain")

    with open(args.include, "w") as include:
        include.write(f"localparam int CHAINS = {args.chains};\n")
        lengths = ", ".join(str(len(members)) for _, _, members, _ in chains)
        parities = ", ".join(str(parity) for _, _, _, parity in chains)
        include.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        include.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{parities}}};\n")
    with open(args.listing, "w") as listing:
        for index, source, members, parity in chains:
            listing.write(f"chain {index} from {source} length {len(members)} parity {parity}\n")
            for name in members:
                listing.write(f"  {name}\n")

    for index, source, members, parity in chains:
        print(f"scan chain {index:2d}: {source} to scan_out[{index}], {len(members)} flops, "
              f"{'inverting' if parity else 'non-inverting'}")
    print(f"scan flops: {len(flops)} in the netlist, {len(on_chain)} on {args.chains} chains, "
          f"longest chain {max((len(members) for _, _, members, _ in chains), default=0)}")
    for fault in faults:
        print(f"scan trace: {fault}")
    print(f"scan trace: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
