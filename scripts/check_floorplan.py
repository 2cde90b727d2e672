#!/usr/bin/env python3
import argparse
import math
import re
import sys

UTILIZATION_TARGET = 45.0
UTILIZATION_TOLERANCE = 3.0
ASPECT_TARGET = 2.0
ASPECT_TOLERANCE = 0.01
CHANNEL_MIN = 60.0
CENTRAL_CHANNEL = 80.0
HALO = 10.0
BIN = 50.0
BIN_DENSITY_MAX = 70.0
TOP_EDGE_GRID = 6.9
TOP_EDGE_OFFSET = 0.8
TOP_EDGE_TOLERANCE = 0.05
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLY_LAYERS = {"met1", "met4", "met5"}
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e?)df\w+$")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__e?df\w+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv)_\d+$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf4s\d+|dlygate\w*|dlymetal\w*)_\d+$")
LOCKUP = re.compile(r"^sky130_fd_sc_hd__dlxtn_\d+$")


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "width": 0.0, "height": 0.0}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["width"] = float(words[1])
                    masters[name]["height"] = float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


# DEF
def def_statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in re.split(r";\s*\n", match.group(1)) if s.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    design = {}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    dbu = design["dbu"]
    die = [float(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        x, y = float(x) / dbu, float(y) / dbu
        width = int(count_x) * float(step_x) / dbu
        rows.append((x, y, x + width, y + 2.72))
    design["rows"] = rows

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        name, master = unescape(words[1]), words[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if place:
            status, x, y, orient = place.group(1), float(place.group(2)) / dbu, float(place.group(3)) / dbu, place.group(4)
        else:
            status, x, y, orient = "UNPLACED", None, None, None
        components[name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}
    design["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS"):
        name = unescape(statement.split()[1])
        net = re.search(r"\+ NET (\S+)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        pin = {"net": unescape(net.group(1)) if net else None, "use": use.group(1) if use else "SIGNAL",
               "layers": [layer[0] for layer in layers], "x": None, "y": None, "box": None}
        if place and layers:
            x, y = float(place.group(2)) / dbu, float(place.group(3)) / dbu
            box = [float(v) / dbu for v in layers[0][1:]]
            pin["x"], pin["y"] = x, y
            pin["box"] = (x + box[0], y + box[1], x + box[2], y + box[3])
        pins[name] = pin
    design["pins"] = pins

    nets = {}
    for statement in def_statements(text, "NETS"):
        name = unescape(statement.split()[1])
        connections = [(unescape(i), p) for i, p in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
        layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
        nets[name] = {"connections": connections, "layers": layers}
    design["nets"] = nets

    special = {}
    for statement in def_statements(text, "SPECIALNETS"):
        name = unescape(statement.split()[1])
        special[name] = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD) (\w+)", statement))
    design["special"] = special
    return design


# RTL PORT ORDER
def rtl_port_order(path, top="cdec"):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    start = re.search(r"\bmodule\s+%s\b" % top, text).end()
    rest = text[start:].lstrip()
    if rest.startswith("#"):
        depth, index = 0, rest.index("(")
        for index in range(rest.index("("), len(rest)):
            depth += {"(": 1, ")": -1}.get(rest[index], 0)
            if depth == 0:
                break
        rest = rest[index + 1:].lstrip()
    depth, end = 0, 0
    for end, char in enumerate(rest):
        depth += {"(": 1, ")": -1}.get(char, 0)
        if depth == 0:
            break
    header = rest[1:end]
    ports, current_range = [], None
    for item in header.split(","):
        item = item.strip()
        if not item:
            continue
        if re.match(r"(input|output|inout)\b", item):
            current_range = None
            found = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", item)
            if found:
                current_range = (int(found.group(1)), int(found.group(2)))
        name = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[.*?\]", "", item))[-1]
        if current_range:
            high, low = current_range
            step = -1 if high >= low else 1
            ports += ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        else:
            ports.append(name)
    return ports


# FLOW SETTINGS
def floorplan_slots(path):
    text = open(path).read()
    body = re.search(r"set macro_slots \{(.*?)\n\}", text, re.S).group(1)
    slots = []
    for line in body.splitlines():
        words = line.split()
        if len(words) == 5 and not words[0].startswith("#"):
            slots.append({"slot": words[0], "row": int(words[1]), "column": int(words[2]),
                          "orient": words[3], "pattern": words[4]})
    return slots


def grid_layers(path):
    layers = set()
    for line in open(path).read().replace("\\\n", " ").splitlines():
        words = line.split()
        if words and words[0] in ("add_pdn_stripe", "add_pdn_ring"):
            layers.update(re.findall(r"-layers? \{?(met\d)", line))
    return layers


def glob_match(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."), name) is not None


# Fill and decap cells are left out of utilization and density, taps are not.
def is_fill(name, master):
    return master["class"] == "CORE SPACER" or "__decap_" in name or "__fill_" in name


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, passed, text):
        print("%s  %s" % ("PASS" if passed else "FAIL", text))
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--pdn", required=True)
    parser.add_argument("--place", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--stage", choices=("placed", "final"), default="placed",
                        help="placed: before the clock tree, final: the routed and filled layout")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    design = read_def(args.def_path)
    report = Report()
    components = design["components"]
    die = design["die"]
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))

    unknown = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    report.result(not unknown, "every master has a LEF view%s" % (": missing " + " ".join(unknown[:5]) if unknown else ""))
    if unknown:
        return 1

    # DIE
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    aspect = die_width / die_height
    report.result(abs(aspect - ASPECT_TARGET) <= ASPECT_TOLERANCE * ASPECT_TARGET,
                  "die %.2f x %.2f um, aspect %.3f (target 2:1)" % (die_width, die_height, aspect))

    # MACROS
    srams = {name: c for name, c in components.items() if c["master"] == SRAM}
    sram_size = (masters[SRAM]["width"], masters[SRAM]["height"])
    boxes = {}
    for name, sram in srams.items():
        width, height = sram_size
        if sram["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (sram["x"], sram["y"], sram["x"] + width, sram["y"] + height)
    report.result(len(srams) == 10, "%d SRAM macros (10 expected)" % len(srams))
    report.result(all(s["status"] in ("FIXED", "FIRM") for s in srams.values()), "every SRAM is fixed")
    inside = [n for n, b in boxes.items() if b[0] < core[0] - 0.01 or b[1] < core[1] - 0.01 or b[2] > core[2] + 0.01 or b[3] > core[3] + 0.01]
    report.result(not inside, "every SRAM lies inside the core%s" % (": not " + " ".join(inside) if inside else ""))

    names = sorted(boxes)
    narrow = []
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if max(gap_x, gap_y) < CHANNEL_MIN - 0.01:
                narrow.append("%s/%s %.2f" % (first, second, max(gap_x, gap_y)))
    report.result(not narrow, "channels between SRAMs at least %.0f um%s" % (CHANNEL_MIN, ": " + ", ".join(narrow) if narrow else ""))

    off_grid = []
    for name, box in boxes.items():
        above = (box[3] - TOP_EDGE_OFFSET) / TOP_EDGE_GRID
        if abs(above - round(above)) * TOP_EDGE_GRID > TOP_EDGE_TOLERANCE:
            off_grid.append("%s %.3f" % (name, box[3]))
    report.result(not off_grid, "SRAM top edges 0.8 um above a multiple of 6.9 um%s" % (": " + ", ".join(off_grid) if off_grid else ""))

    # Slots and orientations
    slots = floorplan_slots(args.floorplan)
    column_edges = sorted({round(b[0], 2) for b in boxes.values()})
    row_edges = sorted({round(b[3], 2) for b in boxes.values()}, reverse=True)
    wrong = []
    for slot in slots:
        matches = [n for n in srams if glob_match(slot["pattern"], n)]
        if len(matches) != 1:
            wrong.append("%s matches %d" % (slot["slot"], len(matches)))
            continue
        name = matches[0]
        box = boxes[name]
        if srams[name]["orient"] != {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}[slot["orient"]]:
            wrong.append("%s %s is %s, not %s" % (slot["slot"], name, srams[name]["orient"], slot["orient"]))
        if column_edges.index(round(box[0], 2)) != slot["column"] or row_edges.index(round(box[3], 2)) != slot["row"]:
            wrong.append("%s %s is out of its slot" % (slot["slot"], name))
    report.result(not wrong and len(slots) == len(srams), "SRAM slots and orientations as the floorplan script states%s" % (": " + "; ".join(wrong) if wrong else ""))

    # Keep-outs
    keepouts = [(b[0] - HALO, b[1] - HALO, b[2] + HALO, b[3] + HALO) for b in boxes.values()]
    in_halo = []
    for name, c in components.items():
        master = masters[c["master"]]
        if c["master"] == SRAM or c["x"] is None:
            continue
        box = (c["x"], c["y"], c["x"] + master["width"], c["y"] + master["height"])
        if any(overlap(box, k) > 0 for k in keepouts):
            in_halo.append(name)
    report.result(not in_halo, "no cell inside a macro keep-out (macro and %.0f um halo)%s" % (HALO, ": " + " ".join(in_halo[:5]) if in_halo else ""))

    # UTILIZATION
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    keepout_area = sum(overlap(k, core) for k in keepouts)
    cell_area = 0.0
    cells = 0
    for c in components.values():
        master = masters[c["master"]]
        if master["class"].startswith("BLOCK") or is_fill(c["master"], master):
            continue
        cell_area += master["width"] * master["height"]
        cells += 1
    utilization = 100.0 * cell_area / (core_area - keepout_area)
    grid_width = 4 * sram_size[0] + 2 * CHANNEL_MIN + CENTRAL_CHANNEL
    grid_bound = (core[2] - core[0]) <= grid_width + 3 * 0.46 + 0.01
    figure = "utilization %.1f%% (%d cells, %.0f um2 over %.0f um2 outside the keep-outs)" % (
        utilization, cells, cell_area, core_area - keepout_area)
    # The clock trees and the repairs after placement add cells, so the
    # placed block is held only below the upper bound, and the target itself
    # is judged on the final layout.
    if args.stage == "placed":
        report.result(utilization <= UTILIZATION_TARGET + UTILIZATION_TOLERANCE,
                      figure + ", at most 48 before the clock tree")
    elif abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE:
        report.result(True, figure + ", target 45 +/- 3")
    elif utilization < UTILIZATION_TARGET and grid_bound:
        report.result(True, figure + ", below 45%% because the core is the macro grid's least width (%.1f um)" % grid_width)
    else:
        report.result(False, figure + ", target 45 +/- 3")

    # Local density in 50 um bins: cell area over the bin's area outside the
    # macros. A halo takes no cells but carries wires, so it counts as room.
    columns = int(math.ceil((core[2] - core[0]) / BIN))
    lines = int(math.ceil((core[3] - core[1]) / BIN))
    macro_area = [[0.0] * columns for _ in range(lines)]
    used_area = [[0.0] * columns for _ in range(lines)]

    def spread(box, grid):
        first_column = max(0, int((box[0] - core[0]) // BIN))
        last_column = min(columns - 1, int((box[2] - core[0]) // BIN))
        first_line = max(0, int((box[1] - core[1]) // BIN))
        last_line = min(lines - 1, int((box[3] - core[1]) // BIN))
        for line in range(first_line, last_line + 1):
            for column in range(first_column, last_column + 1):
                x0 = core[0] + column * BIN
                y0 = core[1] + line * BIN
                grid[line][column] += overlap(box, (x0, y0, x0 + BIN, y0 + BIN))

    for box in boxes.values():
        spread(box, macro_area)
    for c in components.values():
        master = masters[c["master"]]
        if c["x"] is None or master["class"].startswith("BLOCK") or is_fill(c["master"], master):
            continue
        spread((c["x"], c["y"], c["x"] + master["width"], c["y"] + master["height"]), used_area)
    densities = []
    for line in range(lines):
        for column in range(columns):
            x0 = core[0] + column * BIN
            y0 = core[1] + line * BIN
            room = overlap((x0, y0, x0 + BIN, y0 + BIN), core) - macro_area[line][column]
            if room >= 0.25 * BIN * BIN:
                densities.append((100.0 * used_area[line][column] / room, x0, y0))
    densest = max(densities)
    report.result(densest[0] <= BIN_DENSITY_MAX, "densest 50 um bin %.1f%% at (%.0f, %.0f), limit %.0f%%" % (
        densest[0], densest[1], densest[2], BIN_DENSITY_MAX))

    # PINS
    pins = design["pins"]
    signal_pins = {n: p for n, p in pins.items() if p["use"] not in ("POWER", "GROUND")}
    unplaced = [n for n, p in signal_pins.items() if p["box"] is None]
    report.result(not unplaced, "every signal pin is placed%s" % (": not " + " ".join(unplaced[:5]) if unplaced else ""))
    off_south = [n for n, p in signal_pins.items() if p["box"] and abs(p["box"][1] - die[1]) > 0.01]
    report.result(not off_south, "every signal pin on the south edge%s" % (": not " + " ".join(off_south[:5]) if off_south else ""))
    expected = rtl_port_order(args.rtl)
    placed = [n for n, p in sorted(signal_pins.items(), key=lambda item: item[1]["x"] if item[1]["x"] is not None else -1)]
    report.result(set(expected) == set(placed), "the pins are the RTL's ports")
    first_difference = next((i for i, (a, b) in enumerate(zip(expected, placed)) if a != b), None)
    report.result(first_difference is None and len(expected) == len(placed),
                  "pin order west to east follows the bus list of rtl/cdec.sv%s" % (
                      "" if first_difference is None else ": position %d is %s, expected %s" % (
                          first_difference, placed[first_difference], expected[first_difference])))
    centre = (core[0] + core[2]) / 2.0
    mouth = min((b for b in boxes.values() if b[2] < centre + 1), key=lambda b: abs(b[2] - centre))[2]
    clock = signal_pins.get("clk_core", {}).get("x")
    report.result(clock is not None and mouth <= clock <= mouth + CENTRAL_CHANNEL + 1,
                  "clk_core at the mouth of the central channel (x %.1f to %.1f)" % (mouth, mouth + CENTRAL_CHANNEL))
    pin_layers = {layer for p in signal_pins.values() for layer in p["layers"]}
    report.result(pin_layers <= SIGNAL_LAYERS, "signal pins on %s" % " ".join(sorted(pin_layers)))

    # ROUTING LAYERS
    place_text = open(args.place).read()
    layers = re.search(r"set_routing_layers\s+-signal\s+(\S+)\s+-clock\s+(\S+)", place_text)
    report.result(layers is not None and layers.group(1) == "met1-met4" and layers.group(2) == "met1-met4",
                  "the router is held to met1-met4 for signals and clocks")
    routed_high = sorted(n for n, net in design["nets"].items() if net["layers"] - SIGNAL_LAYERS - {"li1"})
    report.result(not routed_high, "no signal wire above met4%s" % (": " + " ".join(routed_high[:5]) if routed_high else ""))
    pdn_layers = grid_layers(args.pdn)
    report.result(pdn_layers <= SUPPLY_LAYERS and "met5" in pdn_layers, "power grid on %s" % " ".join(sorted(pdn_layers)))
    supply_nets = {"vccd1", "vssd1"}
    report.result(set(design["special"]) >= supply_nets, "supply nets vccd1 and vssd1 are drawn")
    met5_signal = [n for n, layer_set in design["special"].items() if "met5" in layer_set and n not in supply_nets]
    report.result(not met5_signal, "met5 carries only the supplies")

    # SCAN
    flops = {n: c for n, c in components.items() if PLAIN_FLOP.match(c["master"]) or SCAN_FLOP.match(c["master"])}
    plain = [n for n, c in flops.items() if not SCAN_FLOP.match(c["master"])]
    report.result(not plain, "every flip-flop is a scan flop (%d)%s" % (len(flops), ": not " + " ".join(plain[:5]) if plain else ""))
    pin_net = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            pin_net[(instance, pin)] = net_name
    # Repair may put buffers and pairs of inverters on the scan nets.
    stage_output = {}
    for name, c in components.items():
        for pattern, output, flips in ((BUFFER, "X", 0), (INVERTER, "Y", 1)):
            if pattern.match(c["master"]) and (name, "A") in pin_net and (name, output) in pin_net:
                stage_output.setdefault(pin_net[(name, "A")], []).append((pin_net[(name, output)], flips))

    def through_buffers(net):
        found, waiting = set(), [(net, 0)]
        while waiting:
            current, parity = waiting.pop()
            if (current, parity) in found:
                continue
            found.add((current, parity))
            waiting += [(n, parity ^ flips) for n, flips in stage_output.get(current, [])]
        return {n for n, parity in found if parity == 0}

    # A lockup latch between two clock trees passes the chain on from D to Q.
    def scan_readers(net):
        return [(i, p) for n in through_buffers(net) for i, p in design["nets"].get(n, {"connections": []})["connections"]
                if (p == "SCD" and i in flops) or (p == "D" and LOCKUP.match(components.get(i, {}).get("master", "")))]

    enable_nets = through_buffers(pins.get("scan_en", {}).get("net"))
    unenabled = [n for n in flops if pin_net.get((n, "SCE")) not in enable_nets]
    report.result(not unenabled, "every scan flop takes scan_en%s" % (": not " + " ".join(unenabled[:5]) if unenabled else ""))
    heads = [scan_readers(pins.get("scan_in[%d]" % index, {}).get("net")) for index in range(8)]
    if not any(heads):
        report.result(False, "scan chains stitched: no scan input reaches a scan flop")
    else:
        visited = set()
        lengths = []
        lockups = 0
        unfinished = []
        for index, readers in enumerate(heads):
            length = 0
            last_net = pins.get("scan_in[%d]" % index, {}).get("net")
            while len(readers) == 1 and readers[0][0] not in visited:
                element, pin = readers[0]
                visited.add(element)
                if pin == "SCD":
                    length += 1
                else:
                    lockups += 1
                last_net = pin_net.get((element, "Q"))
                readers = scan_readers(last_net)
            lengths.append(length)
            if pins.get("scan_out[%d]" % index, {}).get("net") not in through_buffers(last_net):
                unfinished.append("scan_out[%d]" % index)
        missing = len(set(flops) - visited)
        chains = sum(1 for length in lengths if length)
        report.result(chains == 8 and missing == 0, "8 scan chains from scan_in cover every scan flop (%d chains, %d flops left out, %d lockup latches)" % (chains, missing, lockups))
        report.result(not unfinished, "every chain ends on its own scan_out%s" % (": not " + " ".join(unfinished) if unfinished else ""))
        report.result(max(lengths) - min(lengths) <= 1, "chain lengths within one flop (%s)" % " ".join(str(length) for length in lengths))

    print("%d check(s) failed" % report.failures if report.failures else "floorplan and scan targets met")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
