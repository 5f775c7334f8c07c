#!/usr/bin/env python3
"""Free neighbour tracks of the victims' wires, as routing obstructions of one wire's width.

Reads the DEF that goes into the ECO's incremental route, in which only nets that the ECO left alone
still have wires, and writes one line an obstruction: layer and box in DEF units.
"""

import argparse
import collections
import re
import sys

PITCH = {"Metal2": 480, "Metal3": 420, "Metal4": 480, "Metal5": 420}
# Metal2 is where the new cells' pins are reached from, so its tracks are left free by default
RESERVED = ["Metal3", "Metal4", "Metal5"]
WIDTH = {"Metal2": 200, "Metal3": 200, "Metal4": 200, "Metal5": 200}
HORIZONTAL = {"Metal3", "Metal5"}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
# half the side of a via's landing pad, and the shortest stretch worth reserving
VIA_HALF = 250
SHORTEST = 400


def tokens_of(text):
    return re.findall(r"\(|\)|[^\s()]+", text)


def shapes(text):
    """Wires (layer, direction, position, low, high) and vias (lower layer, x, y) of one net."""
    wires = []
    vias = []
    tokens = tokens_of(text)
    index = 0
    layer = None
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = tokens[index + 1]
            last = None
            index += 2
            # a special wire gives its width next
            if index < len(tokens) and tokens[index].isdigit():
                index += 1
            continue
        if token == "(" and layer is not None:
            x_text, y_text = tokens[index + 1], tokens[index + 2]
            end = tokens.index(")", index)
            x = last[0] if x_text == "*" else int(x_text)
            y = last[1] if y_text == "*" else int(y_text)
            if last is not None and (x, y) != last:
                if y == last[1]:
                    wires.append((layer, "h", y, min(x, last[0]), max(x, last[0])))
                elif x == last[0]:
                    wires.append((layer, "v", x, min(y, last[1]), max(y, last[1])))
            last = (x, y)
            index = end + 1
            continue
        if token == "RECT" and last is not None:
            # a patch of metal given by its corners' offsets from the last point
            end = tokens.index(")", index)
            left, bottom, right, top = (int(value) for value in tokens[index + 2:end])
            if layer in HORIZONTAL:
                wires.append((layer, "h", last[1] + (bottom + top) // 2, last[0] + left, last[0] + right))
            else:
                wires.append((layer, "v", last[0] + (left + right) // 2, last[1] + bottom, last[1] + top))
            index = end + 1
            continue
        if layer is not None and last is not None and (token.startswith("Via") or token.startswith("TopVia")):
            vias.append((layer, last[0], last[1]))
        index += 1
    return wires, vias


def read_def(path):
    nets = {}
    with open(path) as def_file:
        section = None
        name = None
        text = []
        for line in def_file:
            if line.startswith("SPECIALNETS "):
                section = "special"
                continue
            if line.startswith("NETS "):
                section = "signal"
                continue
            if line.startswith("END SPECIALNETS") or line.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = (section, stripped.split()[1].replace("\\", ""))
                text = [stripped]
            elif name is not None:
                text.append(stripped)
            if name is not None and stripped.endswith(";"):
                nets[name] = shapes(" ".join(text))
                name = None
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--victims", required=True, help="nets whose neighbour tracks are reserved, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--layers", nargs="+", default=RESERVED, choices=sorted(PITCH))
    args = parser.parse_args()

    victims = {line.strip() for line in open(args.victims) if line.strip()}
    nets = read_def(args.def_file)
    signal = {name for kind, name in nets if kind == "signal"}
    unknown = victims - signal
    if unknown:
        sys.exit(f"reserve: {len(unknown)} victims are not in the DEF, such as {sorted(unknown)[0]}")

    # every track's occupied stretches, from all wires and via pads of every net
    occupied = collections.defaultdict(list)
    for (kind, name), (wires, vias) in nets.items():
        for layer, direction, position, low, high in wires:
            if layer not in PITCH:
                continue
            pitch = PITCH[layer]
            if (direction == "h") == (layer in HORIZONTAL):
                track = round(position / pitch)
                near = (track - 1, track, track + 1) if position % pitch else (track,)
                for each in near:
                    occupied[(layer, each)].append((low - VIA_HALF, high + VIA_HALF, name))
            else:
                # a jog across the layer's direction takes a point of every track that it crosses
                for each in range((low - VIA_HALF) // pitch, (high + VIA_HALF) // pitch + 2):
                    if low - VIA_HALF <= each * pitch <= high + VIA_HALF:
                        occupied[(layer, each)].append((position - 2 * VIA_HALF, position + 2 * VIA_HALF, name))
        for lower, x, y in vias:
            for layer in (lower, LAYERS[LAYERS.index(lower) + 1] if lower in LAYERS[:-1] else None):
                if layer not in PITCH:
                    continue
                along, across = (x, y) if layer in HORIZONTAL else (y, x)
                track = round(across / PITCH[layer])
                occupied[(layer, track)].append((along - 2 * VIA_HALF, along + 2 * VIA_HALF, name))

    reserved = []
    wanted = 0
    for name in sorted(victims):
        wires, _ = nets[("signal", name)]
        if not wires:
            continue
        for layer, direction, position, low, high in wires:
            if layer not in args.layers or (direction == "h") != (layer in HORIZONTAL):
                continue
            track = round(position / PITCH[layer])
            for side in (track - 1, track + 1):
                wanted += high - low
                # the stretch of the segment that no other shape takes on that track
                free = [(low, high)]
                for start, end, owner in occupied.get((layer, side), []):
                    if owner == name:
                        continue
                    next_free = []
                    for free_low, free_high in free:
                        if end <= free_low or start >= free_high:
                            next_free.append((free_low, free_high))
                            continue
                        if start > free_low:
                            next_free.append((free_low, start))
                        if end < free_high:
                            next_free.append((end, free_high))
                    free = next_free
                for free_low, free_high in free:
                    if free_high - free_low < SHORTEST:
                        continue
                    centre = side * PITCH[layer]
                    half = WIDTH[layer] // 2
                    if layer in HORIZONTAL:
                        box = (free_low, centre - half, free_high, centre + half)
                    else:
                        box = (centre - half, free_low, centre + half, free_high)
                    reserved.append((layer, name) + box)

    with open(args.out, "w") as out:
        for layer, name, x1, y1, x2, y2 in reserved:
            out.write(f"{layer}\t{x1}\t{y1}\t{x2}\t{y2}\t{name}\n")
    length = collections.Counter()
    for layer, name, x1, y1, x2, y2 in reserved:
        length[layer] += max(x2 - x1, y2 - y1) / 1000.0
    print(f"reserve: {len(victims)} victims, {len(reserved)} obstructions, "
          f"{sum(length.values()):.0f} of {wanted / 1000.0:.0f} um of neighbour track "
          + " ".join(f"{layer} {um:.0f} um" for layer, um in sorted(length.items())))


if __name__ == "__main__":
    main()
