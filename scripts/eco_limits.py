#!/usr/bin/env python3
"""Hold the ECO report to the revision's limits: moved instances, hold buffer area, setup kept, no slew left."""

import argparse
import sys


def read_report(path):
    figures = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if not words or words[0] not in ("base", "eco", "cells_base", "hold_buffer_area_um2"):
                continue
            stage = words[0] if words[0] in ("base", "eco") else ""
            pairs = words[1:] if stage else words
            if len(pairs) % 2:
                raise ValueError(f"unparsed line in {path}: {line.strip()}")
            for key, value in zip(pairs[0::2], pairs[1::2]):
                figures[f"{stage}_{key}" if stage else key] = float(value)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--max-moved-pct", type=float, required=True)
    parser.add_argument("--max-hold-share-pct", type=float, required=True)
    args = parser.parse_args()

    needed = ["base_setup_ps", "eco_setup_ps", "eco_hold_ps", "eco_slew_violators", "moved_pct",
              "hold_share_pct", "changed"]
    try:
        figures = read_report(args.report)
    except (OSError, ValueError) as error:
        print(f"fail  {error}")
        return 1
    missing = [name for name in needed if name not in figures]
    if missing:
        print(f"fail  {args.report} lacks {', '.join(missing)}")
        return 1

    checks = [
        ("setup at SS kept", figures["eco_setup_ps"] >= figures["base_setup_ps"],
         f"{figures['eco_setup_ps']:+.2f} ps against {figures['base_setup_ps']:+.2f} ps in the base"),
        ("hold met", figures["eco_hold_ps"] >= 0.0, f"{figures['eco_hold_ps']:+.2f} ps"),
        ("no signal net over the limit", figures["eco_slew_violators"] == 0,
         f"{figures['eco_slew_violators']:.0f} pins"),
        ("instances moved", figures["moved_pct"] <= args.max_moved_pct,
         f"{figures['moved_pct']:.3f}% (limit {args.max_moved_pct}%)"),
        ("hold buffer area", figures["hold_share_pct"] <= args.max_hold_share_pct,
         f"{figures['hold_share_pct']:.2f}% of cell area (limit {args.max_hold_share_pct}%)"),
    ]
    failed = 0
    for name, passed, detail in checks:
        print(f"{'pass' if passed else 'fail'}  {name:30s} {detail}")
        failed += not passed
    print(f"instances changed {figures['changed']:.0f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
