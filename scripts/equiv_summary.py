#!/usr/bin/env python3
import argparse
import json
import re
import sys

GATE_NAME = re.compile(r"(clockgate[$_]_\d+(_clone_\d+)?|u_gate\.u_icg)$")


def main():
    parser = argparse.ArgumentParser(description="compare points of an equivalence report, and whether all are proved")
    parser.add_argument("--report", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the checker")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        comparison = report["comparison"]
        points = [design["compare_points"] for design in report["designs"]]
        comparable = comparison["compare_points_comparable"]
        compared = comparison["compare_points_compared"]
        golden = points[0]
        differences = comparison["differences_found"]
        assumptions = report["assumes"]
        # With clock_gates: as_enables the checker reads each library clock gate as the enable of its flip-flops,
        # and the gates' own pins stay one-sided. Those count as proved only where each design's one-sided
        # points are exactly its opened gates, and every opened name that the report lists is a clock gate.
        gate_points = [0 for _ in points]
        if any(assumption.startswith("clock_gates: as_enables") for assumption in assumptions):
            opened_count = report["opened_count"]
            names_are_gates = all(GATE_NAME.search(name) for names in report["opened"] for name in names)
            for index, design in enumerate(points):
                if names_are_gates and design["one_sided"] == opened_count[index]:
                    gate_points[index] = opened_count[index]
        open_points = sum(design["open"] + design["broken"] + design["one_sided"] for design in points) \
            - sum(gate_points)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"equivalence report unreadable: {error!r}")
        return 1

    print(f"verdict {verdict}, checker exit {arguments.status}")
    print(f"compare points {comparable} ({golden['top_outputs']} outputs, {golden['other']} macro pins, "
          f"{golden['sequential_inputs']} register inputs), compared {compared}, open or one-sided {open_points}, "
          f"differences {differences}")
    if any(gate_points):
        print(f"clock gates read as enables, one-sided: {gate_points[0]} in the first design, {gate_points[1]} in the "
              f"second")
    for assumption in assumptions:
        print(f"assumes {assumption}")
    proved = (verdict == "EQUIVALENT" and arguments.status == 0 and report.get("exit_code") == 0
              and compared == comparable and open_points == 0 and differences == 0 and comparable > 0)
    print("every compare point proved" if proved else "NOT every compare point proved")
    return 0 if proved else 1


if __name__ == "__main__":
    sys.exit(main())
