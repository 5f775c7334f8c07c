import argparse
import itertools
import re
import sys


def read_chains(path):
    chains = {}
    header = None
    for line in open(path):
        if line.startswith("#") or not line.strip():
            if line.startswith("#"):
                header = line
            continue
        words = line.split()
        if words[0] == "chain":
            chain = int(words[1])
            chains[chain] = {"ports": words[2:4], "items": []}
        elif words[0] in ("cell", "lockup"):
            chains[chain]["items"].append(words)
        else:
            sys.exit(f"restitch: cannot read {line.strip()!r} in {path}")
    return header, chains


def read_locations(path):
    locations = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                locations[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return locations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="the start's chain listing")
    parser.add_argument("--def", dest="layout", required=True, help="the layout with the new flops placed")
    parser.add_argument("--edit", required=True, help="the derivation's edit, which names the new flops")
    parser.add_argument("--branch", default="ck_grid")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header, chains = read_chains(args.chains)
    locations = read_locations(args.layout)
    new_flops = [line.split()[1] for line in open(args.edit) if line.startswith("cell ") and line.split()[2].startswith("sg13g2_sdf")]

    def cells(chain):
        return [item for item in chains[chain]["items"] if item[0] == "cell"]

    def distance(first, second):
        (x1, y1), (x2, y2) = locations[first], locations[second]
        return abs(x1 - x2) + abs(y1 - y2)

    # The chains are pieces of one stitch order, in which each branch is one run. The order of the
    # pieces is the one that keeps every branch in one run, with the shortest jumps between pieces.
    best = None
    for order in itertools.permutations(sorted(chains)):
        branches = []
        for chain in order:
            for item in cells(chain):
                if not branches or branches[-1] != item[2]:
                    branches.append(item[2])
        if len(branches) != len(set(branches)):
            continue
        jump = sum(distance(cells(first)[-1][1], cells(second)[0][1]) for first, second in zip(order, order[1:]))
        if best is None or jump < best[0]:
            best = (jump, order)
    if best is None:
        sys.exit("restitch: no order of the chains keeps each branch in one run")
    order = best[1]

    sequence = []
    for chain in order:
        sequence += [(item[1], item[2]) for item in cells(chain)]
    lockups = {}
    for chain in order:
        previous = None
        for item in chains[chain]["items"]:
            if item[0] == "lockup":
                lockups[previous] = item
            else:
                previous = item[1]

    # each new flop follows the nearest flop of its branch, never ahead of the branch's first
    members = [name for name, branch in sequence if branch == args.branch]
    if not members:
        sys.exit(f"restitch: no flop of {args.branch} in the chains")
    after = {}
    for flop in new_flops:
        if flop not in locations:
            sys.exit(f"restitch: {flop} is not placed in {args.layout}")
        nearest = min(members, key=lambda member: distance(member, flop))
        after.setdefault(nearest, []).append(flop)
    grown = []
    for name, branch in sequence:
        grown.append((name, branch))
        for flop in sorted(after.get(name, []), key=lambda flop: distance(name, flop)):
            grown.append((flop, args.branch))

    # the same number of pieces, cut as the first stitch cut them, each to the chain that it fed before
    total = len(grown)
    count = len(order)
    pieces = []
    start = 0
    for index in range(count):
        end = (index + 1) * total // count
        pieces.append(grown[start:end])
        start = end
    for index in range(1, count):
        if pieces[index - 1][-1][1] != pieces[index][0][1]:
            sys.exit(f"restitch: the cut ahead of {pieces[index][0][0]} falls on a change of branch, where a lockup latch stands")

    lines = [header.rstrip("\n")] if header else []
    lengths = []
    for chain in sorted(chains):
        piece = pieces[order.index(chain)]
        listing = []
        for position, (name, branch) in enumerate(piece):
            if position and piece[position - 1][1] != branch:
                lockup = lockups.get(piece[position - 1][0])
                if lockup is None or lockup[3] != branch:
                    sys.exit(f"restitch: no lockup latch of the start between {piece[position - 1][0]} and {name}")
                listing.append("  " + " ".join(lockup))
            listing.append(f"  cell {name} {branch}")
        latches = sum(line.startswith("  lockup") for line in listing)
        ports = chains[chain]["ports"]
        lines.append(f"chain {chain} {ports[0]} {ports[1]} {len(piece)} {latches}")
        lines += listing
        lengths.append(len(piece))
    open(args.out, "w").write("\n".join(lines) + "\n")
    used = sum(line.startswith("  lockup") for line in lines)
    print(f"restitch: pieces in the order {' '.join(str(chain) for chain in order)}, {len(new_flops)} flops added, "
          f"{total} in {count} chains of {min(lengths)} to {max(lengths)}, {used} of {len(lockups)} lockup latches")
    if used != len(lockups):
        sys.exit("restitch: a lockup latch of the start is left out")


if __name__ == "__main__":
    main()
