#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_netlist import Netlist, base_master, cell_model_files, output_pins, write_simulation_netlist  # noqa: E402

CHAINS = 16
CORE_CHAINS = 15
BALANCE = 0.10
WINDOW = 1024
PERIOD_NS = 10
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SYNCHRONIZER_STAGE = re.compile(r"\.first_stage\b")


def plain(name):
    return name.replace("\\", "")


class ChainError(Exception):
    pass


def trace_clock(net, netlist, drivers, cache):
    seen = []
    while net not in cache:
        seen.append(net)
        if netlist.ports.get(net) == "input":
            cache[net] = net
            break
        if net not in drivers or len(seen) > 64:
            cache[net] = None
            break
        name, pin = drivers[net]
        master, pins = netlist.instances[name]
        kind = base_master(master)
        if kind.startswith("ICG"):
            net = pins["CLK"]
        elif re.match(r"(BUF|HB|INV|CKINV)", kind):
            net = pins["A"]
        else:
            cache[net] = None
            break
    for visited in seen:
        cache[visited] = cache[net]
    return cache[net]


def trace_chain(chain, netlist, drivers):
    # walk back from scan_out through buffers, inverters and flops to a scan_in port
    net = f"scan_out[{chain}]"
    flops = []
    inverters = 0
    seen = set()
    while True:
        if net in seen:
            raise ChainError(f"chain {chain} loops at net {net}")
        seen.add(net)
        if net not in drivers:
            match = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if not match:
                raise ChainError(f"chain {chain} reaches the undriven net {net}")
            source = int(match.group(1))
            break
        name, pin = drivers[net]
        master, pins = netlist.instances[name]
        kind = base_master(master)
        if kind.startswith("SDFH") and pin == "QN":
            flops.append(name)
            inverters += 1
            net = pins["SI"]
        elif re.match(r"(BUF|HB)", kind):
            net = pins["A"]
        elif re.match(r"(INV|CKINV)", kind):
            inverters += 1
            net = pins["A"]
        else:
            raise ChainError(f"chain {chain} passes through {master} {plain(name)}")
    flops.reverse()
    return flops, inverters % 2, source


def read_definition(path):
    chains = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            chain, position, instance = line.rstrip("\n").split("\t")
            chains.setdefault(int(chain), []).append((int(position), plain(instance)))
    return {chain: [name for _, name in sorted(entries)] for chain, entries in chains.items()}


def structure(netlist, drivers, definition):
    errors = []
    chains = {}
    for chain in range(CHAINS):
        try:
            chains[chain] = trace_chain(chain, netlist, drivers)
        except ChainError as error:
            errors.append(str(error))
            continue
        flops, _, source = chains[chain]
        if source != chain:
            errors.append(f"scan_out[{chain}] is reached from scan_in[{source}]")
        if flops and SYNCHRONIZER_STAGE.search(plain(flops[-1])):
            errors.append(f"chain {chain} ends on the synchronizer stage {plain(flops[-1])}")

    scan_flops = {name for name, (master, _) in netlist.instances.items() if base_master(master).startswith("SDFH")}
    placed = {}
    for chain, (flops, _, _) in chains.items():
        for flop in flops:
            if flop in placed:
                errors.append(f"{plain(flop)} is on chains {placed[flop]} and {chain}")
            placed[flop] = chain
    missing = sorted(plain(flop) for flop in scan_flops - placed.keys())
    if missing:
        errors.append(f"{len(missing)} scan flops are on no chain, among them {missing[0]}")

    clock_cache = {}
    for chain, (flops, _, _) in chains.items():
        wanted = "clk_core" if chain < CORE_CHAINS else "pclk"
        wrong = [flop for flop in flops
                 if trace_clock(netlist.instances[flop][1]["CLK"], netlist, drivers, clock_cache) != wanted]
        if wrong:
            errors.append(f"{len(wrong)} flops on chain {chain} are not clocked from {wanted}, "
                          f"among them {plain(wrong[0])}")

    core_lengths = [len(chains[chain][0]) for chain in range(CORE_CHAINS) if chain in chains]
    if core_lengths and max(core_lengths) > (1 + BALANCE) * min(core_lengths):
        errors.append(f"clk_core chains range from {min(core_lengths)} to {max(core_lengths)} flops")

    if definition is not None:
        for chain, (flops, _, _) in chains.items():
            expected = definition.get(chain, [])
            found = [plain(flop) for flop in flops]
            if found != expected:
                position = next((index for index, (a, b) in enumerate(zip(found, expected)) if a != b),
                                min(len(found), len(expected)))
                errors.append(f"chain {chain} differs from the scan definition at position {position} "
                              f"({len(found)} flops, {len(expected)} defined)")
    return chains, errors


def measure(stimulus, response, cycles):
    # delay and polarity at which scan_out[i] repeats scan_in[j] over at least WINDOW cycles
    inputs = [sum(((word >> chain) & 1) << cycle for cycle, word in enumerate(stimulus)) for chain in range(CHAINS)]
    outputs = [sum(((word >> chain) & 1) << cycle for cycle, word in enumerate(response)) for chain in range(CHAINS)]

    def matches(output, source):
        found = []
        for delay in range(cycles - WINDOW + 1):
            mask = (1 << (cycles - delay)) - 1
            difference = ((outputs[output] >> delay) ^ inputs[source]) & mask
            if difference == 0:
                found.append((delay, 0))
            elif difference == mask:
                found.append((delay, 1))
        return found

    return matches


def run_simulation(work, netlist_path, cycles, seed, threads):
    simulation_netlist = os.path.join(work, "netlist_sim.v")
    write_simulation_netlist(netlist_path, simulation_netlist)

    generator = random.Random(seed)
    stimulus = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    stimulus_path = os.path.join(work, "stimulus.hex")
    with open(stimulus_path, "w") as handle:
        handle.writelines(f"{word:04x}\n" for word in stimulus)

    # The kit's combinational models are read where they lie, and its sequential ones give way to
    # tests/scan/scan_cells.v.
    sources = [os.path.join(ROOT, "tests/scan/scan_shift_tb.v"), os.path.join(ROOT, "tests/scan/scan_cells.v"),
               simulation_netlist]
    sources += sorted(glob.glob(os.path.join(ROOT, "macros/*.v")))
    sources += [path for path in cell_model_files() if "_SEQ_" not in os.path.basename(path)]
    build = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
               "--top-module", "scan_shift_tb", f"-GCYCLES={cycles}", "-j", str(threads),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--Mdir", build, "-o", "scan_shift_sim"] + sources
    started = time.time()
    with open(os.path.join(work, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise SystemExit(f"the simulation build failed, see {work}/build.log")
    built = time.time()

    response_path = os.path.join(work, "response.hex")
    command = [os.path.join(build, "scan_shift_sim"), f"+stimulus={stimulus_path}", f"+response={response_path}",
               "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    with open(os.path.join(work, "run.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise SystemExit(f"the simulation failed, see {work}/run.log")
    with open(response_path) as handle:
        response = [int(line, 16) for line in handle if line.strip()]
    if len(response) != cycles:
        raise SystemExit(f"the simulation gave {len(response)} cycles of {cycles}")
    return stimulus, response, built - started, time.time() - built


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--definition", help="chain, position and instance of every scan flop")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", help="report file, besides standard output")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    netlist = Netlist(arguments.netlist)
    outputs = output_pins(cell_model_files() + sorted(glob.glob(os.path.join(ROOT, "macros/*.v"))))
    drivers = netlist.drivers(outputs)
    definition = read_definition(arguments.definition) if arguments.definition else None
    chains, errors = structure(netlist, drivers, definition)

    # shift
    longest = max((len(flops) for flops, _, _ in chains.values()), default=0)
    cycles = longest + WINDOW + 64
    stimulus, response, build_time, run_time = run_simulation(arguments.work, arguments.netlist, cycles,
                                                              arguments.seed, arguments.threads)
    matches = measure(stimulus, response, cycles)

    lines = [f"netlist {arguments.netlist}",
             f"{len(netlist.instances)} instances, {cycles} shift cycles at {PERIOD_NS} ns, "
             f"build {build_time:.0f} s, run {run_time:.1f} s",
             "",
             f"{'chain':<6}{'clock':<10}{'flops':>6}  {'inverts':<8}{'shift':<26}last flop"]
    for chain in range(CHAINS):
        clock = "clk_core" if chain < CORE_CHAINS else "pclk"
        found = matches(chain, chain)
        expected = None
        length, inverts, last = "-", "-", "-"
        if chain in chains:
            flops, parity, source = chains[chain]
            length, inverts, last = str(len(flops)), "yes" if parity else "no", plain(flops[-1]) if flops else "-"
            if source == chain:
                expected = (len(flops), parity)
        if found == [expected]:
            shift = f"pass after {expected[0]}"
        else:
            shift = "FAIL"
            if not found:
                others = [(source, match) for source in range(CHAINS) if source != chain
                          for match in matches(chain, source)]
                detail = ", ".join(f"scan_in[{source}] after {delay}" for source, (delay, _) in others)
                errors.append(f"scan_out[{chain}] repeats " + (detail if detail else "no scan input"))
            else:
                detail = ", ".join(f"{delay} {'inverted' if polarity else 'true'}" for delay, polarity in found)
                wanted = f"{expected[0]} {'inverted' if expected[1] else 'true'}" if expected else "no such path"
                errors.append(f"scan_out[{chain}] repeats scan_in[{chain}] after {detail}, the netlist gives {wanted}")
        lines.append(f"{chain:<6}{clock:<10}{length:>6}  {inverts:<8}{shift:<26}{last}")

    core_lengths = [len(chains[chain][0]) for chain in range(CORE_CHAINS) if chain in chains]
    if core_lengths:
        lines.append("")
        lines.append(f"clk_core chains {min(core_lengths)} to {max(core_lengths)} flops, "
                     f"spread {100.0 * (max(core_lengths) - min(core_lengths)) / min(core_lengths):.1f}% "
                     f"(limit {100 * BALANCE:.0f}%)")
    stages = sum(1 for flops, _, _ in chains.values() for flop in flops if SYNCHRONIZER_STAGE.search(plain(flop)))
    endings = sum(1 for flops, _, _ in chains.values() if flops and SYNCHRONIZER_STAGE.search(plain(flops[-1])))
    lines.append(f"synchronizer first stages on chains {stages}, at a chain end {endings}")
    lines.append("")
    lines.extend(f"error: {error}" for error in errors)
    lines.append(f"scan shift {'FAIL' if errors else 'pass'}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
