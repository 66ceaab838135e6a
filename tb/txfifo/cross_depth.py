#!/usr/bin/env python3
import argparse
import json
import sys
from functools import lru_cache

# Combinational cells and the inputs that add no level (a carry chain counts once)
LOGIC = {"LUT4": set(), "CCU2C": {"CIN"}}
ENDS = ("DI", "CE", "LSR", "M")


def main():
    parser = argparse.ArgumentParser(
        description="Deepest LUT path from a register of one unit to a register of another, "
                    "in a synthesized yosys JSON netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="txfifo_pair")
    parser.add_argument("--units", nargs=2, default=["link_a_tx", "link_b_tx"])
    parser.add_argument("--limit", type=int, default=2)
    args = parser.parse_args()

    try:
        cells = json.load(open(args.netlist))["modules"][args.top]["cells"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {args.netlist}: no module {args.top} ({error})")
        return 1

    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    driver[bit] = name

    def unit(name):
        head = name.split(".")[0]
        return head if head in args.units else None

    # Deepest path from each unit's registers and memories to a net bit
    @lru_cache(maxsize=None)
    def sources(bit):
        name = driver.get(bit)
        if name is None:
            return {}
        cell = cells[name]
        if cell["type"] not in LOGIC:
            return {unit(name): (0, name)}
        found = {}
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] != "input":
                continue
            step = 0 if pin in LOGIC[cell["type"]] else 1
            for b in bits:
                if isinstance(b, str):
                    continue
                for source, (levels, origin) in sources(b).items():
                    if source not in found or levels + step > found[source][0]:
                        found[source] = (levels + step, origin)
        return found

    sys.setrecursionlimit(100000)
    worst = {}
    for name, cell in cells.items():
        sink = unit(name)
        if cell["type"] != "TRELLIS_FF" or sink is None:
            continue
        for pin in ENDS:
            for bit in cell["connections"].get(pin, []):
                if isinstance(bit, str):
                    continue
                for source, (levels, origin) in sources(bit).items():
                    if source is None or source == sink:
                        continue
                    if (source, sink) not in worst or levels > worst[(source, sink)][0]:
                        worst[(source, sink)] = (levels, origin, f"{name}.{pin}")

    failed = False
    for source, sink in ((args.units[0], args.units[1]), (args.units[1], args.units[0])):
        if (source, sink) not in worst:
            print(f"FAIL no path from {source} to {sink}")
            failed = True
            continue
        levels, origin, end = worst[(source, sink)]
        verdict = "FAIL" if levels > args.limit else "PASS"
        failed |= levels > args.limit
        print(f"{verdict} {source} -> {sink}: {levels} LUT levels at most "
              f"(limit {args.limit}), {origin} -> {end}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
