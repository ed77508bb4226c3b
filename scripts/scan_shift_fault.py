#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import ROOT, SYNCHRONIZER_STAGE, plain, trace_chain  # noqa: E402
from scan_shift_netlist import Netlist, cell_model_files, output_pins  # noqa: E402


def set_pin(text, instance, pin, net):
    start = re.search(re.escape(instance) + r"\s*\(", text)
    if not start:
        raise SystemExit(f"{plain(instance)} is not in the netlist")
    end = text.index(";", start.end())
    # an escaped name ends at white space
    connection = f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})"
    statement, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", lambda match: connection, text[start.start():end])
    if count != 1:
        raise SystemExit(f"{plain(instance)} has {count} pins {pin}")
    return text[:start.start()] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser(description="plant one scan fault of tests/cases/scan_faults.tsv in a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.cases) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]
    row = next((row for row in rows if row["case"] == arguments.case), None)
    if row is None:
        raise SystemExit(f"no case {arguments.case} in {arguments.cases}")

    netlist = Netlist(arguments.netlist)
    outputs = output_pins(cell_model_files() + sorted(glob.glob(os.path.join(ROOT, "macros/*.v"))))
    drivers = netlist.drivers(outputs)

    def flop(chain, position):
        flops, _, _ = trace_chain(int(chain), netlist, drivers)
        return flops[int(position)]

    def scan_input(instance):
        return netlist.instances[instance][1]["SI"]

    text = netlist.text
    chain = row["chain"]
    position = int(row["position"]) if row["position"] else None
    if row["fault"] == "cut":
        # the next flop takes this one's scan input, so the flop drops out and the chain is one shorter
        cut = flop(chain, position)
        text = set_pin(text, flop(chain, position + 1), "SI", scan_input(cut))
    elif row["fault"] == "swap":
        # two neighbours change places: same length and polarity, another order
        first, second, third = (flop(chain, position + offset) for offset in range(3))
        text = set_pin(text, second, "SI", scan_input(first))
        text = set_pin(text, first, "SI", scan_input(third))
        text = set_pin(text, third, "SI", scan_input(second))
    elif row["fault"] == "cross":
        one, other = flop(chain, position), flop(row["other_chain"], row["other_position"])
        text = set_pin(text, one, "SI", scan_input(other))
        text = set_pin(text, other, "SI", scan_input(one))
    elif row["fault"] == "end_on_sync":
        # the chain ends early on the first synchronizer stage met on it, so scan_out follows that stage
        for chain in range(16):
            flops, _, _ = trace_chain(chain, netlist, drivers)
            stages = [index for index, name in enumerate(flops[:-1]) if SYNCHRONIZER_STAGE.search(plain(name))]
            if stages:
                position = stages[0]
                break
        else:
            raise SystemExit("no chain holds a synchronizer stage")
        port_buffer, _ = drivers[f"scan_out[{chain}]"]
        text = set_pin(text, port_buffer, "A", scan_input(flops[position + 1]))
    elif row["fault"] == "enable":
        text = set_pin(text, flop(chain, position), "SE", "1'b0")
    elif row["fault"] == "gate_enable":
        # the first flop from the position on whose clock comes from a gate that synthesis put on an enable:
        # that gate's test enable is held low, so its registers take a shift edge only when their enable is on
        flops, _, _ = trace_chain(int(chain), netlist, drivers)
        for index in range(position, len(flops)):
            clock = netlist.instances[flops[index]][1].get("CLK")
            gate = drivers.get(clock, (None, None))[0]
            if gate and netlist.instances[gate][0].startswith("ICG") and "u_gate.u_icg" not in plain(gate):
                position = index
                break
        else:
            raise SystemExit(f"no gated flop on chain {chain} from position {position}")
        text = set_pin(text, gate, "SE", "1'b0")
    else:
        raise SystemExit(f"unknown fault {row['fault']}")

    if text == netlist.text:
        raise SystemExit(f"{arguments.case} changes nothing")
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"{arguments.case}: {row['fault']} on chain {chain} at position {position}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
