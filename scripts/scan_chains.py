#!/usr/bin/env python3
import argparse
import multiprocessing
import sys

import numpy

CHAINS = 8
LANE_CHAINS = {"clk_fa": (0, 1), "clk_fb": (4, 5)}
CORE_CHAINS = (0, 4, 1, 5, 2, 3, 6, 7)
REGISTER_CHAIN = 7

# The scan outputs are timed on clk_core, so every chain ends on core flops.
# Chains 0 and 4 end on a few core flops next to the lanes.
LANE_HEAD_TAIL = 8
TREE_RANK = {"clk_fa": 0, "clk_fb": 0, "clk_cfg": 0, "clk_core": 1}

# The functional-mode constraints count each scan input from the clock of
# the flop that heads its chain, and name these trees chain by chain.
HEAD_TREES = ("clk_fa", "clk_fa", "clk_core", "clk_core", "clk_fb", "clk_fb", "clk_core", "clk_cfg")

# A class change inside a chain costs more than any wire on the die, so the
# tour keeps each class together and changes class only where it must.
CLASS_PENALTY_UM = 1.0e6


# INPUTS
def read_flops(path):
    flops = []
    with open(path) as table:
        columns = table.readline().split()
        for line in table:
            values = dict(zip(columns, line.split()))
            flops.append({
                "name": values["instance"],
                "x": float(values["x"]),
                "y": float(values["y"]),
                "tree": values["tree"],
                "edge": values["edge"],
                "first_stage": values["first_stage"] == "1",
            })
    return flops


def read_floorplan(path):
    floorplan = {"macros": [], "pins": {}}
    with open(path) as table:
        table.readline()
        for line in table:
            kind, name, *box = line.split()
            box = [float(value) for value in box]
            if kind == "die":
                floorplan["die"] = box
            elif kind == "macro":
                floorplan["macros"].append(box)
            elif kind == "pin":
                floorplan["pins"][name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    return floorplan


# MACRO ROWS
# Macros that share their vertical extent form a row. A wire between two
# points on either side of a row passes it through a gap between macros, so
# where no gap lies between their x coordinates it goes round to the nearest.
def macro_rows(floorplan):
    bands = {}
    for x_low, y_low, x_high, y_high in floorplan["macros"]:
        bands.setdefault((round(y_low, 1), round(y_high, 1)), []).append((x_low, x_high))
    die_low, die_high = floorplan["die"][0], floorplan["die"][2]
    rows = []
    for (y_low, y_high), blocked in sorted(bands.items()):
        gaps = []
        edge = die_low
        for x_low, x_high in sorted(blocked):
            if x_low > edge:
                gaps.append((edge, x_low))
            edge = max(edge, x_high)
        if edge < die_high:
            gaps.append((edge, die_high))
        rows.append({"y_low": y_low, "y_high": y_high, "gaps": gaps})
    return rows


def gap_detour(x_low, x_high, gaps):
    reach = numpy.full_like(x_low, numpy.inf)
    for gap_low, gap_high in gaps:
        short = numpy.maximum(0.0, numpy.maximum(gap_low - x_high, x_low - gap_high))
        numpy.minimum(reach, short, out=reach)
    return 2.0 * reach


def distances(x, y, rows):
    dx = numpy.abs(x[:, None] - x[None, :])
    dy = numpy.abs(y[:, None] - y[None, :])
    x_low = numpy.minimum(x[:, None], x[None, :])
    x_high = numpy.maximum(x[:, None], x[None, :])
    y_low = numpy.minimum(y[:, None], y[None, :])
    y_high = numpy.maximum(y[:, None], y[None, :])
    detour = numpy.zeros_like(dx)
    for row in rows:
        spans = (y_low < row["y_high"]) & (y_high > row["y_low"])
        detour = numpy.maximum(detour, numpy.where(spans, gap_detour(x_low, x_high, row["gaps"]), 0.0))
    return dx + dy + detour


# GROUPS
# Lane A fills chain 0 and lane B chain 4 up to their core tails, each with
# its falling-edge flops first, and their rest goes to chains 1 and 5. The
# register file's flops head chain 7. The core flops are laid out
# from the lanes' corner to the register file's corner by the difference of
# their straight distances to the two, which cuts the channels across, and
# are dealt to the chains in that order. The lanes' rest is the part nearest
# to the core flops of its chain.
def centroid(flops):
    return (sum(flop["x"] for flop in flops) / len(flops), sum(flop["y"] for flop in flops) / len(flops))


def straight(flop, point):
    return ((flop["x"] - point[0]) ** 2 + (flop["y"] - point[1]) ** 2) ** 0.5


def plan(flops):
    trees = {}
    for flop in flops:
        trees.setdefault(flop["tree"], []).append(flop)
    unknown = set(trees) - {"clk_core", "clk_cfg", "clk_fa", "clk_fb"}
    if unknown:
        raise SystemExit(f"flops on unknown trees: {sorted(unknown)}")

    total = len(flops)
    lengths = [total // CHAINS + (1 if index < total % CHAINS else 0) for index in range(CHAINS)]
    groups = [[] for _ in range(CHAINS)]
    for tree, (head, rest) in LANE_CHAINS.items():
        if not lengths[head] - LANE_HEAD_TAIL <= len(trees[tree]) <= lengths[head] + lengths[rest] - LANE_HEAD_TAIL - 1:
            raise SystemExit(f"{tree} ({len(trees[tree])} flops) does not fit chains {head} and {rest}")
    if len(trees["clk_cfg"]) > lengths[REGISTER_CHAIN]:
        raise SystemExit(f"clk_cfg ({len(trees['clk_cfg'])} flops) does not fit chain {REGISTER_CHAIN}")
    groups[REGISTER_CHAIN] = list(trees["clk_cfg"])

    quotas = {}
    for chain in CORE_CHAINS:
        quotas[chain] = lengths[chain] - len(groups[chain])
    for tree, (head, rest) in LANE_CHAINS.items():
        quotas[head] = LANE_HEAD_TAIL
        quotas[rest] -= len(trees[tree]) - (lengths[head] - LANE_HEAD_TAIL)
    if sum(quotas.values()) != len(trees["clk_core"]):
        raise SystemExit("core flops do not fill the chains")

    lanes = centroid(trees["clk_fa"] + trees["clk_fb"])
    registers = centroid(trees["clk_cfg"])
    core = sorted(trees["clk_core"], key=lambda flop: (straight(flop, lanes) - straight(flop, registers), flop["name"]))
    start = 0
    for chain in CORE_CHAINS:
        groups[chain] += core[start:start + quotas[chain]]
        start += quotas[chain]

    for tree, (head, rest) in LANE_CHAINS.items():
        falling = [flop for flop in trees[tree] if flop["edge"] == "fall"]
        rising = [flop for flop in trees[tree] if flop["edge"] == "rise"]
        target = centroid(groups[rest])
        rising.sort(key=lambda flop: (straight(flop, target), flop["name"]))
        spill = len(trees[tree]) - (lengths[head] - LANE_HEAD_TAIL)
        groups[rest] += rising[:spill]
        groups[head] += falling + rising[spill:]
    return groups


# ORDER
# Each chain is a closed tour through its flops and a point between its two
# test pins, built nearest neighbour first and then shortened by 2-opt and
# by moving runs of up to three flops. A class is a clock tree and edge, so
# a tree change costs one lockup latch and the falling-edge flops stay
# together. Classes are ranked from the lane falling edge to the core, and a
# change costs the penalty once for each rank it skips. A middle class next
# to the test pins costs it too, so the only cheapest tour passes the
# classes in rank order.
def class_key(flop):
    return (TREE_RANK[flop["tree"]], flop["edge"] != "fall", flop["tree"])


def nearest_neighbour(matrix):
    count = len(matrix)
    tour = [0]
    free = numpy.ones(count, dtype=bool)
    free[0] = False
    for _ in range(count - 1):
        row = numpy.where(free, matrix[tour[-1]], numpy.inf)
        nearest = int(numpy.argmin(row))
        tour.append(nearest)
        free[nearest] = False
    return numpy.array(tour)


def two_opt(tour, matrix):
    count = len(tour)
    improved = True
    while improved:
        improved = False
        for first in range(count - 2):
            a = tour[first]
            b = tour[first + 1]
            c = tour[first + 2:]
            d = numpy.append(tour[first + 3:], tour[0])
            gain = matrix[a, c] + matrix[b, d] - matrix[a, b] - matrix[c, d]
            if first == 0:
                gain[-1] = 0.0
            best = int(numpy.argmin(gain))
            if gain[best] < -1e-6:
                last = first + 2 + best
                tour[first + 1:last + 1] = tour[first + 1:last + 1][::-1].copy()
                improved = True
    return tour


def move_runs(tour, matrix):
    count = len(tour)
    edges = matrix[tour, numpy.roll(tour, -1)]
    improved = True
    while improved:
        improved = False
        for run in (1, 2, 3):
            start = 1
            while start + run <= count:
                segment = tour[start:start + run]
                before = tour[start - 1]
                after = tour[(start + run) % count]
                saved = matrix[before, segment[0]] + matrix[segment[-1], after] - matrix[before, after]
                to_first = matrix[segment[0]][tour]
                to_last = matrix[segment[-1]][tour]
                forward = to_first + numpy.roll(to_last, -1) - edges
                backward = to_last + numpy.roll(to_first, -1) - edges
                cost = numpy.minimum(forward, backward)
                cost[start - 1:start + run] = numpy.inf
                best = int(numpy.argmin(cost))
                if cost[best] >= saved - 1e-6:
                    start += 1
                    continue
                piece = segment if forward[best] <= backward[best] else segment[::-1]
                if best < start:
                    parts = (tour[:best + 1], piece, tour[best + 1:start], tour[start + run:])
                else:
                    parts = (tour[:start], tour[start + run:best + 1], piece, tour[best + 1:])
                tour = numpy.concatenate(parts)
                edges = matrix[tour, numpy.roll(tour, -1)]
                improved = True
    return tour


def order(group, pins, rows):
    scan_in, scan_out = pins
    x = numpy.array([(scan_in[0] + scan_out[0]) / 2] + [flop["x"] for flop in group])
    y = numpy.array([(scan_in[1] + scan_out[1]) / 2] + [flop["y"] for flop in group])
    classes = sorted({class_key(flop) for flop in group})
    rank = numpy.array([-1] + [classes.index(class_key(flop)) for flop in group])
    matrix = distances(x, y, rows)
    flops = (rank[:, None] >= 0) & (rank[None, :] >= 0)
    matrix += numpy.where(flops, numpy.abs(rank[:, None] - rank[None, :]) * CLASS_PENALTY_UM, 0.0)
    middle = (rank > 0) & (rank < len(classes) - 1)
    matrix[0, middle] += CLASS_PENALTY_UM
    matrix[middle, 0] += CLASS_PENALTY_UM

    tour = nearest_neighbour(matrix)
    for _ in range(3):
        length = matrix[tour, numpy.roll(tour, -1)].sum()
        tour = two_opt(tour, matrix)
        tour = move_runs(tour, matrix)
        if matrix[tour, numpy.roll(tour, -1)].sum() > length - 1e-3:
            break
    chain = [group[index - 1] for index in tour[1:]]

    # The lowest class goes first. A chain of one class takes the direction
    # with the shorter wires to the two pins.
    def pin_wire(sequence):
        return (abs(sequence[0]["x"] - scan_in[0]) + abs(sequence[0]["y"] - scan_in[1])
                + abs(sequence[-1]["x"] - scan_out[0]) + abs(sequence[-1]["y"] - scan_out[1]))
    if len(classes) > 1:
        if class_key(chain[0]) != classes[0]:
            chain.reverse()
    elif pin_wire(chain[::-1]) < pin_wire(chain):
        chain.reverse()
    return chain


# A synchronizer's first stage must feed its second stage and nothing else in
# functional mode, so it never drives scan_out or a lockup latch. It trades
# places with the nearest rising-edge flop before it on the same tree that is
# no first stage, since the first stages of one pointer often lie in a row.
def move_first_stages(chain):
    for index in range(len(chain) - 1, 0, -1):
        flop = chain[index]
        at_end = index == len(chain) - 1 or chain[index + 1]["tree"] != flop["tree"]
        if not (flop["first_stage"] and at_end):
            continue
        partner = None
        for before in range(index - 1, -1, -1):
            other = chain[before]
            if other["tree"] != flop["tree"]:
                break
            if not other["first_stage"] and other["edge"] != "fall":
                partner = before
                break
        if partner is None:
            raise SystemExit(f"no flop to trade places with {flop['name']}")
        chain[partner], chain[index] = flop, chain[partner]


def check_ends(number, chain):
    if chain[0]["tree"] != HEAD_TREES[number]:
        raise SystemExit(f"chain {number} starts on {chain[0]['name']} ({chain[0]['tree']}), not on a {HEAD_TREES[number]} flop")
    rising_seen = False
    for flop in chain:
        if flop["edge"] == "rise":
            rising_seen = True
        elif rising_seen:
            raise SystemExit(f"falling-edge flop {flop['name']} is not at the head of its chain")
    if chain[-1]["tree"] != "clk_core":
        raise SystemExit(f"chain ends on {chain[-1]['name']} ({chain[-1]['tree']}), not on a clk_core flop")


# OUTPUT
def write_chains(path, chains):
    with open(path, "w") as table:
        table.write("chain position kind instance tree edge\n")
        for number, chain in enumerate(chains):
            position = 0
            lockups = 0
            for index, flop in enumerate(chain):
                if index and flop["tree"] != chain[index - 1]["tree"]:
                    tree = chain[index - 1]["tree"]
                    table.write(f"{number} {position} lockup scan_lockup_{number}_{lockups} {tree} low\n")
                    position += 1
                    lockups += 1
                table.write(f"{number} {position} flop {flop['name']} {flop['tree']} {flop['edge']}\n")
                position += 1


# The wire is the length estimate between neighbours, round macro rows, and
# the pin wire that of the two nets to the test pins. Crossings count the
# nets of the chain, pin nets included, that cross the top edge of each
# macro row above the south one, where the channels are narrow.
def summary(chains, pins, rows):
    lines = ["chain flops lockups falling trees wire_mm pin_wire_mm crossings"]
    totals = [0.0, 0.0]
    for number, chain in enumerate(chains):
        trees = [chain[0]["tree"]]
        for flop in chain[1:]:
            if flop["tree"] != trees[-1]:
                trees.append(flop["tree"])
        scan_in, scan_out = pins[number]
        x = numpy.array([scan_in[0]] + [flop["x"] for flop in chain] + [scan_out[0]])
        y = numpy.array([scan_in[1]] + [flop["y"] for flop in chain] + [scan_out[1]])
        steps = [distances(x[index:index + 2], y[index:index + 2], rows)[0, 1] for index in range(len(x) - 1)]
        wire = sum(steps[1:-1]) / 1000
        pin_wire = (steps[0] + steps[-1]) / 1000
        totals[0] += wire
        totals[1] += pin_wire
        low = numpy.minimum(y[:-1], y[1:])
        high = numpy.maximum(y[:-1], y[1:])
        crossings = [int(numpy.sum((low < row["y_high"]) & (high > row["y_high"]))) for row in rows[1:]]
        falling = sum(flop["edge"] == "fall" for flop in chain)
        lines.append(f"{number} {len(chain)} {len(trees) - 1} {falling} {','.join(trees)} {wire:.1f} {pin_wire:.1f} "
                     + "/".join(str(count) for count in crossings))
    lines.append(f"chains: {totals[0]:.1f} mm of scan wire between flops, {totals[1]:.1f} mm to the test pins")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Order the scan flops into chains by location.")
    parser.add_argument("--flops", required=True, help="table of scan flops written by the stitch stage")
    parser.add_argument("--floorplan", required=True, help="die, macro and scan pin boxes written by the stitch stage")
    parser.add_argument("--chains", required=True, help="chain list to write")
    parser.add_argument("--threads", type=int, default=1, help="chains ordered at once")
    args = parser.parse_args()

    floorplan = read_floorplan(args.floorplan)
    rows = macro_rows(floorplan)
    pins = [(floorplan["pins"][f"scan_in[{number}]"], floorplan["pins"][f"scan_out[{number}]"]) for number in range(CHAINS)]
    groups = plan(read_flops(args.flops))
    with multiprocessing.Pool(args.threads) as pool:
        chains = pool.starmap(order, [(groups[number], pins[number], rows) for number in range(CHAINS)])
    for number, chain in enumerate(chains):
        move_first_stages(chain)
        check_ends(number, chain)
    write_chains(args.chains, chains)
    print(summary(chains, pins, rows))


if __name__ == "__main__":
    sys.exit(main())
