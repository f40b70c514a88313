#!/usr/bin/env python3
"""Writes the except list of a [frozen] table from the cell report of an ECO stage."""

import argparse
import re
import sys

KINDS = ("removed", "moved")
PER_LINE = 8


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="the stage's eco_cells.txt")
    parser.add_argument("--config", required=True, help="sign-off configuration whose except list is rewritten")
    args = parser.parse_args()

    names = []
    with open(args.cells) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if len(fields) < 2 or fields[0] not in KINDS + ("added", "resized", "spare", "spare_gate"):
                sys.exit(f"{args.cells}:{number}: unreadable line '{line.rstrip()}'")
            if fields[0] in KINDS:
                names.append(fields[1])
    if not names:
        sys.exit(f"{args.cells} lists no removed or moved cell")

    lines = ["except = ["]
    names = sorted(set(names))
    for first in range(0, len(names), PER_LINE):
        lines.append("    " + " ".join(f'"{name}",' for name in names[first:first + PER_LINE]))
    lines.append("]")
    block = "\n".join(lines)

    with open(args.config) as source:
        text = source.read()
    pattern = re.compile(r"^except = \[\n(?:    .*\n)*\]", re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"{args.config} has {len(found)} except lists, one expected")
    with open(args.config, "w") as out:
        out.write(pattern.sub(lambda match: block, text))
    print(f"{args.config}: {len(names)} removed and moved cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
