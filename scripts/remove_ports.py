#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Turn output ports of a flat netlist into internal wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()

    header = re.search(r"^module\s+(\S+)\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"{args.netlist}: no module header")
    names = [name.strip() for name in header.group(2).split(",")]
    missing = [port for port in args.ports if port not in names]
    if missing:
        sys.exit(f"{args.netlist}: no port {' '.join(missing)}")
    kept = [name for name in names if name not in args.ports]
    text = text[:header.start(2)] + ",\n    ".join(kept) + text[header.end(2):]

    for port in args.ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
        if count != 1:
            sys.exit(f"{args.netlist}: {port} is not declared as an output")

    with open(args.output, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
