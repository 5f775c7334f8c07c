#!/usr/bin/env python3
"""Coupling of the start paths that the ECO lengthens, against release 2.0's layout.

For every net on each lengthened path the report gives its capacitance in both sign-off extractions,
whether its pins changed, and each neighbour whose coupling to it rose, with the layer and the
length that their wires run side by side on adjacent tracks.
"""

import argparse
import collections
import re
import sys

# preferred direction and track pitch in DEF units (Metal1 to Metal5)
PITCH = {"Metal1": 420, "Metal2": 480, "Metal3": 420, "Metal4": 480, "Metal5": 420}
HORIZONTAL = {"Metal1", "Metal3", "Metal5"}


def read_spef(path, wanted):
    """Capacitance of the wanted nets in pF: total, to ground and to each neighbour; pins by instance."""
    names = {}
    with open(path) as spef:
        in_map = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*D_NET") or line.startswith("*PORTS") or line.startswith("*POWER_NETS") \
                        or line.startswith("*GROUND_NETS"):
                    break
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1].replace("\\", "")
    nets = {}
    pin_net = {}
    scale = 1.0
    current = None
    current_index = None
    current_name = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit]
            elif line.startswith("*D_NET"):
                _, index, total = line.split()
                name = names.get(index, index)
                current_name = name
                section = "pins only"
                if name not in wanted:
                    current = None
                    continue
                current = {"total": float(total) * scale, "ground": 0.0, "coupling": collections.Counter(),
                           "pins": set()}
                current_index = index
                nets[name] = current
                section = None
            elif current is None:
                if section == "pins only" and line.startswith("*I"):
                    pin_net[line.split()[1]] = current_name
                continue
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END"):
                section = None
            elif section == "conn" and line.startswith("*I"):
                pin_net[line.split()[1]] = current_name
                index, _, pin = line.split()[1].rpartition(":")
                current["pins"].add((names.get(index, index), pin))
            elif section == "conn" and line.startswith("*P"):
                current["pins"].add(("port", names.get(line.split()[1], line.split()[1])))
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    current["ground"] += float(fields[2]) * scale
                elif len(fields) == 4:
                    other = fields[2] if fields[1].split(":")[0] == current_index else fields[1]
                    current["coupling"][other] += float(fields[3]) * scale

    # a neighbour's node is a wire node (net:number) or a cell pin (instance:pin) on its net
    for net in nets.values():
        coupling = collections.Counter()
        for node, value in net["coupling"].items():
            if node in pin_net:
                coupling[pin_net[node]] += value
            else:
                index = node.split(":")[0]
                coupling[names.get(index, index)] += value
        net["coupling"] = coupling
    return nets


def read_wires(path, wanted):
    """Routed segments of the wanted nets: layer, fixed coordinate, span start and end (DEF units)."""
    wires = collections.defaultdict(list)
    with open(path) as def_file:
        in_nets = False
        name = None
        text = []
        for line in def_file:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                text = [stripped]
            elif name is not None:
                text.append(stripped)
            if name is not None and stripped.endswith(";"):
                if name in wanted:
                    wires[name] = segments(" ".join(text))
                name = None
    return wires


def segments(text):
    result = []
    for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", text)[1:]:
        fields = part.split()
        if not fields or fields[0] not in PITCH:
            continue
        layer = fields[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part)
        last = None
        for x_text, y_text in points:
            x = last[0] if x_text == "*" else int(x_text)
            y = last[1] if y_text == "*" else int(y_text)
            if last is not None and (x, y) != last:
                if y == last[1]:
                    result.append((layer, "h", y, min(x, last[0]), max(x, last[0])))
                elif x == last[0]:
                    result.append((layer, "v", x, min(y, last[1]), max(y, last[1])))
            last = (x, y)
    return result


def parallel(first, second):
    """Length in um and layers where two nets run on adjacent tracks of one layer."""
    length = collections.Counter()
    for layer, direction, position, low, high in first:
        for other_layer, other_direction, other_position, other_low, other_high in second:
            if other_layer != layer or other_direction != direction:
                continue
            if abs(other_position - position) > 1.5 * PITCH[layer]:
                continue
            overlap = min(high, other_high) - max(low, other_low)
            if overlap > 0:
                length[layer] += overlap / 1000.0
    return length


def read_paths(path):
    paths = collections.OrderedDict()
    with open(path) as file:
        for line in file:
            end, net = line.rstrip("\n").split("\t")
            paths.setdefault(end, [])
            if net != "none":
                paths[end].append(net)
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", required=True, help="nets along each lengthened path in the ECO's layout")
    parser.add_argument("--spef", required=True, help="sign-off's slow-corner SPEF of the ECO's layout")
    parser.add_argument("--start-spef", required=True, help="the same of release 2.0's layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--min-ff", type=float, default=0.1, help="smallest rise of coupling to report")
    parser.add_argument("--victims", help="write the unchanged start nets whose coupling rose, one a line")
    args = parser.parse_args()

    paths = read_paths(args.paths)
    lost = [end for end, nets in paths.items() if not nets]
    if lost or not paths:
        sys.exit(f"no path found into {len(lost)} of {len(paths)} changed pins, such as {lost[0] if lost else 'any'}")
    path_nets = {net for nets in paths.values() for net in nets}
    new = read_spef(args.spef, path_nets)
    start = read_spef(args.start_spef, path_nets)
    missing = [net for net in path_nets if net not in new]
    if missing:
        sys.exit(f"no parasitics in the ECO's SPEF for {len(missing)} path nets, such as {missing[0]}")

    # neighbours whose coupling rose, and the wires of both sides
    rises = {}
    neighbours = set()
    for net in path_nets:
        was = start.get(net, {"coupling": collections.Counter()})["coupling"]
        rise = {other: (value - was.get(other, 0.0)) * 1000.0 for other, value in new[net]["coupling"].items()}
        rise = {other: value for other, value in rise.items() if value >= args.min_ff}
        rises[net] = rise
        neighbours.update(rise)
    neighbour_new = read_spef(args.spef, neighbours)
    neighbour_start = read_spef(args.start_spef, neighbours)
    wires = read_wires(args.def_file, path_nets | neighbours)
    start_wires = read_wires(args.start_def, path_nets)

    def status(net, in_start):
        if net not in in_start:
            return "new"
        if net in new and net in start and new[net]["pins"] != start[net]["pins"]:
            return "pins changed"
        if net in start_wires and sorted(start_wires[net]) != sorted(wires.get(net, [])):
            return "rerouted"
        return "unchanged"

    victims = set()
    totals = collections.Counter()
    summary = collections.Counter()
    by_layer = collections.Counter()
    print("coupling of the lengthened start paths, ECO against release 2.0 (sign-off extraction, slow corner)")
    for end, nets in paths.items():
        print(f"\n{end}")
        print(f"  {'net':44s} {'state':12s} {'fF now':>7s} {'was':>7s} {'coupling':>9s} {'was':>7s}")
        growth = collections.Counter()
        for net in nets:
            now = new[net]
            was = start.get(net)
            state = status(net, start)
            growth[state] += (now["total"] - (was["total"] if was else 0.0)) * 1000
            was_total = f"{was['total'] * 1000:7.2f}" if was else "      -"
            was_coupling = f"{sum(was['coupling'].values()) * 1000:7.2f}" if was else "      -"
            print(f"  {net:44s} {state:12s} {now['total'] * 1000:7.2f} {was_total} "
                  f"{sum(now['coupling'].values()) * 1000:9.2f} {was_coupling}")
            for other, value in sorted(rises[net].items(), key=lambda item: -item[1]):
                if other not in neighbour_start:
                    other_state = "new"
                elif neighbour_new[other]["pins"] != neighbour_start[other]["pins"]:
                    other_state = "pins changed"
                else:
                    other_state = "start"
                length = parallel(wires.get(net, []), wires.get(other, []))
                layers = " ".join(f"{layer} {um:.1f} um" for layer, um in sorted(length.items())) or "no adjacent run"
                print(f"    + {value:5.2f} fF from {other} ({other_state}): {layers}")
                if state == "unchanged":
                    summary[other_state] += value
                    for layer, um in length.items():
                        by_layer[layer] += um
            if state == "unchanged" and sum(rises[net].values()) >= args.min_ff:
                victims.add(net)
        print("  capacitance added: " + ", ".join(f"{value:+.2f} fF on {state} nets" for state, value in sorted(growth.items())))
        for state, value in growth.items():
            totals[state] += value

    print("\nsummary")
    print(f"  lengthened paths: {len(paths)}; nets on them: {len(path_nets)}")
    print(f"  unchanged start nets whose coupling rose by {args.min_ff} fF or more: {len(victims)}")
    for state, value in sorted(totals.items()):
        print(f"  capacitance added over all paths on {state} nets: {value:+.1f} fF (a net counted once a path)")
    for kind, value in sorted(summary.items()):
        print(f"  rise on unchanged start nets from {kind} neighbours: {value:.2f} fF (counted once a path)")
    for layer, um in sorted(by_layer.items()):
        print(f"  adjacent runs beside unchanged start nets on {layer}: {um:.1f} um")
    if args.victims:
        with open(args.victims, "w") as file:
            for net in sorted(victims):
                file.write(net + "\n")


if __name__ == "__main__":
    main()
