#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_netlist import cell_model_files, write_simulation_netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SUMMARY = re.compile(r"reset_x_tb: (\d+) clk_core cycles, (\d+) pclk cycles, (\d+) reads, (\d+) errors")


def main():
    parser = argparse.ArgumentParser(description="four-state run of a netlist through reset and idle traffic")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command that takes a top and a file list")
    parser.add_argument("--report", help="report file, besides standard output")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    simulation_netlist = os.path.join(arguments.work, "netlist_sim.v")
    write_simulation_netlist(arguments.netlist, simulation_netlist)
    sources = [os.path.join(ROOT, "tests/reset_x/reset_x_tb.sv"), simulation_netlist]
    sources += sorted(glob.glob(os.path.join(ROOT, "macros/*.v"))) + cell_model_files()
    file_list = os.path.join(arguments.work, "files.f")
    with open(file_list, "w") as handle:
        handle.writelines(f"{os.path.abspath(source)}\n" for source in sources)

    started = time.time()
    log_path = os.path.join(arguments.work, "sim.log")
    with open(log_path, "w") as log:
        status = subprocess.run(shlex.split(arguments.simulator) + ["reset_x_tb", file_list],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    elapsed = time.time() - started
    with open(log_path) as handle:
        log_lines = handle.read().splitlines()

    summary = next((SUMMARY.search(line) for line in log_lines if SUMMARY.search(line)), None)
    problems = [line.strip() for line in log_lines if re.match(r"\s*(ERROR|Error|error)\b", line)]
    reads = [line.strip() for line in log_lines if line.startswith(("read ", "tx_data "))]
    passed = status == 0 and summary is not None and summary.group(4) == "0" and not problems

    lines = [f"netlist {arguments.netlist}", f"run {elapsed:.1f} s, exit {status}"]
    if summary:
        lines.append(f"{summary.group(1)} clk_core and {summary.group(2)} pclk cycles from X, "
                     f"{summary.group(3)} reads, {summary.group(4)} errors")
    else:
        lines.append(f"the run ended without its summary, see {log_path}")
    lines.extend(reads)
    lines.extend(problems[:20])
    if len(problems) > 20:
        lines.append(f"... {len(problems) - 20} more in {log_path}")
    lines.append(f"reset x {'pass' if passed else 'FAIL'}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
