#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import sys

BUCKET = 20.0           # um, spatial hash of the supply shapes
MATCH_TOLERANCE = 0.01  # um
REPORT_ROWS = 10


# TECHNOLOGY LEF
def read_limits(path):
    """Average-current limits: mA per um of width on a routing layer, mA per cut on a cut layer."""
    limits = {}
    kinds = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif layer and words[0] == "TYPE":
                kinds[layer] = words[1]
            elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                limits[layer] = float(words[2])
    return limits, kinds


# MACRO SUPPLY PINS
def read_macro_pins(path, nets):
    """Supply pin rectangles of each macro, in the macro's own coordinates."""
    pins = collections.defaultdict(list)
    sizes = {}
    macro = pin = layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1] if words[1] in nets else None
            elif pin and words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                x1, y1, x2, y2 = map(float, words[1:5])
                pins[macro].append((pin, layer, x1, y1, x2, y2))
    return pins, sizes


def place_rect(rect, origin, size, orient):
    x1, y1, x2, y2 = rect
    width, height = size
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    if orient not in ("N", "FN", "S", "FS"):
        raise ValueError(f"macro orientation {orient} is not handled")
    return (origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2)


# DEF
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def(path, nets, macro_pins, macro_sizes):
    """Supply rectangles by net and layer, and supply vias by net as (x, y, cut layer, cuts)."""
    rects = collections.defaultdict(list)
    vias = collections.defaultdict(list)
    via_cuts = {}
    units = None
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS") and section is None:
                section = words[0]
                statement = []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement.append(line.strip())
                if not statement[-1].endswith(";"):
                    continue
                text, statement = " ".join(statement), []
                if section == "VIAS":
                    read_via(text, via_cuts)
                elif section == "COMPONENTS":
                    read_component(text, units, macro_pins, macro_sizes, rects)
                elif section == "SPECIALNETS":
                    read_special_net(text, units, nets, via_cuts, rects, vias)
    if units is None:
        raise ValueError("the DEF has no UNITS line")
    return rects, vias


def read_via(text, via_cuts):
    words = text.split()
    name = words[1]
    layers = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4] if "LAYERS" in words else None
    if layers is None:
        raise ValueError(f"via {name} is not a generated via, and its cuts are not read")
    rows, columns = 1, 1
    if "ROWCOL" in words:
        rows, columns = int(words[words.index("ROWCOL") + 1]), int(words[words.index("ROWCOL") + 2])
    via_cuts[name] = (layers[0], layers[1], layers[2], rows * columns)


def read_component(text, units, macro_pins, macro_sizes, rects):
    words = text.split()
    master = words[2]
    if master not in macro_pins:
        return
    place = words.index("FIXED") if "FIXED" in words else words.index("PLACED")
    origin = (float(words[place + 2]) / units, float(words[place + 3]) / units)
    orient = words[place + 5]
    for pin, layer, *rect in macro_pins[master]:
        rects[pin, layer].append(place_rect(rect, origin, macro_sizes[master], orient))


def read_special_net(text, units, nets, via_cuts, rects, vias):
    words = text.split()
    if words[1] not in nets:
        return
    if re.search(r"\+ (RECT|POLYGON)\b", text):
        raise ValueError(f"net {words[1]} has RECT or POLYGON shapes, which are not read")
    net = words[1]
    for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        fields = part.split()
        layer, half = fields[0], float(fields[1]) / units / 2
        points = []
        for px, py in POINT.findall(part):
            x = points[-1][0] if px == "*" else float(px) / units
            y = points[-1][1] if py == "*" else float(py) / units
            points.append((x, y))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            rects[net, layer].append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
        tail = part.rsplit(")", 1)[-1].split()
        if tail and tail[0] in via_cuts:
            vias[net].append(points[-1] + via_cuts[tail[0]])
        elif tail and tail[0] != ";":
            raise ValueError(f"net {net}: unknown via or statement {tail[0]}")


# SPATIAL INDEX
class Shapes:
    def __init__(self, rects):
        self.buckets = collections.defaultdict(list)
        for key, boxes in rects.items():
            for box in boxes:
                for i in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
                    for j in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                        self.buckets[key, i, j].append(box)

    def containing(self, key, x, y):
        found = []
        for box in self.buckets.get((key, int(x // BUCKET), int(y // BUCKET)), []):
            if box[0] - MATCH_TOLERANCE <= x <= box[2] + MATCH_TOLERANCE and \
               box[1] - MATCH_TOLERANCE <= y <= box[3] + MATCH_TOLERANCE:
                found.append(box)
        return found


def wire_width(shapes, net, layer, x1, y1, x2, y2):
    """Width of the widest supply shape that holds the whole segment, across its direction."""
    boxes = [box for box in shapes.containing((net, layer), x1, y1)
             if box in shapes.containing((net, layer), x2, y2)]
    if not boxes:
        return None
    if y1 == y2 and x1 != x2:
        return max(box[3] - box[1] for box in boxes)
    if x1 == x2 and y1 != y2:
        return max(box[2] - box[0] for box in boxes)
    return max(min(box[2] - box[0], box[3] - box[1]) for box in boxes)


# CHECK
VIA_REACH = 6.0         # um, farthest that a node of a via segment lies from the via


def nearest_via(index, layers, points):
    """The via between two layers nearest to the middle of a segment, within reach of one end."""
    middle = ((points[0][0] + points[1][0]) / 2, (points[0][1] + points[1][1]) / 2)
    best = None
    for x, y in points:
        for i in range(int((x - VIA_REACH) // BUCKET), int((x + VIA_REACH) // BUCKET) + 1):
            for j in range(int((y - VIA_REACH) // BUCKET), int((y + VIA_REACH) // BUCKET) + 1):
                for via in index.get((i, j), []):
                    if {via[2], via[4]} != layers:
                        continue
                    if abs(via[0] - x) > VIA_REACH or abs(via[1] - y) > VIA_REACH:
                        continue
                    distance = abs(via[0] - middle[0]) + abs(via[1] - middle[1])
                    if best is None or distance < best[0]:
                        best = (distance, via)
    return best[1] if best else None


def check_net(path, net, limits, kinds, shapes, vias, rows, failures):
    index = collections.defaultdict(list)
    for via in vias[net]:
        index[int(via[0] // BUCKET), int(via[1] // BUCKET)].append(via)
    via_current = collections.defaultdict(float)
    with open(path) as current_file:
        reader = csv.reader(current_file)
        header = next(reader, None)
        if not header or len(header) != 7 or header[-1] != "Current":
            failures.append(f"{path}: unexpected header {header}")
            return 0
        count = 0
        for number, row in enumerate(reader, start=2):
            try:
                layer1, x1, y1, layer2, x2, y2, current = row
                x1, y1, x2, y2 = float(x1), float(y1), float(x2), float(y2)
                milliamps = abs(float(current)) * 1000.0
            except ValueError:
                failures.append(f"{path}:{number}: unparsed row {row}")
                continue
            count += 1
            if layer1 == layer2:
                width = wire_width(shapes, net, layer1, x1, y1, x2, y2)
                if width is None:
                    failures.append(f"{path}:{number}: no {net} shape on {layer1} holds ({x1}, {y1}) to ({x2}, {y2})")
                    continue
                load = milliamps / (limits[layer1] * width)
                rows.append((load, net, layer1, f"{milliamps:.3f} mA over {width:.2f} um", (x1, y1, x2, y2)))
                continue

            # The segments of one via are summed, so that the load per cut holds however the
            # analysis splits an array.
            via = nearest_via(index, {layer1, layer2}, ((x1, y1), (x2, y2)))
            if via is None:
                failures.append(f"{path}:{number}: no {net} via between {layer1} and {layer2} near ({x1}, {y1}) to ({x2}, {y2})")
                continue
            via_current[via] += milliamps

    for via, milliamps in via_current.items():
        x, y, _, cut_layer, _, cuts = via
        if kinds.get(cut_layer) != "CUT" or cut_layer not in limits:
            failures.append(f"{net}: no current limit for cut layer {cut_layer}")
            continue
        load = milliamps / cuts / limits[cut_layer]
        rows.append((load, net, cut_layer, f"{milliamps:.3f} mA over {cuts} cut(s)", (x, y, x, y)))
    if count == 0:
        failures.append(f"{path}: no segment")
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--current", action="append", required=True, help="NET=PATH of a segment current table")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    tables = dict(item.split("=", 1) for item in arguments.current)
    missing = [path for path in [arguments.def_path, arguments.tech_lef, *arguments.macro_lef, *tables.values()]
               if not os.path.isfile(path)]
    if missing:
        print("FAIL: missing input " + ", ".join(missing))
        sys.exit(1)
    limits, kinds = read_limits(arguments.tech_lef)
    macro_pins, macro_sizes = {}, {}
    for path in arguments.macro_lef:
        pins, sizes = read_macro_pins(path, set(tables))
        macro_pins.update(pins)
        macro_sizes.update(sizes)
    rects, vias = read_def(arguments.def_path, set(tables), macro_pins, macro_sizes)
    shapes = Shapes(rects)

    rows, failures = [], []
    counts = {net: check_net(path, net, limits, kinds, shapes, vias, rows, failures) for net, path in tables.items()}
    rows.sort(key=lambda row: -row[0])

    worst = {}
    for load, net, layer, detail, where in rows:
        if (net, layer) not in worst:
            worst[net, layer] = (load, detail, where)

    with open(arguments.report, "w") as report:
        report.write("SUPPLY CURRENT DENSITY\n\n")
        report.write(f"design       {arguments.def_path}\n")
        for net, count in counts.items():
            report.write(f"segments     {net} {count}\n")
        report.write("limits       average current of the technology LEF (Tj 90 C)\n\n")
        report.write("WORST PER NET AND LAYER\n\n")
        for (net, layer), (load, detail, where) in sorted(worst.items()):
            report.write(f"{net:6} {layer:5} {100 * load:6.1f}%  {detail}  at ({where[0]:.2f}, {where[1]:.2f})\n")
        report.write("\nWORST SEGMENTS\n\n")
        for load, net, layer, detail, where in rows[:REPORT_ROWS]:
            report.write(f"{net:6} {layer:5} {100 * load:6.1f}%  {detail}  ({where[0]:.2f}, {where[1]:.2f}) to ({where[2]:.2f}, {where[3]:.2f})\n")
        report.write("\n")
        over = [row for row in rows if row[0] > 1.0]
        for load, net, layer, detail, where in over:
            failures.append(f"{net} {layer} at ({where[0]:.2f}, {where[1]:.2f}): {100 * load:.1f}% of the limit ({detail})")
        write_verdict(report, failures, "every supply segment and via is within the average-current limit.")
    show_report(arguments.report, failures)


# VERDICT
def write_verdict(report, failures, passed):
    for failure in failures:
        report.write(f"FAIL: {failure}\n")
    if not failures:
        report.write(f"PASS: {passed}\n")


def show_report(path, failures):
    with open(path) as report:
        text = report.read()
    print(text if len(text) < 6000 else text[:6000])
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
