#!/usr/bin/env python3
import argparse
import re
import sys


# the shapes and placement of a pin, from its first PORT or LAYER to the end of its entry
def placement(text, name):
    spelled = "|".join(re.escape(form) for form in {name, name.replace("[", "\\[").replace("]", "\\]")})
    entry = re.compile(r"^\s+- (?:" + spelled + r") \+ NET [^;]*?(\+ (?:PORT|LAYER)[^;]*;)", re.M)
    section = re.search(r"^PINS \d+ ;$(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit("swap: no PINS section")
    matches = list(entry.finditer(text, section.start(1), section.end(1)))
    if len(matches) != 1:
        sys.exit(f"swap: {len(matches)} pins named {name}")
    if len(re.findall(r"\+ (?:FIXED|PLACED|COVER) ", matches[0].group(1))) != 1:
        sys.exit(f"swap: {name} is not placed exactly once")
    return matches[0].span(1), matches[0].group(1)


def main():
    parser = argparse.ArgumentParser(description="copy a DEF with the placements of two pins exchanged")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--swap", nargs=2, required=True, metavar="NAME")
    args = parser.parse_args()

    text = open(args.source).read()
    first, second = args.swap
    if first == second:
        sys.exit("swap: the two pins must differ")
    first_span, first_place = placement(text, first)
    second_span, second_place = placement(text, second)

    edits = sorted([(first_span, second_place), (second_span, first_place)])
    for span, place in reversed(edits):
        text = text[:span[0]] + place + text[span[1]:]
    open(args.target, "w").write(text)
    print(f"swap: {first} and {second} exchanged their placements in {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
