#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

from grid_current import show_report, write_verdict

REPORT_ROWS = 10
TRANSITIONS = {"clock": 2, "data": 1}   # edges per period of the fastest clock, glitches not counted
TIE_CELLS = ("sky130_fd_sc_hd__conb_1",)


# TECHNOLOGY LEF
def read_limits(path):
    """Type, average limit and RMS limit of each layer, in mA per um or per cut."""
    layers = {}
    layer = None
    block = None
    with open(path) as lef:
        for number, line in enumerate(lef, start=1):
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            # Vias, via rules and the like name layers too, inside blocks of
            # their own.
            if block:
                if words[0] == "END" and words[1:2] == [block]:
                    block = None
                continue
            if words[0] in ("UNITS", "PROPERTYDEFINITIONS"):
                block = words[0]
            elif words[0] in ("VIA", "VIARULE", "NONDEFAULTRULE", "SITE", "MACRO") and len(words) > 1:
                block = words[1]
            elif words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                layers[layer] = {"type": None}
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif layer and words[0] == "TYPE":
                layers[layer]["type"] = words[1]
            elif layer and words[0] in ("DCCURRENTDENSITY", "ACCURRENTDENSITY"):
                key = (words[0], words[1] if len(words) > 1 else "")
                if key not in (("DCCURRENTDENSITY", "AVERAGE"), ("ACCURRENTDENSITY", "RMS")) or len(words) != 3:
                    raise ValueError(f"{path}:{number}: current limit in a form that is not read: {line.strip()}")
                layers[layer]["rms" if words[0] == "ACCURRENTDENSITY" else "average"] = float(words[2])
    return layers


# LIBERTY
def read_voltage(path):
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r"\s*nom_voltage\s*:\s*([0-9.eE+-]+)\s*;", line)
            if match:
                return float(match.group(1))
    raise ValueError(f"{path}: no nom_voltage")


# NET TABLE
def read_table(path):
    period = None
    nets = []
    problems = []
    with open(path) as table:
        for number, line in enumerate(table, start=1):
            words = line.split()
            if not words or words[0] == "#":
                continue
            if words[0] == "period_ns" and len(words) == 2:
                period = float(words[1]) * 1e-9
                continue
            if words[0] == "clock_nets" and len(words) == 2:
                continue
            try:
                name, kind, capacitance, slew, driver = words[:5]
                shapes = {}
                for field in words[5:]:
                    layer, value = field.split(":")
                    shapes[layer] = float(value)
                nets.append((name, kind, float(capacitance), float(slew) * 1e-9, driver, shapes))
            except ValueError:
                problems.append(f"{path}:{number}: unparsed line: {line.strip()}")
    if period is None:
        problems.append(f"{path}: no period_ns line")
    if not nets:
        problems.append(f"{path}: no net")
    return period, nets, problems


# CHECK
# Each edge moves C * V, and its current squared over the edge is taken as
# Q^2 / t with t the net's fastest 20-80% transition. A linear edge gives
# 0.60 Q^2 / t and a single-pole edge 0.69 Q^2 / t, so this bounds both.
# Every wire and via of the net is charged with the whole current.
def net_currents(kind, capacitance, slew, driver, voltage, period):
    """RMS and average current in mA, or None where the net is not timed."""
    if driver in TIE_CELLS or capacitance == 0.0:
        return 0.0, 0.0
    if kind not in TRANSITIONS or slew <= 0.0:
        return None
    transitions = TRANSITIONS[kind]
    charge = capacitance * voltage
    rms = charge * math.sqrt(transitions / (slew * period)) * 1e3
    average = transitions * charge / period * 1e3
    return rms, average


def check_table(label, path, layers, voltage, rows, unjudged, failures):
    period, nets, problems = read_table(path)
    failures.extend(problems)
    counts = {}
    if period is None:
        return counts
    for name, kind, capacitance, slew, driver, shapes in nets:
        currents = net_currents(kind, capacitance, slew, driver, voltage, period)
        if currents is None:
            failures.append(f"{label}: net {name} ({kind}, {capacitance:.3g} F, driver {driver}) has no transition time")
            continue
        state = "constant" if driver in TIE_CELLS else "unloaded" if capacitance == 0.0 else kind
        counts[state] = counts.get(state, 0) + 1
        rms, average = currents
        if rms == 0.0:
            continue
        for layer, size in shapes.items():
            rule = layers.get(layer)
            if rule is None:
                failures.append(f"{label}: net {name} uses layer {layer}, which the technology LEF does not define")
                continue
            if rule["type"] == "CUT":
                checks = [("average", average, rule.get("average"), size, f"{size:.0f} cut(s)")]
            else:
                checks = [("rms", rms, rule.get("rms"), size, f"{size:.3f} um"),
                          ("average", average, rule.get("average"), size, f"{size:.3f} um")]
            for measure, current, density, amount, detail in checks:
                if density is None:
                    unjudged.setdefault((layer, measure), set()).add(name)
                    continue
                load = current / (density * amount)
                rows.append((load, label, name, kind, layer, measure, f"{current:.3f} mA over {detail}"))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--liberty", required=True, help="Liberty whose nom_voltage is the swing")
    parser.add_argument("--table", action="append", required=True, help="LABEL=PATH of a net table")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    tables = dict(item.split("=", 1) for item in arguments.table)
    missing = [path for path in [arguments.tech_lef, arguments.liberty, *tables.values()] if not os.path.isfile(path)]
    if missing:
        print("FAIL: missing input " + ", ".join(missing))
        sys.exit(1)
    layers = read_limits(arguments.tech_lef)
    voltage = read_voltage(arguments.liberty)

    rows, unjudged, failures = [], {}, []
    counts = {label: check_table(label, path, layers, voltage, rows, unjudged, failures)
              for label, path in tables.items()}
    rows.sort(key=lambda row: -row[0])

    worst = {}
    for row in rows:
        key = (row[1], row[4], row[5])
        if key not in worst:
            worst[key] = row

    with open(arguments.report, "w") as report:
        report.write("SIGNAL CURRENT DENSITY\n\n")
        report.write(f"swing        {voltage} V ({arguments.liberty})\n")
        for label, path in tables.items():
            state = ", ".join(f"{count} {kind}" for kind, count in sorted(counts[label].items()))
            report.write(f"table        {label}: {path} ({state})\n")
        report.write("limits       RMS and average current of the technology LEF (Tj 90 C)\n")
        report.write("bound        whole net current in every wire and via, Q^2/t per edge,\n")
        report.write("             2 edges a period on clock nets and 1 on the others\n\n")
        report.write("WORST PER EXTRACTION, LAYER AND MEASURE\n\n")
        for key in sorted(worst):
            load, label, name, kind, layer, measure, detail = worst[key]
            report.write(f"{label:7} {layer:5} {measure:7} {100 * load:6.1f}%  {detail}  {name} ({kind})\n")
        report.write("\nWORST NETS\n\n")
        shown = set()
        for load, label, name, kind, layer, measure, detail in rows:
            if len(shown) == REPORT_ROWS:
                break
            if (label, name) in shown:
                continue
            shown.add((label, name))
            report.write(f"{label:7} {layer:5} {measure:7} {100 * load:6.1f}%  {detail}  {name} ({kind})\n")
        report.write("\nNOT JUDGED\n\n")
        if not unjudged:
            report.write("every layer and measure has a limit\n")
        for (layer, measure), names in sorted(unjudged.items()):
            report.write(f"{layer:5} {measure:7} no limit in the technology LEF, on {len(names)} nets\n")
        report.write("\n")
        for load, label, name, kind, layer, measure, detail in rows:
            if load <= 1.0:
                break
            failures.append(f"{label} {name} {layer} {measure}: {100 * load:.1f}% of the limit ({detail})")
        write_verdict(report, failures, "every signal and clock net is within the current limits of its layers.")
    show_report(arguments.report, failures)


if __name__ == "__main__":
    main()
