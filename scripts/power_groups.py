"""Sum a table of instance power by cell kind and by unit."""
import argparse
import re
import sys
from collections import defaultdict

# KINDS
# The first pattern that matches a cell's name gives its kind.
KINDS = [
    ("SRAM macros", r"^sky130_sram_"),
    ("clock gates", r"__s?dlclkp_"),
    ("flip-flops and latches", r"__(s?dfx|s?dfr|s?dfs|s?dfb|s?edf|dl[xr][tb][pn])"),
    ("clock buffers and inverters", r"__(clkbuf|clkinv|clkdlybuf)"),
    ("data buffers and inverters", r"__(buf_|inv_|bufinv|bufbuf|dlygate|dlymetal)"),
    ("fill, decap, tap and diodes", r"__(fill|decap|tapvpwrvgnd|diode)_"),
    ("other logic", r""),
]
UNIT_KINDS = ["SRAM macros", "flip-flops and latches", "clock gates"]


def kind_of(cell):
    for name, pattern in KINDS:
        if re.search(pattern, cell):
            return name
    raise ValueError(cell)


def read_table(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                rows.append((fields[0], fields[1], float(fields[-1])))
            except (IndexError, ValueError):
                sys.exit(f"{path}:{number}: unparsed line {line!r}")
    if not rows:
        sys.exit(f"{path}: no instances")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="instance, cell, ..., total_w in watts, tab-separated")
    args = parser.parse_args()

    count = defaultdict(int)
    power = defaultdict(float)
    by_unit = defaultdict(lambda: defaultdict(float))
    for instance, cell, watts in read_table(args.table):
        kind = kind_of(cell)
        count[kind] += 1
        power[kind] += watts
        # Synthesis names registers, gates and macros after their unit.
        # Logic, buffers and the clock trees carry no unit.
        unit = instance.split(".")[0] if re.match(r"u_\w+\.", instance) else "no unit"
        by_unit[unit][kind] += watts

    print(f"{'kind':<30} {'instances':>9} {'mW':>7}")
    for kind, _ in KINDS:
        print(f"{kind:<30} {count[kind]:>9} {power[kind] * 1e3:>7.2f}")
    print(f"{'total':<30} {sum(count.values()):>9} {sum(power.values()) * 1e3:>7.2f}")
    print()
    print(f"{'unit':<18} {'macros mW':>10} {'registers mW':>13} {'gates mW':>9}")
    for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u][k] for k in UNIT_KINDS)):
        parts = [by_unit[unit][kind] * 1e3 for kind in UNIT_KINDS]
        if sum(parts) >= 0.005:
            print(f"{unit:<18} {parts[0]:>10.2f} {parts[1]:>13.2f} {parts[2]:>9.2f}")


if __name__ == "__main__":
    main()
