#!/usr/bin/env python3
import argparse
import sys

CHAINS = 8
STRIP_UM = 20.0


# FLOPS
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


# The die is cut into vertical strips, walked west to east, up one strip and
# down the next, so that neighbours in a chain are neighbours on the die.
def serpentine(flops):
    def key(flop):
        strip = int(flop["x"] // STRIP_UM)
        height = flop["y"] if strip % 2 == 0 else -flop["y"]
        return (strip, height, flop["name"])
    return sorted(flops, key=key)


def lane_order(flops):
    falling = [flop for flop in flops if flop["edge"] == "fall"]
    rising = [flop for flop in flops if flop["edge"] == "rise"]
    return serpentine(falling) + serpentine(rising)


# CHAIN ORDER
# Each lane starts a chain of its own, so that its falling-edge capture flops
# stand at the head. Lane A and the west half of the core flops fill the
# first four chains, lane B, the east half and the register file the rest.
def plan(flops):
    trees = {}
    for flop in flops:
        trees.setdefault(flop["tree"], []).append(flop)
    unknown = set(trees) - {"clk_core", "clk_cfg", "clk_fa", "clk_fb"}
    if unknown:
        raise SystemExit(f"flops on unknown trees: {sorted(unknown)}")

    total = len(flops)
    lengths = [total // CHAINS + (1 if index < total % CHAINS else 0) for index in range(CHAINS)]
    lane_a = lane_order(trees["clk_fa"])
    lane_b = lane_order(trees["clk_fb"])
    core = serpentine(trees["clk_core"])
    west = sum(lengths[:CHAINS // 2]) - len(lane_a)
    if not 0 <= west <= len(core):
        raise SystemExit(f"lane A ({len(lane_a)} flops) does not fit the first {CHAINS // 2} chains")
    sequence = lane_a + core[:west] + lane_b + core[west:] + serpentine(trees["clk_cfg"])

    chains = []
    start = 0
    for length in lengths:
        chains.append(sequence[start:start + length])
        start += length
    for chain in chains:
        move_first_stages(chain)
        check_edges(chain)
    return chains


# A synchronizer's first stage must feed its second stage and nothing else in
# functional mode, so it never drives scan_out or a lockup latch. It trades
# places with the flop before it.
def move_first_stages(chain):
    for index in range(len(chain) - 1, 0, -1):
        flop = chain[index]
        at_end = index == len(chain) - 1 or chain[index + 1]["tree"] != flop["tree"]
        if not (flop["first_stage"] and at_end):
            continue
        before = chain[index - 1]
        if before["tree"] != flop["tree"] or before["first_stage"] or before["edge"] == "fall":
            raise SystemExit(f"no flop to trade places with {flop['name']}")
        chain[index - 1], chain[index] = flop, before


def check_edges(chain):
    rising_seen = False
    for flop in chain:
        if flop["edge"] == "rise":
            rising_seen = True
        elif rising_seen:
            raise SystemExit(f"falling-edge flop {flop['name']} is not at the head of its chain")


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


def summary(chains):
    lines = ["chain flops lockups falling trees wire_mm"]
    for number, chain in enumerate(chains):
        trees = [chain[0]["tree"]]
        for flop in chain[1:]:
            if flop["tree"] != trees[-1]:
                trees.append(flop["tree"])
        wire = sum(abs(a["x"] - b["x"]) + abs(a["y"] - b["y"]) for a, b in zip(chain, chain[1:]))
        falling = sum(flop["edge"] == "fall" for flop in chain)
        lines.append(f"{number} {len(chain)} {len(trees) - 1} {falling} {','.join(trees)} {wire / 1000:.1f}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Order the scan flops into chains by location.")
    parser.add_argument("--flops", required=True, help="table of scan flops written by the stitch stage")
    parser.add_argument("--chains", required=True, help="chain list to write")
    args = parser.parse_args()

    chains = plan(read_flops(args.flops))
    write_chains(args.chains, chains)
    print(summary(chains))


if __name__ == "__main__":
    sys.exit(main())
