#!/usr/bin/env python3

import argparse
import json
import sys
from collections import Counter

import netlist


def main():
    parser = argparse.ArgumentParser(description="no instance outside the cell lists")
    parser.add_argument("--lists", nargs="+", required=True, help="cell lists, one name a line")
    parser.add_argument("--design", required=True, help="design.json, for the macros")
    parser.add_argument("--block", action="append", default=[], help="hardened block allowed as a cell")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    allowed = set()
    try:
        for path in arguments.lists:
            with open(path) as handle:
                allowed.update(line.strip() for line in handle if line.strip())
        with open(arguments.design) as handle:
            macros = json.load(handle).get("macros", [])
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 1
    if not allowed:
        print("ERROR the cell lists are empty")
        return 1
    allowed.update(macros)
    allowed.update(arguments.block)

    failures = 0
    for path in arguments.netlists:
        try:
            modules = netlist.read([path])
        except (netlist.NetlistError, OSError) as error:
            print(f"ERROR {error}")
            failures += 1
            continue
        masters = Counter(master for module in modules.values() for master, _, _ in module.instances)
        outside = {master: count for master, count in masters.items() if master not in allowed}
        total = sum(masters.values())
        if not total:
            print(f"{path}: no instances")
            failures += 1
        elif outside:
            names = ", ".join(f"{master} ({count})" for master, count in sorted(outside.items()))
            print(f"{path}: {sum(outside.values())} of {total} instances outside the lists: {names}")
            failures += 1
        else:
            print(f"{path}: {total} instances of {len(masters)} cells, all in the lists")
    print(f"{len(arguments.netlists) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
