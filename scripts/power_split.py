#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import tomllib

# clock tree cells carry the tree builder's names; clock gates are ICG cells
GROUPS = [
    ("SRAMs", lambda name, cell: re.match(r"^fake(ram|regfile)_", cell)),
    ("clock network", lambda name, cell: re.match(r"^ICG", cell) or re.match(r"^(clkbuf|clkload|clkinv)", name)),
    ("registers", lambda name, cell: re.match(r"^(DFF|SDF)", cell)),
    ("other logic", lambda name, cell: True),
]
COLUMNS = ["internal_w", "switching_w", "leakage_w", "total_w"]


def main():
    parser = argparse.ArgumentParser(description="split the power of every instance into SRAMs, clock network, "
                                                 "registers and other logic")
    parser.add_argument("--instances", required=True, help="power of every instance, tab separated")
    parser.add_argument("--limits", required=True, help="limits file whose [power.macro_mw] states each SRAM's power")
    args = parser.parse_args()

    with open(args.limits, "rb") as limits:
        stated = tomllib.load(limits).get("power", {}).get("macro_mw", {})
    if not stated:
        print("error: the limits state no SRAM power")
        return 1
    stated_mw = 0.0

    sums = {group: [0.0] * len(COLUMNS) for group, _ in GROUPS}
    counts = {group: 0 for group, _ in GROUPS}
    with open(args.instances) as table:
        reader = csv.DictReader(table, delimiter="\t")
        missing = [column for column in ["instance", "cell"] + COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            print("error: no column " + ", ".join(missing))
            return 1
        for row in reader:
            group = next(group for group, test in GROUPS if test(row["instance"], row["cell"]))
            try:
                values = [float(row[column]) for column in COLUMNS]
            except ValueError:
                print(f"error: unreadable power of {row['instance']}")
                return 1
            if values[3] == 0.0 and re.match(r"^(FILLER|DECAP|TAPCELL)", row["cell"]):
                continue
            counts[group] += 1
            if group == "SRAMs":
                if row["cell"] not in stated:
                    print(f"error: no stated power for {row['cell']}")
                    return 1
                stated_mw += stated[row["cell"]]
            sums[group] = [total + value for total, value in zip(sums[group], values)]

    # the stated SRAM power counts as internal power of the SRAMs, beside their Liberty power
    sums["SRAMs"][0] += stated_mw / 1000.0
    sums["SRAMs"][3] += stated_mw / 1000.0
    total = sum(sums[group][3] for group in sums)
    if total <= 0.0:
        print("error: no power")
        return 1
    print(f"{'group':<14} {'cells':>7} {'internal mW':>12} {'switching mW':>13} {'leakage mW':>11} "
          f"{'total mW':>9} {'share':>6}")
    for group, _ in GROUPS:
        internal, switching, leakage, group_total = (1000.0 * value for value in sums[group])
        print(f"{group:<14} {counts[group]:>7} {internal:>12.2f} {switching:>13.2f} {leakage:>11.3f} "
              f"{group_total:>9.2f} {100.0 * group_total / (1000.0 * total):>5.1f}%")
    print(f"{'total':<14} {sum(counts.values()):>7} {'':>12} {'':>13} {'':>11} {1000.0 * total:>9.2f}")
    print(f"SRAMs include {stated_mw:.1f} mW of stated power")
    return 0


if __name__ == "__main__":
    sys.exit(main())
