#!/usr/bin/env python3
# ============================================================================
# base_floorplan.py    Pins of a base floorplan DEF
# ============================================================================

"""Keeps the header, outline and signal pins of a floorplan DEF, so that a
revised netlist on the same floorplan can take the base's pin placement."""

import argparse
import re
import sys


def sections(lines):
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"(COMPONENTS|PINS|SPECIALNETS|NETS|VIAS|BLOCKAGES|REGIONS|GROUPS)\s", line)
        if not match:
            yield None, [line]
            index += 1
            continue
        name = match.group(1)
        end = index + 1
        while not lines[end].startswith("END " + name):
            end += 1
        yield name, lines[index + 1:end]
        index = end + 1


def items(body):
    item = []
    for line in body:
        item.append(line)
        if line.rstrip().endswith(";"):
            yield item
            item = []
    if item:
        raise ValueError("unterminated item: " + item[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    lines = open(args.source).read().split("\n")
    result = []
    counts = {}
    for name, body in sections(lines):
        if name is None:
            result.extend(line for line in body if not re.match(r"\s*(ROW|TRACKS|GCELLGRID)\s", line))
        elif name == "PINS":
            kept = [item for item in items(body) if "+ SPECIAL" not in " ".join(item)
                    and not re.match(r"\s*- (VDD|VSS)\b", item[0])]
            counts[name] = len(kept)
            result.append(f"PINS {len(kept)} ;")
            result.extend(line for item in kept for line in item)
            result.append("END PINS")

    if not counts.get("PINS"):
        sys.exit(f"base_floorplan: no pins in {args.source}")
    with open(args.target, "w") as handle:
        handle.write("\n".join(result))
    print(f"base_floorplan: {counts['PINS']} pins to {args.target}")


if __name__ == "__main__":
    main()
