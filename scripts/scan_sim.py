#!/usr/bin/env python3
import argparse
import sys

CHAINS = 8


def read_table(path):
    with open(path) as table:
        columns = table.readline().split()
        return [dict(zip(columns, line.split())) for line in table if line.strip()]


# A bit sent after a rising edge reaches a rising-edge flop at the next one,
# so each such flop adds a cycle. Falling-edge flops at the head of a chain
# sample it half a cycle after it changes, and the first half cycle is lost
# again at the first rising-edge flop, so together they add one less.
# Lockup latches add nothing.
def chain_delays(elements):
    chains = {}
    for element in elements:
        chains.setdefault(int(element["chain"]), []).append(element)
    if sorted(chains) != list(range(CHAINS)):
        raise SystemExit(f"chain list holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")

    delays = []
    for number in range(CHAINS):
        chain = sorted(chains[number], key=lambda element: int(element["position"]))
        flops = [element for element in chain if element["kind"] == "flop"]
        delay = len(flops)
        if flops[0]["edge"] == "fall":
            delay -= 1
        delays.append((delay, len(flops), len(chain) - len(flops)))
    return delays


def check_cover(elements, flops):
    stitched = [element["instance"] for element in elements if element["kind"] == "flop"]
    twice = len(stitched) - len(set(stitched))
    missing = {flop["instance"] for flop in flops} - set(stitched)
    if twice or missing:
        raise SystemExit(f"chain list: {twice} flops stitched twice, {len(missing)} scan flops on no chain")


def main():
    parser = argparse.ArgumentParser(description="Write the per-chain delays that the scan shift testbench expects.")
    parser.add_argument("--chains", required=True, help="chain list of the stitch stage")
    parser.add_argument("--flops", required=True, help="scan flop table of the stitch stage")
    parser.add_argument("--out", required=True, help="argument file with one plusarg a chain")
    args = parser.parse_args()

    elements = read_table(args.chains)
    check_cover(elements, read_table(args.flops))
    delays = chain_delays(elements)
    with open(args.out, "w") as out:
        for number, (delay, flops, latches) in enumerate(delays):
            out.write(f"+delay{number}={delay}\n")
            print(f"chain {number}: {flops} flops, {latches} lockup latches, delay {delay} cycles")


if __name__ == "__main__":
    sys.exit(main())
