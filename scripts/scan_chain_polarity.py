#!/usr/bin/env python3
import argparse
import csv
import re
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description="scan chain order with what each cell stores")
    parser.add_argument("--chains", required=True, help="chain, position, instance, as the stitch writes them")
    parser.add_argument("--polarity", required=True, help="registers that store the complement")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.polarity) as record:
        complement = {plain(row["instance"]) for row in csv.DictReader(record, delimiter="\t")}
    with open(args.chains) as chains:
        rows = list(csv.DictReader(chains, delimiter="\t"))
    if not rows:
        print("error: no scan cells")
        return 1

    found = 0
    with open(args.out, "w") as out:
        out.write("chain\tposition\tinstance\tregister\tstores\tregister_from_scan_in\n")
        for row in rows:
            instance = plain(row["instance"])
            register = re.sub(r"\$_[A-Z0-9_]+_$", "", instance)
            stored = "complement" if instance in complement else "value"
            found += stored == "complement"
            inverted = (int(row["position"]) % 2 == 1) != (stored == "complement")
            out.write(f"{row['chain']}\t{row['position']}\t{instance}\t{register}\t{stored}\t"
                      f"{'inverted' if inverted else 'same'}\n")
    if found != len(complement):
        print(f"error: {len(complement) - found} registers that store the complement are on no chain")
        return 1
    print(f"{len(rows)} scan cells, {found} store the complement")
    return 0


if __name__ == "__main__":
    sys.exit(main())
