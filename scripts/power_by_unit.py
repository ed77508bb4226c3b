#!/usr/bin/env python3
"""Power of sign-off's per-instance table, by unit and kind, for one layout or two side by side.

Kinds: registers (flip-flops), clock gates, clock buffers (the clock trees' cells by name), SRAMs, and other
logic. The unit is the first name of the hierarchy, with the 20 rule units together; the clock trees' buffers
are a unit of their own. Figures are in mW, internal, switching and leakage together, as sign-off's table
gives them at TT on the workload.
"""

import argparse
import collections
import re
import sys

CLOCK_BUFFER = re.compile(r"^(clk_core_|clkbuf|clkload|pclk_)|_leaf_\d+$")
KINDS = ["registers", "clock gates", "clock buffers", "SRAMs", "other logic"]


def fail(message):
    sys.exit(f"power_by_unit: {message}")


def unit_of(name):
    parts = re.split(r"\.(?![^\[]*\])", name.lstrip("\\"))
    if len(parts) == 1:
        return "top"
    return re.sub(r"^rule\[\d+\]", "rule[*]", parts[0])


def kind_of(name, cell):
    if cell.startswith(("DFF", "SDF")):
        return "registers"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("fakeram", "fakeregfile")):
        return "SRAMs"
    if cell.startswith(("BUF", "HB", "INV")) and CLOCK_BUFFER.search(name.lstrip("\\")):
        return "clock buffers"
    return "other logic"


def read(path):
    table = collections.defaultdict(collections.Counter)
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        needed = ["instance", "cell", "total_w"]
        if any(column not in header for column in needed):
            fail(f"{path} lacks one of the columns {', '.join(needed)}")
        columns = [header.index(column) for column in needed]
        rows = 0
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}: a line with {len(fields)} fields, not {len(header)}")
            name, cell, total = (fields[column] for column in columns)
            kind = kind_of(name, cell)
            unit = "clock trees" if kind == "clock buffers" else unit_of(name)
            table[unit][kind] += float(total) * 1e3
            rows += 1
    if not rows:
        fail(f"no instances in {path}")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--power", action="append", required=True, help="instances.tsv, once or twice")
    parser.add_argument("--label", action="append", help="a name for each table")
    args = parser.parse_args()
    if len(args.power) > 2:
        fail("at most two tables")
    labels = args.label or [f"table {index + 1}" for index in range(len(args.power))]
    if len(labels) != len(args.power):
        fail("one label for each table")
    tables = [read(path) for path in args.power]

    units = sorted(set().union(*tables))
    print("kind totals (mW)")
    print(f"{'kind':<16}" + "".join(f"{label:>14}" for label in labels))
    for kind in KINDS:
        print(f"{kind:<16}" + "".join(f"{sum(t[u][kind] for u in t):>14.3f}" for t in tables))
    print(f"{'all':<16}" + "".join(f"{sum(sum(t[u].values()) for u in t):>14.3f}" for t in tables))
    print()
    print("registers and clock gates by unit (mW)")
    columns = [f"{label}: {kind}" for label in labels for kind in ("registers", "gates")]
    print(f"{'unit':<16}" + "".join(f"{column:>26}" for column in columns))
    for unit in units:
        values = [t[unit][kind] for t in tables for kind in ("registers", "clock gates")]
        if not any(values):
            continue
        print(f"{unit:<16}" + "".join(f"{value:>26.3f}" for value in values))
    return 0


if __name__ == "__main__":
    sys.exit(main())
