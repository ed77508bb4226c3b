#!/usr/bin/env python3

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
REGISTER = re.compile(r"^(DFF|SDF|ICG|fakeram|fakeregfile)")
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule"}


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    cells = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        cells[name.strip()] = (cell, {pin: net.strip() for pin, net in PIN.findall(body)})
    return cells


def threshold(cell):
    for flavour, suffix in (("SLVT", "_SL"), ("LVT", "_L"), ("RVT", "_R")):
        if cell.endswith(suffix):
            return flavour
    return "other"


def cone(cells, port_pattern):
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    ports = [net for net in set(net for _, pins in cells.values() for net in pins.values())
             if re.fullmatch(port_pattern, net.lstrip("\\"))]
    if not ports:
        sys.exit(f"no net matches {port_pattern}")

    # combinational cells from each port back to the registers that launch it
    found = set()
    launch = set()
    stack = [drivers[net] for net in ports if net in drivers]
    while stack:
        name = stack.pop()
        if name in found or name in launch:
            continue
        cell, pins = cells[name]
        if REGISTER.match(cell):
            launch.add(name)
            continue
        found.add(name)
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net in drivers:
                stack.append(drivers[net])
    return found, launch, len(ports)


def main():
    parser = argparse.ArgumentParser(description="cells between output ports and their launching registers")
    parser.add_argument("--netlist", required=True, action="append", help="netlist, once for each layout to compare")
    parser.add_argument("--ports", default=r"trig_out\[\d+\]")
    args = parser.parse_args()

    for path in args.netlist:
        cells = read_netlist(path)
        found, launch, ports = cone(cells, args.ports)
        kinds = collections.Counter()
        flavours = collections.Counter()
        for name in found:
            cell = cells[name][0]
            kinds["buffers" if re.match(r"^(BUF|HB)", cell) else "inverters" if cell.startswith("INV")
                  else "logic"] += 1
            flavours[threshold(cell)] += 1
        launch_flavours = collections.Counter(threshold(cells[name][0]) for name in launch)
        print(f"{path}: {ports} ports, {len(launch)} launching registers "
              f"({', '.join(f'{k} {v}' for k, v in sorted(launch_flavours.items()))})")
        print(f"  {len(found)} cells on the way: " + ", ".join(f"{k} {v}" for k, v in sorted(kinds.items())))
        print(f"  thresholds: " + ", ".join(f"{k} {v}" for k, v in sorted(flavours.items())))


if __name__ == "__main__":
    main()
