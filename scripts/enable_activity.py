#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import json
import math
import os
import re
import shlex
import statistics
import subprocess
import sys
import time

COUNTERS = """
module enable_activity_counters #(
    parameter integer     COUNT = 1,
    parameter [COUNT-1:0] POLARITY = {COUNT{1'b1}},
    parameter integer     PERIOD = 1000
) (
    input wire             reference_clock,
    input wire [COUNT-1:0] clock,
    input wire [COUNT-1:0] enable,
    input wire [COUNT-1:0] data
);

    integer active [0:COUNT-1];
    integer edges [0:COUNT-1];
    integer changed_idle [0:COUNT-1];
    reg [COUNT-1:0] last_data;
    reg [COUNT-1:0] last_active;
    integer cycles;
    integer index;

    initial begin
        cycles = 0;
        for (index = 0; index < COUNT; index = index + 1) begin
            active[index] = 0;
            edges[index] = 0;
            changed_idle[index] = 0;
        end
    end

    genvar group;
    generate
        for (group = 0; group < COUNT; group = group + 1) begin : count
            // one register of the group must hold its value on every edge where its enable was off
            always @(posedge clock[group]) begin
                if (edges[group] > 1 && last_active[group] !== 1'b1 && data[group] !== last_data[group]
                    && ^{data[group], last_data[group]} !== 1'bx) begin
                    changed_idle[group] = changed_idle[group] + 1;
                end
                last_data[group] = data[group];
                last_active[group] = enable[group] === POLARITY[group];
                edges[group] = edges[group] + 1;
                if (enable[group] === POLARITY[group]) begin
                    active[group] = active[group] + 1;
                end
            end
        end
    endgenerate

    task dump(input integer last);
        integer item;
        for (item = 0; item < COUNT; item = item + 1) begin
            if (last) begin
                $display("ENABLE_FINAL %0d %0d %0d %0d %0d", cycles, item, active[item], edges[item],
                         changed_idle[item]);
            end else begin
                $display("ENABLE_SNAPSHOT %0d %0d %0d %0d", cycles, item, active[item], edges[item]);
            end
        end
    endtask

    always @(posedge reference_clock) begin
        cycles = cycles + 1;
        if (cycles % PERIOD == 0) begin
            dump(0);
        end
    end

    final dump(1);

endmodule
"""

# clock gates by the registers that one of them drives
GATE_CELLS = [("ICGx1_ASAP7_75t_R", 16), ("ICGx2_ASAP7_75t_R", 32), ("ICGx3_ASAP7_75t_R", 48),
              ("ICGx4_ASAP7_75t_R", 64)]
MUX_CELL = "AO22x1_ASAP7_75t_R"
INVERTER_CELL = "INVx1_ASAP7_75t_R"
ENABLE_KIND = re.compile(r"^_\w*DFFE_")


def fail(message):
    print(f"enable_activity: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(name):
    top = re.split(r"\.(?![^\[]*\])", name)[0]
    if top == name:
        return "(top)"
    return re.sub(r"\[\d+\]", "[*]", top)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_at(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    fail("unbalanced braces in Liberty text")


class Liberty:
    def __init__(self, paths):
        self.cells = {}
        self.voltage = None
        for path in paths:
            text = read_text(path)
            voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
            if voltage and self.voltage is None:
                self.voltage = float(voltage.group(1))
            for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
                self.cells[match.group(1)] = (text, match.start())

    def block(self, cell):
        if cell not in self.cells:
            fail(f"no cell {cell} in the Liberty files")
        text, start = self.cells[cell]
        return block_at(text, start)

    def area(self, cell):
        found = re.search(r"\barea\s*:\s*([\d.]+)", self.block(cell))
        if not found:
            fail(f"no area for {cell}")
        return float(found.group(1))

    def pins(self, cell):
        body = self.block(cell)
        pins = []
        for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            direction = re.search(r"\bdirection\s*:\s*(\w+)", block_at(body, match.start()))
            if direction and direction.group(1) in ("input", "output"):
                pins.append((match.group(1), direction.group(1)))
        return pins

    def pin_capacitance(self, cell, pin):
        body = self.block(cell)
        match = re.search(rf"\bpin\s*\(\s*\"?{pin}\"?\s*\)\s*\{{", body)
        if not match:
            fail(f"no pin {pin} on {cell}")
        found = re.search(r"\bcapacitance\s*:\s*([\d.]+)", block_at(body, match.start()))
        if not found:
            fail(f"no capacitance on {cell}/{pin}")
        return float(found.group(1))


def netlist_registers(path):
    registers = {}
    pattern = re.compile(r"^\s*\w+\s+\\(\S+?)\$(_\w*DFF\w*_)\s")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                registers[match.group(1)] = match.group(2)
    if not registers:
        fail(f"no registers found in {path}")
    return registers


def cell_stub(liberty, cell):
    pins = liberty.pins(cell)
    if not pins:
        fail(f"{cell} has no signal pins in Liberty")
    ports = ", ".join(f"{direction} {name}" for name, direction in pins)
    return f"(* blackbox *)\nmodule {cell} ({ports});\nendmodule\n"


def elaborate(args, design, liberty, work):
    rtl = [os.path.abspath(path) for path in design["files"]]
    cells = set()
    for path in rtl:
        cells.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\w+\s*\(", read_text(path), re.M))
    stub = os.path.join(work, "cells.v")
    with open(stub, "w") as handle:
        handle.write("".join(cell_stub(liberty, cell) for cell in sorted(cells)))

    # Arrays stay registers, as in synthesis, so that their names and enables follow the netlist. A word
    # write into an array comes as a bitwise mux, which is split into single bits ahead of the enable search
    # so that each word gets its own enable. The enables are then taken down to gates and merged where equal,
    # because one word's enable is otherwise built once for every bit.
    macros = " ".join(os.path.abspath(path) for path in args.macros)
    unique = "opt_merge * t:$_*DFF* %d"
    script = "; ".join([
        f"read_verilog -lib {stub} {macros}",
        f"read_slang -j {args.threads} --top {args.top} -G RULES={args.rules} --ignore-assertions "
        f"--no-implicit-memories {' '.join(rtl)}",
        f"hierarchy -check -top {args.top}",
        "proc",
        "flatten",
        "opt_expr",
        "opt_clean",
        "simplemap t:$bwmux",
        "opt_dff -nosdff",
        "opt_expr",
        "opt_clean",
        "techmap",
        "opt_expr -mux_bool -fine",
        unique,
        "opt_clean",
        "opt_expr -mux_bool -fine",
        unique,
        "opt_clean",
        f"write_json {work}/generic.json",
        f"write_verilog -norename -noattr {work}/generic.v",
    ])
    log = os.path.join(work, "elaborate.log")
    started = time.time()
    environment = dict(os.environ, YOSYS_MAX_THREADS=str(args.threads))
    status = subprocess.run(["yosys", "-q", "-l", log, "-p", script], stdout=subprocess.DEVNULL,
                            stderr=subprocess.STDOUT, env=environment).returncode
    if status != 0:
        fail(f"elaboration failed ({status}), see {log}")
    with open(os.path.join(work, "generic.json")) as handle:
        netlist = json.load(handle)
    if args.top not in netlist["modules"]:
        fail(f"no module {args.top} in the elaborated design")
    return netlist["modules"][args.top], time.time() - started


def verilog_reference(name, index, width):
    identifier = "\\" + name + " "
    return identifier if width == 1 else f"{identifier}[{index}]"


def bit_names(module, registers):
    # an unpacked array [0:N-1] of W-bit words becomes one N*W-bit wire with word 0 at the top
    arrays = collections.defaultdict(lambda: (set(), set()))
    for name in registers:
        match = re.match(r"(.*)\[(\d+)\]\[(\d+)\]$", name)
        if match:
            arrays[match.group(1)][0].add(int(match.group(2)))
            arrays[match.group(1)][1].add(int(match.group(3)))

    public = collections.defaultdict(list)
    reference = {}
    for name, wire in module["netnames"].items():
        bits = wire["bits"]
        width = len(bits)
        offset = wire.get("offset", 0)
        for position, bit in enumerate(bits):
            if not isinstance(bit, int):
                continue
            index = offset + width - 1 - position if wire.get("upto") else offset + position
            candidate = (wire.get("hide_name", 0), len(name), name, index, width)
            if bit not in reference or candidate < reference[bit]:
                reference[bit] = candidate
            if wire.get("hide_name"):
                continue
            if name in arrays:
                words, word_bits = arrays[name]
                if len(words) * len(word_bits) == width:
                    public[bit].append(f"{name}[{len(words) - 1 - position // len(word_bits)}]"
                                       f"[{position % len(word_bits)}]")
                    continue
            public[bit].append(name if width == 1 else f"{name}[{index}]")
    return public, reference


def enable_groups(module, registers):
    public, reference = bit_names(module, registers)
    groups = collections.OrderedDict()
    kinds = {}
    register_bit = {}
    for cell in module["cells"].values():
        connections = cell["connections"]
        if "Q" not in connections or not ("CLK" in connections or "C" in connections):
            continue
        clock = connections.get("CLK", connections.get("C"))[0]
        enable = connections.get("EN", connections.get("E", [None]))[0]
        edges = cell["type"].rstrip("_").split("_")[-1]
        if "EN" in connections:
            polarity = int(str(cell["parameters"].get("EN_POLARITY", "1")), 2)
            rising = int(str(cell["parameters"].get("CLK_POLARITY", "1")), 2) == 1
        else:
            polarity = 1 if edges.endswith("P") else 0
            rising = edges.startswith("P")
        for bit in cell["connections"]["Q"]:
            for name in public.get(bit, []):
                if name not in registers:
                    continue
                kinds[name] = cell["type"]
                register_bit[name] = bit
                if not ENABLE_KIND.match(registers[name]):
                    continue
                if enable is None or not isinstance(enable, int) or not isinstance(clock, int):
                    continue
                if not rising:
                    fail(f"{name} takes the falling clock edge, which the counters do not follow")
                key = (clock, enable, polarity)
                groups.setdefault(key, []).append(name)

    records = []
    for (clock, enable, polarity), names in groups.items():
        clock_name = reference[clock]
        enable_name = reference[enable]
        names = sorted(names)
        records.append({
            "clock": clock_name[2],
            "clock_ref": verilog_reference(*clock_name[2:]),
            "enable": enable_name[2] if enable_name[4] == 1 else f"{enable_name[2]}[{enable_name[3]}]",
            "enable_ref": verilog_reference(*enable_name[2:]),
            "polarity": polarity,
            "registers": names,
            "data_ref": verilog_reference(*reference[register_bit[names[0]]][2:]),
        })
    return records, kinds


def instrument(work, module_name, records, reference_clock, period):
    with open(os.path.join(work, "generic.v")) as handle:
        text = handle.read()
    start = re.search(rf"^module {re.escape(module_name)}\s*\(", text, re.M)
    if not start:
        fail(f"no module {module_name} in the generic netlist")
    end = text.index("\nendmodule", start.end())

    count = len(records)
    polarity = "".join(str(record["polarity"]) for record in reversed(records))
    clocks = ",\n        ".join(record["clock_ref"] for record in reversed(records))
    enables = ",\n        ".join(record["enable_ref"] for record in reversed(records))
    data = ",\n        ".join(record["data_ref"] for record in reversed(records))
    instance = (f"\n  enable_activity_counters #(.COUNT({count}), .POLARITY({count}'b{polarity}), .PERIOD({period}))"
                f" u_enable_activity (\n    .reference_clock({reference_clock}),\n"
                f"    .clock({{\n        {clocks}\n    }}),\n    .enable({{\n        {enables}\n    }}),\n"
                f"    .data({{\n        {data}\n    }})\n  );\n")
    path = os.path.join(work, "instrumented.v")
    with open(path, "w") as handle:
        handle.write(text[:end] + instance + text[end:] + COUNTERS)
    return path


def simulate(args, design, netlist_path, work):
    files = [netlist_path] + [os.path.abspath(path) for path in design["bench"]["files"]]
    files += [os.path.abspath(path) for path in args.macros] + [os.path.abspath(path) for path in args.cell_models]
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    log = os.path.join(work, f"{args.test}.log")
    command = shlex.split(args.simulator) + [design["bench"]["top"], file_list, f"+test={args.test}"]
    started = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - started
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    if status != 0:
        fail(f"the simulation exited with {status}, see {log}")
    if "BENCH PASS" not in (line.strip() for line in lines):
        fail(f"no BENCH PASS line in {log}")
    return lines, seconds


def read_counts(lines, count, window_text):
    final = {}
    snapshots = collections.defaultdict(dict)
    window_start = None
    for line in lines:
        words = line.split()
        if words[:1] == ["ENABLE_FINAL"] and len(words) == 6:
            final[int(words[2])] = (int(words[1]), int(words[3]), int(words[4]), int(words[5]))
        elif words[:1] == ["ENABLE_SNAPSHOT"] and len(words) == 5:
            snapshots[int(words[1])][int(words[2])] = (int(words[3]), int(words[4]))
        match = re.match(r"^cycle (\d+): (.*)$", line.strip())
        if match and window_text in match.group(2) and window_start is None:
            window_start = int(match.group(1))
    if sorted(final) != list(range(count)):
        fail(f"the simulation printed {len(final)} final counts for {count} enables")
    if window_start is None:
        fail(f"no bench line 'cycle N: {window_text}' in the log")
    later = sorted(cycle for cycle in snapshots if cycle >= window_start and len(snapshots[cycle]) == count)
    if not later:
        fail(f"no complete snapshot after cycle {window_start}")
    return final, snapshots[later[0]], later[0]


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        needed = ["instance", "cell", "internal_w", "total_w"]
        if any(column not in header for column in needed):
            fail(f"{path} lacks one of the columns {', '.join(needed)}")
        columns = [header.index(column) for column in needed]
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            instance, cell, internal, total = (fields[column] for column in columns)
            power[instance] = (cell, float(internal), float(total))
    if not power:
        fail(f"no instances in {path}")
    return power


def gate_plan(registers):
    gates = math.ceil(registers / GATE_CELLS[-1][1])
    load = math.ceil(registers / gates)
    cell = next(name for name, fanout in GATE_CELLS if load <= fanout)
    return gates, cell


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--top")
    parser.add_argument("--rules", type=int, required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--cell-models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--test", default="workload")
    parser.add_argument("--window", default="traffic at the full line rate")
    parser.add_argument("--period", type=int, default=1000)
    parser.add_argument("--min-width", type=int, default=3)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    args.top = args.top or design["top"]
    os.makedirs(args.work, exist_ok=True)
    for path in [args.netlist, args.power] + args.liberty + args.macros + args.cell_models:
        if not os.path.exists(path):
            fail(f"{path} is missing")

    registers = netlist_registers(args.netlist)
    enabled = sorted(name for name, kind in registers.items() if ENABLE_KIND.match(kind))
    if not enabled:
        fail(f"no enable registers in {args.netlist}")
    liberty = Liberty(args.liberty)
    if liberty.voltage is None:
        fail("no nom_voltage in the Liberty files")

    # enables from the elaborated RTL
    module, elaborate_seconds = elaborate(args, design, liberty, args.work)
    records, kinds = enable_groups(module, registers)
    if not records:
        fail("no enable register of the netlist has an enable in the elaborated RTL")
    unnamed = sorted(set(registers) - set(kinds))
    if unnamed:
        fail(f"{len(unnamed)} netlist registers have no register in the elaborated RTL, such as {unnamed[0]}")
    grouped = {name for record in records for name in record["registers"]}
    unresolved = [name for name in enabled if name not in grouped]

    # activity in the workload run
    reference_clock = design["clocks"][0]["port"]
    netlist_path = instrument(args.work, args.top, records, "\\" + reference_clock + " ", args.period)
    lines, simulate_seconds = simulate(args, design, netlist_path, args.work)
    final, window, window_cycle = read_counts(lines, len(records), args.window)
    cycles = final[0][0]
    held = [record["registers"][0] for index, record in enumerate(records) if final[index][3]]
    if held:
        fail(f"{len(held)} registers changed while their enable was off, such as {held[0]}")
    for index, record in enumerate(records):
        _, active, edges, _ = final[index]
        window_active = active - window[index][0]
        window_edges = edges - window[index][1]
        if edges == 0 or window_edges <= 0:
            fail(f"the clock {record['clock']} of enable {record['enable']} never ticked")
        record["duty"] = active / edges
        record["window_duty"] = window_active / window_edges
        record["clock_share"] = edges / cycles

    # power of the registers in the sign-off report
    power = read_power(args.power)
    instance = {name: f"{name}${kind}" for name, kind in registers.items()}
    missing = [name for name in registers if instance[name] not in power]
    if missing:
        fail(f"{len(missing)} registers are not in {args.power}, such as {missing[0]}")
    internal = {name: power[instance[name]][1] for name in registers}
    register_total = sum(power[instance[name]][2] for name in registers)
    gates_now = [values[1] for values in power.values() if values[0].startswith("ICG")]
    if not gates_now:
        fail(f"no clock gate in {args.power}")
    gate_power = statistics.mean(gates_now)

    by_cell = collections.defaultdict(list)
    for name in enabled:
        by_cell[power[instance[name]][0]].append(internal[name])
    medians = {cell: statistics.median(values) for cell, values in by_cell.items()}
    above_median = sum(max(0.0, internal[name] - medians[power[instance[name]][0]]) for name in enabled)

    # gating plan
    mux_area = liberty.area(MUX_CELL)
    inverter_area = liberty.area(INVERTER_CELL)
    clock_pin = liberty.pin_capacitance("SDFHx1_ASAP7_75t_R", "CLK") * 1e-15
    frequency = 1e9 / design["clocks"][0]["period_ns"]
    leaf_saving = 0.0
    for record in records:
        count = len(record["registers"])
        record["power"] = sum(internal[name] for name in record["registers"])
        gates, cell = gate_plan(count)
        cost = gates * gate_power * record["clock_share"]
        saving = (1.0 - record["duty"]) * record["power"] - cost
        record["gated"] = count >= args.min_width and saving > 0
        record["gates"] = gates if record["gated"] else 0
        record["gate_cell"] = cell
        record["saving"] = saving if record["gated"] else 0.0
        record["gate_area"] = gates * liberty.area(cell) if record["gated"] else 0.0
        record["mux_area"] = count * mux_area + inverter_area if record["gated"] else 0.0
        if record["gated"]:
            leaf_saving += ((1.0 - record["duty"]) * count * clock_pin * liberty.voltage ** 2 * frequency
                            * record["clock_share"])

    # tables
    units = collections.OrderedDict()
    for name in sorted({unit_of(name) for name in enabled}, key=lambda unit: (unit == "(top)", unit)):
        units[name] = collections.Counter()
    for name in unresolved:
        units[unit_of(name)]["unresolved"] += 1
        units[unit_of(name)]["registers"] += 1
        units[unit_of(name)]["power"] += internal[name]
        units[unit_of(name)]["active"] += 1.0
    for record in records:
        unit = units[unit_of(record["registers"][0])]
        count = len(record["registers"])
        unit["registers"] += count
        unit["enables"] += 1
        unit["active"] += record["duty"] * count
        unit["window_active"] += record["window_duty"] * count
        unit["power"] += record["power"]
        for field in ("gates", "saving", "gate_area", "mux_area"):
            unit[field] += record[field]
        unit["groups"] += 1 if record["gated"] else 0
    for name in unresolved:
        units[unit_of(name)]["window_active"] += 1.0
    mixed = [record for record in records if len({unit_of(name) for name in record["registers"]}) > 1]

    header = ["unit", "enable registers", "distinct enables", "enable duty", "duty at full rate",
              "register clock power (mW)", "gated enables", "clock gates", "saving (mW)", "gate area (um2)",
              "mux area (um2)"]
    rows = []
    total = collections.Counter()
    for name, unit in units.items():
        for field, value in unit.items():
            total[field] += value
        rows.append([name, unit["registers"], unit["enables"], unit["active"] / unit["registers"],
                     unit["window_active"] / unit["registers"], unit["power"] * 1e3, unit["groups"], unit["gates"],
                     unit["saving"] * 1e3, unit["gate_area"], unit["mux_area"]])
    rows.append(["total", total["registers"], total["enables"], total["active"] / total["registers"],
                 total["window_active"] / total["registers"], total["power"] * 1e3, total["groups"], total["gates"],
                 total["saving"] * 1e3, total["gate_area"], total["mux_area"]])

    def cell_text(value):
        if isinstance(value, float):
            return f"{value:.3f}" if value < 10 else f"{value:.1f}"
        return str(value)

    widths = [max(len(header[column]), *(len(cell_text(row[column])) for row in rows)) for column in range(len(header))]
    table = ["  ".join(text.ljust(width) if column == 0 else text.rjust(width)
                       for column, (text, width) in enumerate(zip(header, widths)))]
    for row in rows:
        table.append("  ".join(cell_text(value).ljust(width) if column == 0 else cell_text(value).rjust(width)
                               for column, (value, width) in enumerate(zip(row, widths))))

    notes = [
        f"netlist {args.netlist}: {len(registers)} registers, {len(enabled)} enable registers",
        f"elaborated RTL: {len(records)} distinct enables (clock, enable net, polarity); "
        f"{len(unresolved)} enable registers without an enable there, counted at duty 1 and not gated"
        + (f" ({', '.join(unresolved[:6])}{', ...' if len(unresolved) > 6 else ''})" if unresolved else ""),
        f"enables shared across units: {len(mixed)}",
        f"run +test={args.test}: {cycles} cycles of {reference_clock}, BENCH PASS; full-rate window from cycle "
        f"{window_cycle} (bench: '{args.window}')",
        f"power {args.power}: registers {register_total * 1e3:.3f} mW total, enable registers "
        f"{sum(internal[name] for name in enabled) * 1e3:.3f} mW internal, of which "
        f"{above_median * 1e3:.3f} mW lies above the median of each cell type",
        f"clock gate: {gate_power * 1e6:.3f} uW, mean internal power of the {len(gates_now)} clock gates in the "
        f"report, scaled by the clock's edge rate; at most {GATE_CELLS[-1][1]} registers a gate, "
        f"at least {args.min_width} registers a gated enable",
        f"hold mux: {MUX_CELL} ({mux_area} um2) a register and {INVERTER_CELL} ({inverter_area} um2) an enable",
        f"saving {total['saving'] * 1e3:.3f} mW of {register_total * 1e3:.3f} mW "
        f"({100 * total['saving'] / register_total:.1f} %); clock pin load below the new gates "
        f"{leaf_saving * 1e3:.3f} mW more ({liberty.voltage} V, not counted)",
        f"elaboration {elaborate_seconds:.0f} s, simulation {simulate_seconds:.0f} s",
    ]
    with open(args.report, "w") as handle:
        handle.write("\n".join(table + [""] + notes) + "\n")

    groups_path = os.path.join(os.path.dirname(os.path.abspath(args.report)), "enable_groups.tsv")
    with open(groups_path, "w") as handle:
        handle.write("unit\tclock\tenable\tpolarity\tregisters\tduty\tduty_full_rate\tpower_uw\tgated\tgates\t"
                     "gate_cell\tsaving_uw\tfirst_register\tlast_register\n")
        for record in sorted(records, key=lambda record: (unit_of(record["registers"][0]), -record["saving"])):
            handle.write("\t".join(str(value) for value in [
                unit_of(record["registers"][0]), record["clock"], record["enable"], record["polarity"],
                len(record["registers"]), f"{record['duty']:.4f}", f"{record['window_duty']:.4f}",
                f"{record['power'] * 1e6:.3f}", int(record["gated"]), record["gates"], record["gate_cell"],
                f"{record['saving'] * 1e6:.3f}", record["registers"][0], record["registers"][-1]]) + "\n")

    print("\n".join(table + [""] + notes))


if __name__ == "__main__":
    main()
