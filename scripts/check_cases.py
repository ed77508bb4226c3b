#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def run(words):
    result = subprocess.run([sys.executable] + words, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(
        description="Run the floorplan and cell checks on a good layout and on copies of it "
                    "with one planted fault each.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--place-script", required=True)
    parser.add_argument("--cases", required=True, help="folder of the fault cases")
    parser.add_argument("--work", required=True, help="folder for the faulty copies")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    floorplan_check = [os.path.join(HERE, "check_floorplan.py"), "--netlist", args.netlist,
                       "--place-script", args.place_script, "--def"]
    cells_check = [os.path.join(HERE, "cells.py"), "--max-slvt", "25"]
    passed = 0
    failed = 0

    def judge(name, good):
        nonlocal passed, failed
        print(f"{'pass' if good else 'FAIL'}  {name}")
        if good:
            passed += 1
        else:
            failed += 1

    status, output = run(floorplan_check + [args.def_path])
    judge("floorplan check passes the layout", status == 0)
    status, output = run(cells_check + ["--def", args.def_path])
    judge("SLVT check passes the layout", status == 0)
    status, output = run(cells_check + ["--usage", os.path.join(args.cases, "cells_slvt_heavy.rpt")])
    judge("SLVT check fails cells_slvt_heavy", status == 1 and "over 25%" in output)

    with open(args.def_path) as def_file:
        layout = def_file.read()
    with open(os.path.join(args.cases, "floorplan_faults.tsv")) as cases:
        for line in cases:
            if line.startswith("#") or not line.strip():
                continue
            name, check, count, pattern, replacement = line.rstrip("\n").split("\t")
            replacement = replacement.replace("\\n", "\n")
            faulty, changes = re.subn(pattern, replacement, layout, count=int(count), flags=re.M)
            if not changes:
                judge(f"floorplan check fails {name} (the fault matched nothing)", False)
                continue
            path = os.path.join(args.work, f"{name}.def")
            with open(path, "w") as copy:
                copy.write(faulty)
            status, output = run(floorplan_check + [path])
            judge(f"floorplan check fails {name}", status == 1 and re.search(rf"^MISS\s+{re.escape(check)}\b", output, re.M))

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
