#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# chain_lengths.py
# Scan chain lengths as simulation plusargs
# ----------------------------------------------------------------------------

"""Print one +lengthN=FLOPS plusarg for each scan chain.

A chain order file has one line "CHAIN INSTANCE" for each flop. The chains
of a tile file are repeated for every tile, chain c of tile k taking the
number (chains of the tile) * k + c, as the top's scan pins do.
"""

import argparse
import collections
import sys


def count(path):
    lengths = collections.Counter()
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 2:
                lengths[int(fields[0])] += 1
    if not lengths:
        sys.exit(f"chain_lengths: {path} lists no chain")
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--chains", help="chain order of the level itself")
    parser.add_argument("--tile-chains", help="chain order of the tile")
    parser.add_argument("--tiles", type=int, default=0)
    args = parser.parse_args()

    lengths = {}
    if args.tile_chains:
        tile = count(args.tile_chains)
        for index in range(args.tiles):
            for chain, flops in tile.items():
                lengths[len(tile) * index + chain] = flops
    if args.chains:
        for chain, flops in count(args.chains).items():
            if chain in lengths:
                sys.exit(f"chain_lengths: chain {chain} is listed twice")
            lengths[chain] = flops

    print(" ".join(f"+length{chain}={lengths[chain]}" for chain in sorted(lengths)))


if __name__ == "__main__":
    main()
