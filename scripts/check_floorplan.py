#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
CHANNEL_MIN = 20.0
CHANNEL_MAX = 24.0
HALO = 2.0
BAND_MIN = 25.0
TAP_REACH = 30.0
RULE_LOCALITY = 0.75
TOP_SIGNAL_LAYER = 7
CHAINS = 16
CHAIN_BALANCE = 1.1
RULE_SRAM = "fakeram_256x128"
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")

PIN_SIDES = [
    (re.compile(r"^(rx_data|rst_core_n$|clk_core$)"), "west"),
    (re.compile(r"^tx_data"), "east"),
    (re.compile(r"^trig_(in|out)"), "north"),
    (re.compile(r"^(apb_|pclk$|preset_n$|scan_|test_mode$)"), "south"),
]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": [], "pins": [], "rows": [], "nets": {}}
    section = None
    pending = ""
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers[:4]
            elif stripped.startswith("ROW "):
                words = stripped.split()
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), float(words[11])))
            elif re.match(r"^(COMPONENTS|PINS|NETS) ", stripped):
                section = stripped.split()[0]
                pending = ""
            elif stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
            elif section:
                pending += " " + stripped
                if not stripped.endswith(";"):
                    continue
                record = pending.strip()
                pending = ""
                if section == "COMPONENTS":
                    match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", record)
                    if match:
                        name, master, status, x, y, orient = match.groups()
                        design["components"].append((unescape(name), master, status, int(x), int(y), orient))
                    else:
                        match = re.match(r"- (\S+) (\S+)", record)
                        design["components"].append((unescape(match.group(1)), match.group(2), "UNPLACED", 0, 0, "N"))
                elif section == "PINS":
                    name = re.match(r"- (\S+)", record).group(1)
                    layer = re.search(r"\+ LAYER (\S+)", record)
                    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
                    special = "+ SPECIAL" in record or re.search(r"\+ USE (POWER|GROUND)", record)
                    design["pins"].append((unescape(name), layer.group(1) if layer else None,
                                           tuple(int(value) for value in place.groups()) if place else None,
                                           bool(special)))
                elif section == "NETS":
                    match = re.match(r"- (\S+)", record)
                    terms = re.findall(r"\( (\S+) (\S+) \)", record)
                    design["nets"][unescape(match.group(1))] = [(unescape(inst), pin) for inst, pin in terms]
    return design


def netlist_area(path, sizes):
    area = 0.0
    macro_area = 0.0
    instance = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?\S+\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if not match or match.group(1) not in sizes:
                continue
            width, height = sizes[match.group(1)]
            if match.group(1).startswith(("fakeram", "fakeregfile")):
                macro_area += width * height
            else:
                area += width * height
    return area, macro_area


def routing_layer_limit(path):
    with open(path) as script:
        for line in script:
            match = re.search(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)", line)
            if match:
                return int(match.group(2))
    return None


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, name, passed, detail):
        print(f"{'pass' if passed else 'MISS'}  {name:<28} {detail}")
        if not passed:
            self.misses += 1


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed DEF and the flow's settings to the floorplan and scan "
                    "targets of jam_lane.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--place-script", required=True, help="placement script, for its routing layers")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    args = parser.parse_args()

    lefs = [path for path in glob.glob(os.path.join(args.lef_dir, "*.lef"))
            if re.search(r"asap7sc7p5t_28_(R|L|SL)_1x|fakeram_256x128|fakeram_256x64|fakeregfile_64x64", path)]
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_path)
    dbu = design["dbu"]
    report = Report()

    rows = [(x / dbu, y / dbu, x / dbu + count * step / dbu, y / dbu + 0.27) for x, y, count, step in design["rows"]]
    core_left = min(row[0] for row in rows)
    core_right = max(row[2] for row in rows)
    macros = []
    cells = []
    for name, master, status, x, y, orient in design["components"]:
        if master not in sizes:
            report.check("cell views", False, f"{name} has no LEF size for {master}")
            continue
        width, height = sizes[master]
        if orient not in ("N", "FN", "S", "FS"):
            width, height = height, width
        box = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
        if master.startswith(("fakeram", "fakeregfile")):
            macros.append({"name": name, "master": master, "status": status, "orient": orient, "box": box})
        else:
            cells.append({"name": name, "master": master, "status": status, "box": box})

    # core outline from the macros that stand on its edges and the rows
    core_bottom = min(min(row[1] for row in rows), min(macro["box"][1] for macro in macros))
    core_top = max(max(row[3] for row in rows), max(macro["box"][3] for macro in macros))
    core_width = core_right - core_left
    core_height = core_top - core_bottom
    aspect = core_width / core_height
    report.check("outline aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
                 f"{core_width:.2f} x {core_height:.2f} um, {aspect:.3f} (target {ASPECT})")

    cell_area, macro_area = netlist_area(args.netlist, sizes)
    utilization = (cell_area + macro_area) / (core_width * core_height)
    report.check("starting utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"({cell_area:.0f} + {macro_area:.0f}) / {core_width * core_height:.0f} um2 = {100 * utilization:.1f}% "
                 f"(target {100 * UTILIZATION:.0f}%)")
    placed_area = sum((cell["box"][2] - cell["box"][0]) * (cell["box"][3] - cell["box"][1]) for cell in cells)
    print(f"info  {'placed utilization':<28} {100 * (placed_area + macro_area) / (core_width * core_height):.1f}% "
          f"with taps, buffers and scan flops")

    # macros legal
    for macro in macros:
        left, bottom, right, top = macro["box"]
        inside = left >= core_left - 1e-3 and right <= core_right + 1e-3 and bottom >= core_bottom - 1e-3 and top <= core_top + 1e-3
        report.check(f"macro {macro['master']}", macro["status"] in ("FIXED", "FIRM") and inside and macro["orient"] in ("N", "FN"),
                     f"{macro['name']} {macro['status']} {macro['orient']} at {left:.2f} {bottom:.2f}")
    overlaps = [(a["name"], b["name"]) for index, a in enumerate(macros) for b in macros[index + 1:]
                if a["box"][0] < b["box"][2] - 1e-3 and b["box"][0] < a["box"][2] - 1e-3
                and a["box"][1] < b["box"][3] - 1e-3 and b["box"][1] < a["box"][3] - 1e-3]
    report.check("macro overlap", not overlaps, f"{len(overlaps)} overlapping pairs {overlaps[:2]}")

    # rule SRAM rows
    rule_srams = [macro for macro in macros if macro["master"] == RULE_SRAM]
    rules = len(rule_srams)
    middle = (core_bottom + core_top) / 2
    north = sorted((macro for macro in rule_srams if macro["box"][1] > middle), key=lambda macro: macro["box"][0])
    south = sorted((macro for macro in rule_srams if macro["box"][1] <= middle), key=lambda macro: macro["box"][0])
    report.check("row counts", len(north) == (rules + 1) // 2 and len(south) == rules // 2,
                 f"{rules} rule SRAMs, {len(north)} north and {len(south)} south")
    report.check("rows on core edges",
                 all(core_top - macro["box"][3] < 0.05 for macro in north) and all(macro["box"][1] - core_bottom < 0.05 for macro in south),
                 "north row under the north core edge, south row on the south core edge")
    band = min(macro["box"][1] for macro in north) - max(macro["box"][3] for macro in south)
    report.check("band between rows", band >= BAND_MIN, f"{band:.2f} um (at least {BAND_MIN:.0f})")
    west = min(macro["box"][0] for macro in rule_srams) - core_left
    east = core_right - max(macro["box"][2] for macro in rule_srams)
    report.check("west and east regions", min(west, east) >= CHANNEL_MIN,
                 f"{west:.2f} and {east:.2f} um (at least {CHANNEL_MIN:.0f} each)")

    # pairs: pins face a shared channel, backs abut
    channels = []
    for row_name, row in (("north", north), ("south", south)):
        for index, macro in enumerate(row):
            faces_east = macro["orient"] == "FN"
            if faces_east:
                following = row[index + 1] if index + 1 < len(row) else None
                if following is None:
                    room = min([other["box"][0] for other in macros if other["box"][0] >= macro["box"][2]
                                and other["box"][1] < macro["box"][3] and other["box"][3] > macro["box"][1]] + [core_right])
                    width = room - macro["box"][2]
                    report.check("odd SRAM channel", width >= CHANNEL_MIN,
                                 f"{row_name} {macro['name']} faces east with {width:.2f} um")
                    channels.append((macro["box"][2], macro["box"][2] + CHANNEL_MIN, [macro]))
                    continue
                width = following["box"][0] - macro["box"][2]
                paired = following["orient"] == "N"
                report.check("channel", paired and CHANNEL_MIN <= width <= CHANNEL_MAX,
                             f"{row_name} {macro['name']} and {following['name']}: {width:.2f} um, "
                             f"pins {'facing' if paired else 'not facing'}")
                channels.append((macro["box"][2], following["box"][0], [macro, following]))
            else:
                previous = row[index - 1] if index > 0 else None
                if previous is None or previous["orient"] != "FN":
                    report.check("pin edge faces channel", False, f"{row_name} {macro['name']} (R0) has no mirrored partner to its west")
                following = row[index + 1] if index + 1 < len(row) else None
                if following is not None:
                    report.check("pairs back to back", abs(following["box"][0] - macro["box"][2]) < 1e-3,
                                 f"{macro['name']} and {following['name']}")

    # rows keep 2 um from every macro
    intrusions = 0
    for row in rows:
        for macro in macros:
            left, bottom, right, top = macro["box"]
            if row[0] < right + HALO - 1e-3 and left - HALO + 1e-3 < row[2] and row[1] < top + HALO - 1e-3 and bottom - HALO + 1e-3 < row[3]:
                intrusions += 1
    report.check("row keep-out", intrusions == 0, f"{intrusions} row pieces within {HALO:.0f} um of a macro")

    # taps in every row piece, and within reach of every cell along its row
    taps_by_row = {}
    for cell in cells:
        if TAP.match(cell["master"]):
            taps_by_row.setdefault(round(cell["box"][1], 3), []).append((cell["box"][0] + cell["box"][2]) / 2)
    bare_rows = [row for row in rows
                 if not any(row[0] - 1e-3 <= tap <= row[2] + 1e-3 for tap in taps_by_row.get(round(row[1], 3), []))]
    report.check("taps in every row piece", not bare_rows, f"{len(rows)} row pieces, {len(bare_rows)} without a tap")
    far = 0
    for cell in cells:
        if PHYSICAL_ONLY.match(cell["master"]):
            continue
        centre = (cell["box"][0] + cell["box"][2]) / 2
        taps = taps_by_row.get(round(cell["box"][1], 3), [])
        if not taps or min(abs(tap - centre) for tap in taps) > TAP_REACH:
            far += 1
    report.check("tap reach", far == 0, f"{far} cells over {TAP_REACH:.0f} um from a tap in their row")

    # pins
    die_left, die_bottom, die_right, die_top = (value / dbu for value in design["die"])
    wrong = []
    band_bottom = max(macro["box"][3] for macro in south)
    band_top = min(macro["box"][1] for macro in north)
    east_left = max(macro["box"][2] for macro in rule_srams)
    for name, layer, place, special in design["pins"]:
        if special or place is None:
            continue
        x, y = place[0] / dbu, place[1] / dbu
        side = min((x - die_left, "west"), (die_right - x, "east"), (y - die_bottom, "south"), (die_top - y, "north"))[1]
        for pattern, wanted in PIN_SIDES:
            if pattern.match(name):
                if side != wanted:
                    wrong.append(f"{name} on {side}")
                elif wanted == "north" and not any(left <= x <= right for left, right, group in channels if group[0]["box"][1] > middle):
                    wrong.append(f"{name} outside the north channels")
                elif wanted == "south" and x < east_left:
                    wrong.append(f"{name} west of the east region")
                elif name == "clk_core" and not band_bottom <= y <= band_top:
                    wrong.append(f"clk_core at {y:.1f} outside the band")
                break
        else:
            wrong.append(f"{name} has no side")
    report.check("pin sides", not wrong, f"{len(design['pins'])} pins, misplaced: {wrong[:4]}")

    # routing layers
    limit = routing_layer_limit(args.place_script)
    pin_layers = sorted({layer for name, layer, place, special in design["pins"] if not special and layer})
    high = [layer for layer in pin_layers if int(layer[1:]) > TOP_SIGNAL_LAYER]
    report.check("signal layers", limit is not None and limit <= TOP_SIGNAL_LAYER and not high,
                 f"routing up to M{limit}, pins on {', '.join(pin_layers)}")

    # scan
    flops = [cell for cell in cells if re.match(r"^(DFF|SDF|DHL|DLL)", cell["master"])]
    plain = [cell["name"] for cell in flops if not cell["master"].startswith("SDFH")
             and not (cell["master"].startswith("DFFASRHQN") and re.match(r"^u_(core|apb)_reset\.", cell["name"]))]
    scan = [cell for cell in flops if cell["master"].startswith("SDFH")]
    report.check("scan flops", not plain and scan, f"{len(scan)} scan flops, {len(plain)} plain {plain[:3]}")
    loads = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            loads.setdefault(net, []).append((inst, pin))
    pin_net = {}
    for net, terms in design["nets"].items():
        for term in terms:
            pin_net[term] = net
    masters = {cell["name"]: cell["master"] for cell in cells}
    reached = set()
    frontier = [(pin_net.get(("PIN", "scan_en")), False)]
    seen = set()
    while frontier:
        net, inverted = frontier.pop()
        if net is None or (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        for inst, pin in loads.get(net, []):
            master = masters.get(inst, "")
            if master.startswith("BUF") and pin == "A":
                frontier.append((pin_net.get((inst, "Y")), inverted))
            elif master.startswith(("INV", "CKINV")) and pin == "A":
                frontier.append((pin_net.get((inst, "Y")), not inverted))
            elif pin == "SE" and not inverted:
                reached.add(inst)
    unreached = [cell["name"] for cell in scan if cell["name"] not in reached]
    report.check("scan enable", not unreached, f"{len(reached)} SE pins on scan_en, {len(unreached)} elsewhere {unreached[:3]}")

    # scan chains, from scan_in to scan_out through SI and QN
    scan_names = {cell["name"] for cell in scan}

    def clock_port(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            terms = loads.get(net, [])
            ports = [pin for owner, pin in terms if owner == "PIN"]
            if ports:
                return ports[0]
            drivers = [(owner, pin) for owner, pin in terms if pin in ("Y", "GCLK")]
            if not drivers:
                return None
            owner, pin = drivers[0]
            net = pin_net.get((owner, "CLK" if pin == "GCLK" else "A"))
        return None

    def reached_loads(net):
        # loads of a net and of the buffers and inverters behind it, with the inversions on the way
        found, frontier, seen = [], [(net, 0)], set()
        while frontier:
            net, inversions = frontier.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in loads.get(net, []):
                master = masters.get(inst, "")
                if pin == "A" and master.startswith(("BUF", "HB")):
                    frontier.append((pin_net.get((inst, "Y")), inversions))
                elif pin == "A" and master.startswith(("INV", "CKINV")):
                    frontier.append((pin_net.get((inst, "Y")), inversions + 1))
                else:
                    found.append((inst, pin, inversions))
        return found

    chained = {}
    chain_faults = []
    lengths = []
    for chain in range(CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        flops = []
        inversions = 0
        while True:
            reached = reached_loads(net)
            ends = [extra for inst, pin, extra in reached if (inst, pin) == ("PIN", f"scan_out[{chain}]")]
            following = [(inst, extra) for inst, pin, extra in reached if pin == "SI" and inst in scan_names]
            if ends and not following:
                inversions += ends[0]
                break
            if len(following) != 1 or following[0][0] in chained:
                net = None
                break
            chained[following[0][0]] = chain
            flops.append(following[0][0])
            inversions += following[0][1] + 1
            net = pin_net.get((following[0][0], "QN"))
        if net is None:
            chain_faults.append(f"chain {chain} breaks after {len(flops)} flops")
            continue
        clock = "pclk" if chain == CHAINS - 1 else "clk_core"
        foreign = [flop for flop in flops if clock_port(flop) != clock]
        if foreign:
            chain_faults.append(f"chain {chain} holds {len(foreign)} flops of another clock ({foreign[0]})")
        if flops and ".first_stage" in flops[-1]:
            chain_faults.append(f"chain {chain} ends on {flops[-1]}")
        lengths.append(len(flops))
        print(f"info  {'chain ' + str(chain):<28} {len(flops)} flops on {clock}, "
              f"{'inverts' if inversions % 2 else 'does not invert'} from scan_in to scan_out")
    missing = len(scan_names) - len(chained)
    if missing:
        chain_faults.append(f"{missing} scan flops on no chain")
    core_lengths = lengths[:CHAINS - 1]
    if len(core_lengths) == CHAINS - 1 and max(core_lengths) > CHAIN_BALANCE * min(core_lengths):
        chain_faults.append(f"clk_core chains range from {min(core_lengths)} to {max(core_lengths)} flops")
    report.check("scan chains", not chain_faults,
                 f"{CHAINS} chains, {len(chained)} flops; {'; '.join(chain_faults[:3]) if chain_faults else 'complete'}")

    # rule logic beside its SRAM
    worst = None
    for left, right, group in channels:
        for macro in group:
            index = re.match(r"^rule\[(\d+)\]", macro["name"]).group(1)
            members = [cell for cell in cells if cell["name"].startswith(f"rule[{index}].")]
            inside = [cell for cell in members if left - HALO <= (cell["box"][0] + cell["box"][2]) / 2 <= right + HALO]
            share = len(inside) / len(members) if members else 0.0
            if worst is None or share < worst[0]:
                worst = (share, index, len(members))
    report.check("rule logic in its channel", worst is not None and worst[0] >= RULE_LOCALITY,
                 f"least share {100 * worst[0]:.0f}% (rule {worst[1]}, {worst[2]} cells; at least {100 * RULE_LOCALITY:.0f}%)"
                 if worst else "no rule cells")

    print(f"{report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
