#!/usr/bin/env python3
"""The two adjacent routing layers that the victims' wires use least inside the read logic's area."""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from reserve_tracks import read_def  # noqa: E402

RANGES = [("Metal2", "Metal3"), ("Metal3", "Metal4"), ("Metal4", "Metal5")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--victims", required=True)
    parser.add_argument("--box", type=int, nargs=4, required=True, help="the area in DEF units")
    args = parser.parse_args()

    x1, y1, x2, y2 = args.box
    victims = {line.strip() for line in open(args.victims) if line.strip()}
    nets = read_def(args.def_file)
    length = collections.Counter({layer: 0.0 for pair in RANGES for layer in pair})
    for (kind, name), (wires, _) in nets.items():
        if kind != "signal" or name not in victims:
            continue
        for layer, direction, position, low, high in wires:
            if layer not in length:
                continue
            if direction == "h":
                inside = y1 <= position <= y2
                low, high = max(low, x1), min(high, x2)
            else:
                inside = x1 <= position <= x2
                low, high = max(low, y1), min(high, y2)
            if inside and high > low:
                length[layer] += (high - low) / 1000.0
    best = min(RANGES, key=lambda pair: length[pair[0]] + length[pair[1]])
    print(f"{best[0]}-{best[1]} " + " ".join(f"{layer}={length[layer]:.0f}um" for layer in sorted(length)))


if __name__ == "__main__":
    main()
