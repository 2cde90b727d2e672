#!/usr/bin/env python3
import argparse
import re
import sys

# The chip grid meets each met5 strap just inside the core edge, 0.8 um in
# from either end, where the strap is drawn at any width.
INSET = 0.8


def read_straps(path, nets):
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{path}: no SPECIALNETS section")
    straps = {net: [] for net in nets}
    for statement in section.group(1).split(";"):
        name = re.match(r"\s*- (\S+)", statement)
        if not name or name.group(1) not in straps:
            continue
        for x1, y1, x2, y2 in re.findall(r"met5 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", statement):
            if y1 != y2:
                raise SystemExit(f"{path}: met5 strap of {name.group(1)} is not horizontal at ({x1}, {y1})")
            straps[name.group(1)].append((int(x1) / dbu, int(x2) / dbu, int(y1) / dbu))
    for net, found in straps.items():
        if not found:
            raise SystemExit(f"{path}: no met5 strap on {net}")
    return straps


def main():
    parser = argparse.ArgumentParser(description="Print the sign-off power sources at both ends of every met5 strap.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--net", action="append", default=None)
    args = parser.parse_args()
    nets = args.net or ["vccd1", "vssd1"]

    straps = read_straps(args.def_path, nets)
    for net in nets:
        points = []
        for x1, x2, y in sorted(straps[net], key=lambda strap: strap[2]):
            points.append("[\"met5\", %s, %s]" % (round(min(x1, x2) + INSET, 2), round(y, 2)))
            points.append("[\"met5\", %s, %s]" % (round(max(x1, x2) - INSET, 2), round(y, 2)))
        print("sources.%s = [" % net)
        for start in range(0, len(points), 4):
            print("  " + ", ".join(points[start:start + 4]) + ",")
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
