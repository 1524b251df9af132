#!/usr/bin/env python3
"""Fail where a netlist instantiates a cell of the banned list."""

import collections
import re
import sys


def main():
    if len(sys.argv) != 3:
        print("FAIL banned_cells: usage banned_cells.py BANNED_LIST NETLIST")
        return 1
    listing, netlist = sys.argv[1:]
    try:
        banned = {line.split()[0]: line.split(None, 1)[1].strip() for line in open(listing) if line.strip()}
        text = open(netlist).read()
    except OSError as error:
        print(f"FAIL banned_cells: {error}")
        return 1
    if not banned:
        print(f"FAIL banned_cells: {listing} lists no cell")
        return 1

    # Cell instances of the flat netlist: a master name, an instance name and its pins.
    masters = collections.Counter(re.findall(r"(?m)^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", text))
    if sum(masters.values()) == 0:
        print(f"FAIL banned_cells: no cell instance found in {netlist}")
        return 1
    found = {master: count for master, count in masters.items() if master in banned}
    for master, count in sorted(found.items()):
        print(f"FAIL banned_cells: {count} instances of {master} ({banned[master]})")
    if found:
        print(f"FAIL banned_cells: {sum(found.values())} banned instances of {sum(masters.values())} in {netlist}")
        return 1
    print(f"PASS banned_cells: none of {len(banned)} banned cells among {sum(masters.values())} instances of {netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
