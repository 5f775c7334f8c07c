#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import pinafore_model as model

GRID_SCALE = 20


def path_output(rng):
    """y of one path and bin: a fifth of the parts large enough to saturate a cell, the rest small or zero."""
    kind = rng.random((2, model.POINTS))
    large = rng.integers(1024, 32768, (2, model.POINTS))
    small = rng.integers(0, 48, (2, model.POINTS))
    magnitude = np.where(kind < 0.2, large, np.where(kind < 0.75, small, 0))
    sign = rng.choice([-1, 1], (2, model.POINTS))
    value = np.clip(sign * magnitude, -32768, 32767)
    return value[0], value[1]


def pack(yr, yi, n):
    return (int(yi[n]) & 0xFFFF) << 16 | (int(yr[n]) & 0xFFFF)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--bins", type=int, default=6)
    parser.add_argument("--blocks", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    # exponents from 8 to 12 give shifts h = G - 2e from +4 to -4
    correlations = []
    for _ in range(args.blocks):
        bins = []
        for _ in range(args.bins):
            paths = []
            for _ in range(2):
                yr, yi = path_output(rng)
                paths.append((yr, yi, int(rng.integers(8, 13))))
            bins.append(paths)
        correlations.append(bins)

    grid = model.accumulate(correlations, GRID_SCALE, bins=args.bins)
    grid_sum = model.bin_grid_sums(grid)[-1]
    peak = model.peak_register(*model.peak_search(grid))
    saturated = np.count_nonzero(grid == model.GRID_MAX) / grid.size
    assert grid_sum == int(grid.sum()) < 1 << model.GRID_SUM_BITS
    if args.bins > 4:
        assert grid_sum >> 29 & 1, "the case must set GRID_SUM bit 29"
    assert 0.5 < saturated < 0.99 and np.count_nonzero((grid > 0) & (grid < model.GRID_MAX)) > 100

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stream.hex"), "w") as out:
        for bins in correlations:
            for paths in bins:
                (ur, ui, _), (lr, li, _) = paths
                for k in range(model.HALF):
                    for yr, yi, n in ((ur, ui, k), (ur, ui, k + model.HALF), (lr, li, k), (lr, li, k + model.HALF)):
                        out.write(f"{pack(yr, yi, n):08x}\n")
    with open(os.path.join(args.out, "exponents.hex"), "w") as out:
        for bins in correlations:
            for paths in bins:
                out.writelines(f"{shifts:02x}\n" for _, _, shifts in paths)
    with open(os.path.join(args.out, "grid.hex"), "w") as out:
        for words in model.grid_words(grid):
            out.writelines(f"{word:016x}\n" for word in words)
    with open(os.path.join(args.out, "results.hex"), "w") as out:
        out.writelines(f"{value:08x}\n" for value in (args.bins, args.blocks, GRID_SCALE, peak, grid_sum))
    print(f"case {args.out}: {args.bins} bins, {args.blocks} blocks, GRID_SUM 0x{grid_sum:08x}, "
          f"PEAK 0x{peak:08x}, {100 * saturated:.1f}% of cells saturated")


if __name__ == "__main__":
    main()
