#!/usr/bin/env python3

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
RTL_GATE = re.compile(r"u_gate\.u_icg$")


def unit_of(name):
    parts = re.split(r"\.(?![^\[]*\])", name.lstrip("\\"))
    if len(parts) == 1:
        return "top"
    return re.sub(r"^rule\[\d+\]", "rule[*]", parts[0])


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    cells = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells.append((cell, name.strip(), pins))
    return cells


def main():
    parser = argparse.ArgumentParser(description="clock gates and gated registers of a netlist, by unit")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--min-gates", type=int, default=0, help="fail below this many enable gates")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    gated_clocks = {}
    rtl_clocks = set()
    for cell, name, pins in cells:
        if cell.startswith("ICG"):
            if "GCLK" not in pins or "CLK" not in pins:
                sys.exit(f"clock gate {name} has no clock or gated clock pin")
            if RTL_GATE.search(name):
                rtl_clocks.add(pins["GCLK"])
            else:
                gated_clocks[pins["GCLK"]] = name

    # a clock net reached through buffers (the leaves of a routed tree) counts as the net that feeds them
    through = {}
    for cell, name, pins in cells:
        if re.match(r"^(BUF|HB)", cell) and "A" in pins and "Y" in pins:
            through[pins["Y"]] = pins["A"]

    def root(net):
        seen = 0
        while net in through and net not in gated_clocks and net not in rtl_clocks and seen < 16:
            net = through[net]
            seen += 1
        return net

    table = collections.defaultdict(collections.Counter)
    for cell, name, pins in cells:
        unit = unit_of(name)
        if re.match(r"^(TAPCELL|FILLER|DECAP)", cell):
            continue
        table[unit]["cells"] += 1
        if cell.startswith("ICG"):
            table[unit]["rtl gates" if RTL_GATE.search(name) else "enable gates"] += 1
        elif re.match(r"^(DFF|SDF)", cell):
            table[unit]["registers"] += 1
            clock = root(pins.get("CLK"))
            enable = "$_DFFE_" in name
            if clock in gated_clocks:
                table[unit]["gated"] += 1
            elif enable:
                table[unit]["behind rtl gate" if clock in rtl_clocks else "enable ungated"] += 1

    columns = ["cells", "registers", "enable gates", "gated", "enable ungated", "behind rtl gate", "rtl gates"]
    print(f"{'unit':<16}" + "".join(f"{column:>16}" for column in columns))
    total = collections.Counter()
    for unit in sorted(table):
        total.update(table[unit])
        print(f"{unit:<16}" + "".join(f"{table[unit][column]:>16,}" for column in columns))
    print(f"{'total':<16}" + "".join(f"{total[column]:>16,}" for column in columns))

    if total["enable gates"] < args.min_gates:
        sys.exit(f"{total['enable gates']} enable gates, fewer than {args.min_gates}")


if __name__ == "__main__":
    main()
