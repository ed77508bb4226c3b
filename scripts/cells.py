#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

KINDS = [
    ("macros", re.compile(r"^(fakeram|fakeregfile)")),
    ("physical", re.compile(r"^(TAPCELL|FILLER|DECAP)")),
    ("flops", re.compile(r"^(DFF|SDF)")),
    ("clock gates", re.compile(r"^ICG")),
    ("ties", re.compile(r"^TIE")),
    ("buffers", re.compile(r"^(BUF|HB)")),
    ("inverters", re.compile(r"^(INV|CKINV)")),
    ("logic", re.compile(r".")),
]
THRESHOLDS = [("RVT", "_R"), ("LVT", "_L"), ("SLVT", "_SL")]


def lef_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def from_usage(path):
    usage = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
            if match and match.group(3) != "cells":
                count, area, cell = match.groups()
                usage[cell] = (int(count), float(area))
    return usage


def from_def(path, sizes):
    usage = {}
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"^\s*-\s+\S+\s+(\S+)", line)
                if match:
                    cell = match.group(1)
                    count, area = usage.get(cell, (0, 0.0))
                    usage[cell] = (count + 1, area + sizes.get(cell, 0.0))
    return usage


def from_netlist(path, sizes):
    usage = {}
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\($", line)
            if match and match.group(1) in sizes:
                cell = match.group(1)
                count, area = usage.get(cell, (0, 0.0))
                usage[cell] = (count + 1, area + sizes[cell])
    return usage


def main():
    parser = argparse.ArgumentParser(
        description="Count cells of jam_lane by kind and threshold voltage, from a "
                    "synthesis cell report, a netlist or a DEF.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--usage", help="cell usage report of synthesis")
    source.add_argument("--netlist", help="flat gate-level netlist")
    source.add_argument("--def", dest="def_path", help="placed or routed DEF")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    parser.add_argument("--max-slvt", type=float, help="largest SLVT share of standard cells, in percent")
    args = parser.parse_args()

    if args.usage:
        usage = from_usage(args.usage)
    elif args.netlist:
        usage = from_netlist(args.netlist, lef_sizes(args.lef_dir))
    else:
        usage = from_def(args.def_path, lef_sizes(args.lef_dir))
    if not usage:
        print("no cells found")
        return 1

    kinds = {name: [0, 0.0] for name, pattern in KINDS}
    thresholds = {name: [0, 0.0] for name, suffix in THRESHOLDS}
    for cell, (count, area) in usage.items():
        kind = next(name for name, pattern in KINDS if pattern.match(cell))
        kinds[kind][0] += count
        kinds[kind][1] += area
        if kind in ("macros", "physical"):
            continue
        for name, suffix in THRESHOLDS:
            if cell.endswith(suffix):
                thresholds[name][0] += count
                thresholds[name][1] += area

    standard = sum(kinds[name][0] for name in kinds if name not in ("macros", "physical"))
    standard_area = sum(kinds[name][1] for name in kinds if name not in ("macros", "physical"))
    print(f"{'kind':<12} {'cells':>8} {'area um2':>10}")
    for name, pattern in KINDS:
        print(f"{name:<12} {kinds[name][0]:>8} {kinds[name][1]:>10.1f}")
    print(f"{'standard':<12} {standard:>8} {standard_area:>10.1f}")
    print()
    print(f"{'threshold':<12} {'cells':>8} {'share':>7} {'area um2':>10}")
    for name, suffix in THRESHOLDS:
        print(f"{name:<12} {thresholds[name][0]:>8} {100.0 * thresholds[name][0] / standard:>6.1f}% {thresholds[name][1]:>10.1f}")

    if args.max_slvt is not None:
        share = 100.0 * thresholds["SLVT"][0] / standard
        if share > args.max_slvt:
            print(f"SLVT share {share:.1f}% is over {args.max_slvt:.0f}%")
            return 1
        print(f"SLVT share {share:.1f}% is within {args.max_slvt:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
