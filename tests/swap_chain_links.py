import argparse
import re
import sys


def chain_members(listing):
    chains = {}
    current = None
    for line in open(listing):
        if line.startswith("chain "):
            current = int(line.split()[1])
            chains[current] = []
        elif line.strip():
            chains[current].append(line.strip())
    return chains


def shift_input(text, name):
    pattern = re.compile(r"(?:\\" + re.escape(name) + r" |\b" + re.escape(name) + r"\b)\s*\(")
    match = pattern.search(text)
    if match is None:
        sys.exit(f"swap: instance {name} not found")
    end = text.index(";", match.end())
    pin = re.compile(r"\.SI\(\s*(\\\S+ |[^)\s]+)\s*\)").search(text, match.end(), end)
    if pin is None:
        sys.exit(f"swap: instance {name} has no SI connection")
    return pin


def main():
    parser = argparse.ArgumentParser(description="copy a netlist with the scan inputs of two flops of two chains exchanged")
    parser.add_argument("netlist")
    parser.add_argument("listing")
    parser.add_argument("output")
    parser.add_argument("--chains", type=int, nargs=2, default=(0, 1))
    args = parser.parse_args()

    chains = chain_members(args.listing)
    first_chain, second_chain = args.chains
    first = chains[first_chain][len(chains[first_chain]) // 2]
    second = chains[second_chain][len(chains[second_chain]) // 3]
    text = open(args.netlist).read()

    first_pin = shift_input(text, first)
    second_pin = shift_input(text, second)
    edits = sorted([(first_pin, second_pin.group(1)), (second_pin, first_pin.group(1))], key=lambda edit: edit[0].start(1))
    for pin, net in reversed(edits):
        text = text[:pin.start(1)] + net + text[pin.end(1):]
    open(args.output, "w").write(text)
    print(f"swap: {first} (chain {first_chain}) now shifts from {second_pin.group(1).strip()}, "
          f"{second} (chain {second_chain}) from {first_pin.group(1).strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
