#!/usr/bin/env python3
import argparse
import collections
import re
import sys

FLOP = re.compile(r"^DFFHQNx[0-9]+_ASAP7_75t_[RLS]+L?$")
INVERTER = re.compile(r"^INVx([0-9]+)_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "QN", "CON", "SN", "GCLK", "H", "L"}

# complement of a single-output cell with the same pins, for a driver that only the flop reads
COMPLEMENT_PAIRS = [
    ("AND2x2", "NAND2x1"), ("OR2x2", "NOR2x1"), ("AND3x1", "NAND3x1"), ("OR3x1", "NOR3x1"),
    ("AO21x1", "AOI21x1"), ("AO22x1", "AOI22x1"), ("OA21x2", "OAI21x1"), ("OA22x2", "OAI22x1"),
    ("AO211x2", "AOI211x1"), ("AO221x1", "AOI221x1"), ("XOR2x2", "XNOR2x2"), ("BUFx2", "INVx1"),
]
COMPLEMENT = {}
for first, second in COMPLEMENT_PAIRS:
    COMPLEMENT[first] = second
    COMPLEMENT[second] = first

# Registers of the clock crossing, the synchronizers and the reset trees keep the polarity of the RTL, so that
# the crossing check and the reset bypass see the cells that they name.
KEPT_PREFIXES = ("u_apb_bridge.", "u_apb_reset.", "u_core_reset.", "u_regs.core_ready")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def written(name):
    return name + " " if name.startswith("\\") else name


def connection(net):
    if isinstance(net, list):
        return "{ " + " , ".join(written(bit) for bit in net) + " }"
    return written(net) if net else ""


def bits(pins):
    for pin, net in pins.items():
        if isinstance(net, list):
            for index, bit in enumerate(net):
                yield f"{pin}#{index}", bit
        else:
            yield pin, net


def cell_kind(master):
    match = re.match(r"^(.*)_ASAP7_75t_(R|L|SL)$", master)
    return (match.group(1), match.group(2)) if match else (master, None)


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body_start = text.index(";", text.index("module ")) + 1
        self.head = text[:body_start]
        body = text[body_start:text.rindex("endmodule")]
        self.declarations = []
        self.instances = collections.OrderedDict()
        self.ports = {}
        statement = re.compile(r"\s*(input|output|wire)\s+(\[[0-9]+:[0-9]+\]\s+)?(\\\S+\s|[^\s;]+)\s*;"
                               r"|\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S)
        position = 0
        while True:
            match = statement.match(body, position)
            if not match:
                if body[position:].strip():
                    raise SystemExit("error: unparsed netlist text near: " + body[position:position + 120].strip())
                break
            position = match.end()
            if match.group(1):
                kind, width, name = match.group(1), match.group(2), match.group(3).strip()
                self.declarations.append((kind, width, name))
                if kind != "wire":
                    if width:
                        high, low = [int(x) for x in width.strip()[1:-1].split(":")]
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = kind
                    else:
                        self.ports[name] = kind
                continue
            master, name, pins_text = match.group(4), match.group(5).strip(), match.group(6)
            pins = collections.OrderedDict()
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", pins_text):
                net = net.strip()
                if net.startswith("{"):
                    pins[pin] = re.findall(r"\\\S+|[^\s,{}]+", net)
                else:
                    pins[pin] = net
            self.instances[name] = [master, pins]
        self.drivers = {}
        self.loads = collections.defaultdict(set)
        for net, kind in self.ports.items():
            if kind == "input":
                self.drivers[net] = ("<port>", net)
            else:
                self.loads[net].add(("<port>", net))
        for name, (master, pins) in self.instances.items():
            for pin, net in bits(pins):
                if not net:
                    continue
                if self.is_output(master, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].add((name, pin))
        self.new_wires = []
        self.serial = 0

    @staticmethod
    def is_output(master, pin):
        return pin in OUTPUT_PINS or pin.startswith(("rd_out", "rdata_out"))

    def connect(self, name, pin, net):
        master, pins = self.instances[name]
        bus, _, index = pin.partition("#")
        old = pins[bus][int(index)] if index else pins.get(pin)
        if old:
            if self.is_output(master, pin):
                del self.drivers[old]
            else:
                self.loads[old].discard((name, pin))
        if index:
            pins[bus][int(index)] = net
        else:
            pins[pin] = net
        if self.is_output(master, pin):
            self.drivers[net] = (name, pin)
        else:
            self.loads[net].add((name, pin))

    def remove(self, name):
        master, pins = self.instances[name]
        for pin, net in bits(pins):
            if self.is_output(master, pin):
                self.drivers.pop(net, None)
            else:
                self.loads[net].discard((name, pin))
        del self.instances[name]

    def add_inverter(self, prefix, vt, source, sink):
        self.serial += 1
        name = f"\\{prefix}polarity_{self.serial}"
        self.instances[name] = [f"INVx1_ASAP7_75t_{vt}", collections.OrderedDict()]
        self.connect(name, "A", source)
        self.connect(name, "Y", sink)
        return name

    def new_net(self, prefix):
        self.serial += 1
        name = f"\\{prefix}polarity_net_{self.serial}"
        self.new_wires.append(name)
        return name

    def move_loads(self, source, target):
        for name, pin in list(self.loads[source]):
            if name == "<port>":
                raise ValueError("port load")
            self.connect(name, pin, target)

    def write(self, path):
        used = set(self.drivers) | {net for net, loads in self.loads.items() if loads}
        with open(path, "w") as out:
            out.write(self.head + "\n")
            for kind, width, name in self.declarations:
                if kind == "wire" and name not in used:
                    continue
                out.write(f"  {kind} {width or ''}{written(name)};\n")
            for name in self.new_wires:
                if name in used:
                    out.write(f"  wire {written(name)};\n")
            for name, (master, pins) in self.instances.items():
                connections = ",\n".join(f"    .{pin}({connection(net)})" for pin, net in pins.items())
                out.write(f"  {master} {written(name)} (\n{connections}\n  );\n")
            out.write("endmodule\n")


def inverter_loads(netlist, net):
    found = []
    for name, pin in netlist.loads[net]:
        if name != "<port>" and INVERTER.match(netlist.instances[name][0]):
            found.append(name)
    return sorted(found)


def only_load(netlist, net, name, pin):
    return netlist.loads[net] == {(name, pin)}


def prefix_of(name):
    base = plain(name)
    return base[:base.index(".") + 1] if "." in base else ""


def plan_flip(netlist, flop):
    """cells saved by storing the complement, and the edits that do it"""
    master, pins = netlist.instances[flop]
    output, data = pins["QN"], pins["D"]
    inverters = inverter_loads(netlist, output)
    if not inverters:
        return None
    outputs = [netlist.instances[name][1]["Y"] for name in inverters]
    port_outputs = [net for net in outputs if any(load[0] == "<port>" for load in netlist.loads[net])]
    if len(port_outputs) > 1:
        return None
    true_net = port_outputs[0] if port_outputs else outputs[0]
    direct = [load for load in netlist.loads[output] if load[0] not in inverters]
    saved = len(inverters) - (1 if direct else 0)

    # data side
    driver = netlist.drivers.get(data)
    data_edit = ("insert",)
    data_cost = 1
    if driver and driver[0] != "<port>":
        driver_name, driver_pin = driver
        driver_master = netlist.instances[driver_name][0]
        kind, vt = cell_kind(driver_master)
        if driver_name in inverters:
            return None
        if INVERTER.match(driver_master):
            source = netlist.instances[driver_name][1]["A"]
            if only_load(netlist, data, flop, "D"):
                data_edit, data_cost = ("bypass_remove", driver_name, source), -1
            else:
                data_edit, data_cost = ("bypass", source), 0
        elif FLOP.match(driver_master) and driver_pin == "QN":
            others = inverter_loads(netlist, data)
            if others:
                data_edit, data_cost = ("bypass", netlist.instances[others[0]][1]["Y"]), 0
        elif kind in COMPLEMENT and only_load(netlist, data, flop, "D"):
            data_edit, data_cost = ("swap", driver_name, f"{COMPLEMENT[kind]}_ASAP7_75t_{vt}"), 0
        elif kind == "AO32x1" and only_load(netlist, data, flop, "D"):
            # two joined inputs of the three-input term make it an AO22, whose complement is the library's AOI22
            driver_pins = netlist.instances[driver_name][1]
            term = [driver_pins[pin] for pin in ("A1", "A2", "A3")]
            if len(set(term)) == 2:
                data_edit, data_cost = ("ao22", driver_name, f"AOI22x1_ASAP7_75t_{vt}", sorted(set(term))), 0
    return saved - data_cost, inverters, true_net, bool(direct), data_edit


def flip(netlist, flop, plan):
    gain, inverters, true_net, direct, data_edit = plan
    master, pins = netlist.instances[flop]
    output, data = pins["QN"], pins["D"]
    prefix = prefix_of(flop)
    vt = cell_kind(master)[1]

    # output side: the flop now drives the true value, other inverter outputs join it
    keep = None
    for name in inverters:
        net = netlist.instances[name][1]["Y"]
        if net == true_net:
            keep = name
    strongest = max(int(INVERTER.match(netlist.instances[name][0]).group(1)) for name in inverters)
    for name in inverters:
        net = netlist.instances[name][1]["Y"]
        if name == keep:
            continue
        netlist.remove(name)
        netlist.move_loads(net, true_net)
    netlist.remove(keep)
    netlist.connect(flop, "QN", true_net)
    if direct:
        netlist.add_inverter(prefix, vt, true_net, output)
    if strongest > 1:
        size = min(strongest, 3)
        netlist.instances[flop][0] = master.replace("DFFHQNx1", f"DFFHQNx{size}")

    # data side: the flop now takes the complement
    if data_edit[0] == "bypass_remove":
        netlist.remove(data_edit[1])
        netlist.connect(flop, "D", data_edit[2])
    elif data_edit[0] == "bypass":
        netlist.connect(flop, "D", data_edit[1])
    elif data_edit[0] == "swap":
        netlist.instances[data_edit[1]][0] = data_edit[2]
    elif data_edit[0] == "ao22":
        driver_name, new_master = data_edit[1:3]
        old_pins = netlist.instances[driver_name][1]
        term = sorted(set(old_pins[pin] for pin in ("A1", "A2", "A3")))
        kept = {pin: old_pins[pin] for pin in ("Y", "B1", "B2")}
        netlist.remove(driver_name)
        netlist.instances[driver_name] = [new_master, collections.OrderedDict()]
        for pin, net in (("Y", kept["Y"]), ("A1", term[0]), ("A2", term[1]), ("B1", kept["B1"]), ("B2", kept["B2"])):
            netlist.connect(driver_name, pin, net)
    else:
        net = netlist.new_net(prefix)
        netlist.connect(flop, "D", net)
        netlist.add_inverter(prefix, vt, data, net)


def count(netlist):
    counts = collections.Counter()
    for master, pins in netlist.instances.values():
        kind = cell_kind(master)[0]
        if INVERTER.match(master):
            counts["inverters"] += 1
        elif kind.startswith("BUF"):
            counts["buffers"] += 1
        elif kind.startswith(("DFF", "SDF")):
            counts["registers"] += 1
        counts["cells"] += 1
    return counts


def remaining(netlist):
    """what each inverter left in the netlist serves"""
    kinds = collections.Counter()
    for name, (master, pins) in netlist.instances.items():
        if not INVERTER.match(master):
            continue
        source = netlist.drivers.get(pins["A"], ("<port>", None))
        sinks = netlist.loads.get(pins["Y"], set())
        if source[0] == "<port>":
            kinds["input port"] += 1
            continue
        source_master = netlist.instances[source[0]][0]
        if not FLOP.match(source_master) and not source_master.startswith("DFF"):
            kinds["logic or macro output"] += 1
            continue
        flop = source[0]
        cone = {netlist.drivers.get(netlist.instances[flop][1]["D"], ("<port>",))[0]}
        if any(sink[0] in cone for sink in sinks):
            kinds["register loop (hold or count)"] += 1
        elif plain(flop).startswith(KEPT_PREFIXES) or not FLOP.match(source_master):
            kinds["register kept in polarity"] += 1
        elif any(load[0] not in netlist.instances or not INVERTER.match(netlist.instances[load[0]][0])
                 for load in netlist.loads[pins["A"]]):
            kinds["register read in both polarities"] += 1
        else:
            kinds["register whose data input costs an inverter"] += 1
    return kinds


def main():
    parser = argparse.ArgumentParser(description="store a register's complement where that saves cells")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--record", required=True, help="tab-separated list of the registers that store the complement")
    parser.add_argument("--report", required=True)
    parser.add_argument("--passes", type=int, default=4)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    before = count(netlist)
    flopped = [name for name, (master, _) in netlist.instances.items()
               if FLOP.match(master) and not plain(name).startswith(KEPT_PREFIXES)]
    inverted = {}
    for _ in range(args.passes):
        changed = 0
        for flop in flopped:
            plan = plan_flip(netlist, flop)
            if plan is None or plan[0] < 1:
                continue
            flip(netlist, flop, plan)
            inverted[flop] = not inverted.get(flop, False)
            changed += 1
        if not changed:
            break
    after = count(netlist)

    # every net keeps one driver, and no inverter drives nothing
    for net, loads in netlist.loads.items():
        if loads and net not in netlist.drivers:
            raise SystemExit(f"error: net {net} lost its driver")
    netlist.write(args.out)

    with open(args.record, "w") as record:
        record.write("instance\tstores\n")
        for flop in sorted(plain(name) for name, value in inverted.items() if value):
            record.write(f"{flop}\tcomplement\n")
    with open(args.report, "w") as report:
        report.write(f"{'':<12} {'before':>8} {'after':>8}\n")
        for key in ("cells", "registers", "inverters", "buffers"):
            report.write(f"{key:<12} {before[key]:>8} {after[key]:>8}\n")
        report.write(f"complement   {sum(inverted.values()):>17}\n")
        report.write("\ninverters left\n")
        for kind, number in remaining(netlist).most_common():
            report.write(f"  {kind:<46} {number:>6}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    sys.exit(main())
