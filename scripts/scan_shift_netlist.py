import glob
import os
import re

STATEMENT_KEYWORDS = ("module", "endmodule", "input", "output", "inout", "wire", "assign")
PIN_PATTERN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
INSTANCE_PATTERN = re.compile(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
THRESHOLD_PATTERN = re.compile(r"_ASAP7_75t_(L|SL)\b")


def cell_model_files():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    if not files:
        raise SystemExit(f"no cell models in {folder}")
    return files + [os.path.join(folder, "empty.v")]


def output_pins(model_files):
    # output ports of every module, in both the kit's and the ANSI style
    outputs = {}
    for path in model_files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            body = match.group(2)
            names = set()
            for declaration in re.finditer(r"\boutput\b(.*?)(?=;|\)|\binput\b|\binout\b|\boutput\b)", body, re.S):
                declared = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", declaration.group(1))
                names.update(re.findall(r"[A-Za-z_]\w*", declared))
            outputs.setdefault(match.group(1), names)
    return outputs


def base_master(master):
    return THRESHOLD_PATTERN.sub("_ASAP7_75t_R", master)


def write_simulation_netlist(netlist_path, path):
    # The kit has models of the RVT cells alone, and an LVT or SLVT cell has the function of its RVT twin.
    with open(netlist_path) as source, open(path, "w") as target:
        for line in source:
            target.write(THRESHOLD_PATTERN.sub("_ASAP7_75t_R", line))


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.instances = {}
        self.ports = {}
        body = self.text[self.text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                match = re.match(r"(\w+)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
                direction, high, low, name = match.groups()
                if high is None:
                    self.ports[name] = direction
                else:
                    for bit in range(int(low), int(high) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                continue
            if keyword in STATEMENT_KEYWORDS:
                if keyword == "assign":
                    raise SystemExit(f"assign statements are not handled: {statement[:80]}")
                continue
            match = INSTANCE_PATTERN.match(statement)
            if not match:
                raise SystemExit(f"cannot read the statement: {statement[:80]}")
            master, name, connections = match.groups()
            pins = {pin: net for pin, net in PIN_PATTERN.findall(connections)}
            self.instances[name] = (master, pins)

    def drivers(self, outputs):
        driven = {}
        for name, (master, pins) in self.instances.items():
            known = outputs.get(base_master(master))
            if known is None:
                raise SystemExit(f"no model of {master} ({name})")
            for pin in known & pins.keys():
                driven[pins[pin]] = (name, pin)
        return driven
