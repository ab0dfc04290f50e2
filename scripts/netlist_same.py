#!/usr/bin/env python3
"""Compares two synthesized netlists, leaving out Yosys's source-location attributes, which hold the checkout's path."""
import difflib
import re
import sys

SOURCE_ATTRIBUTE = re.compile(r'^\s*\(\* src = "[^"]*" \*\)\s*$')


def lines(path):
    with open(path) as netlist:
        return [line.rstrip("\n") for line in netlist if not SOURCE_ATTRIBUTE.match(line)]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: netlist_same.py FIRST.v SECOND.v")
    first, second = (lines(path) for path in sys.argv[1:])
    if not first or not second:
        sys.exit("netlist_same.py: an empty netlist")
    cells = [sum(1 for line in netlist if re.match(r"^\s*sg13g2_\w+ ", line)) for netlist in (first, second)]
    print(f"{sys.argv[1]}: {len(first)} lines, {cells[0]} cells")
    print(f"{sys.argv[2]}: {len(second)} lines, {cells[1]} cells")
    if first == second:
        print("same netlist")
        return 0
    changed = [line for line in difflib.unified_diff(first, second, lineterm="", n=0)
               if line[:1] in "+-" and line[:3] not in ("+++", "---")]
    print("\n".join(changed[:20]))
    print(f"differences: {len(changed)} lines")
    return 1


if __name__ == "__main__":
    sys.exit(main())
