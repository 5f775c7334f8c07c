import argparse
import glob
import os
import re
import sys

UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
HALO = 10.0
CHANNEL = 60.0
PAD_RING = 365.0
CHAIN_COUNT = 8
CHAIN_BALANCE = 0.02
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

NORTH_ROW = ["u_cap_u", "u_bank0_u", "u_bank1_u", "u_spec_u", "u_grid0"]
SOUTH_ROW = ["u_cap_l", "u_bank0_l", "u_bank1_l", "u_spec_l", "u_grid1"]
# the middle band's macros of each level from west to east, the last flush with the east core edge and
# each other a channel west of the next, all centred on the band
BANDS = {"pinafore": ["u_replica"], "pinafore6": ["u_grid2", "u_replica"]}
CORRIDOR = 250.0

# signal pads of each side in the order of the plan, west and east from south to north, north and south from west to east
PAD_SIDES = {
    "west": ["smp_clk", "smp_i_3", "smp_i_2", "smp_i_1", "smp_i_0", "smp_q_3", "smp_q_2", "smp_q_1", "smp_q_0"],
    "east": ["clk_core", "rst_n", "spi_sclk", "spi_csn", "spi_mosi", "spi_miso", "irq", "busy"],
    "south": ["tck", "tms", "tdi", "tdo", "trst_n", "scan_in_7", "scan_in_6", "scan_in_5", "scan_in_4",
              "scan_in_3", "scan_in_2", "scan_in_1", "scan_in_0"],
    "north": ["scan_out_7", "scan_out_6", "scan_out_5", "scan_out_4", "scan_out_3", "scan_out_2", "scan_out_1",
              "scan_out_0", "scan_en", "test_mode"],
}
SUPPLY_KINDS = ["vdd", "vss", "iovdd", "iovss"]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+(?:\s+\w+)?)", body)
            pins = []
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                    continue
                for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body):
                    pins.append(tuple(float(value) for value in rect))
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "",
                "pins": pins,
            }
    return masters


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for x, y, orient, count, step in re.findall(
            r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        rows.append((float(x) / units, float(y) / units, int(count) * float(step) / units))
    components = {}
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    for name, master, status, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", section, re.M):
        components[name.replace("\\", "")] = {
            "master": master, "status": status, "x": float(x) / units, "y": float(y) / units, "orient": orient}
    blockages = []
    match = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.S | re.M)
    if match:
        for soft, box in re.findall(r"-\s+PLACEMENT\s*(\+\s*SOFT)?\s*RECT\s*([^;]*)", match.group(0)):
            values = [float(value) / units for value in re.findall(r"-?\d+", box)]
            blockages.append((bool(soft), values))
    layers = set()
    match = re.search(r"^NETS.*?^END NETS", text, re.S | re.M)
    if match:
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", match.group(0)))
    return {"die": die, "rows": rows, "components": components, "blockages": blockages, "layers": layers}


def footprint(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_utilization(design, masters, core, macros, target):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            fail(f"no LEF view of {component['master']} ({name})")
            continue
        if master["class"].startswith("CORE") and not re.match(r"sg13g2_(fill|decap)", component["master"]):
            cell_area += master["width"] * master["height"]
    macro_area = sum(masters[component["master"]]["width"] * masters[component["master"]]["height"]
                     for component in macros.values())
    utilization = (cell_area + macro_area) / core_area
    print(f"utilization {utilization:.4f}: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    if target and abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"utilization {utilization:.4f} is not within {UTILIZATION_TOLERANCE} of {UTILIZATION}")


def check_pad_ring(design, masters, core):
    die = design["die"]
    for side, gap in (("west", core[0] - die[0]), ("south", core[1] - die[1]),
                      ("east", die[2] - core[2]), ("north", die[3] - core[3])):
        if abs(gap - PAD_RING) > 5.0:
            fail(f"{side} pad ring is {gap:.2f} um deep, not {PAD_RING} um")
    pads = {}
    for name, component in design["components"].items():
        if name.startswith("u_pad_"):
            box = footprint(component, masters[component["master"]])
            middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            distances = {"west": middle[0] - die[0], "east": die[2] - middle[0],
                         "south": middle[1] - die[1], "north": die[3] - middle[1]}
            side = min(distances, key=distances.get)
            along = middle[1] if side in ("west", "east") else middle[0]
            pads.setdefault(side, []).append((along, name[len("u_pad_"):], box))
    corners = [name for name, component in design["components"].items() if component["master"] == "sg13g2_Corner"]
    if len(corners) != 4:
        fail(f"{len(corners)} corner cells, not 4")
    supplies = {kind: 0 for kind in SUPPLY_KINDS}
    for side, signals in PAD_SIDES.items():
        placed = sorted(pads.get(side, []))
        if len(placed) != 16:
            fail(f"{side} side holds {len(placed)} pads, not 16")
        order = [name for _, name, _ in placed if name.split("_")[0] not in SUPPLY_KINDS]
        if order != signals:
            fail(f"{side} side signal pads are {order}, not {signals}")
        kinds = [name.split("_")[0] for _, name, _ in placed if name.split("_")[0] in SUPPLY_KINDS]
        for kind in kinds:
            supplies[kind] += 1
        for kind in ("vdd", "vss"):
            if kind not in kinds:
                fail(f"{side} side has no core {kind} pad")
        for (_, first, box), (_, second, next_box) in zip(placed, placed[1:]):
            if first.split("_")[0] in SUPPLY_KINDS and second.split("_")[0] in SUPPLY_KINDS:
                gap = next_box[1] - box[3] if side in ("west", "east") else next_box[0] - box[2]
                if gap < 1.0:
                    fail(f"supply pads {first} and {second} abut without a filler")
    for kind, count in supplies.items():
        if count != 6:
            fail(f"{count} {kind} pads, not 6")


def check_macros(design, masters, core, macros, band):
    boxes = {wrapper: footprint(component, masters[component["master"]]) for wrapper, component in macros.items()}
    for row, expected, edge in ((NORTH_ROW, "N", 3), (SOUTH_ROW, "FS", 1)):
        present = [wrapper for wrapper in row if wrapper in macros]
        if present != row:
            fail(f"macro row {row} found as {present}")
            continue
        xs = [boxes[wrapper][0] for wrapper in row]
        if xs != sorted(xs):
            fail(f"macro row {row} is not in order from west to east")
        if abs(boxes[row[0]][0] - core[0]) > 0.01:
            fail(f"{row[0]} is not flush with the west core edge")
        for wrapper in row:
            if macros[wrapper]["orient"] != expected:
                fail(f"{wrapper} is placed {macros[wrapper]['orient']}, not {expected}")
            if abs(boxes[wrapper][edge] - core[edge]) > 0.01:
                fail(f"{wrapper} is not flush with the core edge")
        for first, second in zip(row, row[1:]):
            channel = boxes[second][0] - boxes[first][2]
            if abs(channel - CHANNEL) > 0.01:
                fail(f"channel between {first} and {second} is {channel:.2f} um, not {CHANNEL} um")
    east = core[2]
    for wrapper in reversed(band):
        if wrapper not in macros:
            fail(f"no {wrapper} macro in the band")
            continue
        box = boxes[wrapper]
        if macros[wrapper]["orient"] != "N":
            fail(f"{wrapper} is placed {macros[wrapper]['orient']}, not N")
        if abs(box[2] - east) > 0.01:
            fail(f"{wrapper} is not {'flush with the east core edge' if east == core[2] else 'a channel west of the next band macro'}")
        if abs((box[1] + box[3]) / 2 - (core[1] + core[3]) / 2) > 5.0:
            fail(f"{wrapper} is not centred on the middle band")
        corridor = min((max(other[1] - box[3], box[1] - other[3]) for name, other in boxes.items()
                        if name not in band and max(other[0] - box[2], box[0] - other[2]) < 0), default=None)
        if corridor is None or corridor < CORRIDOR:
            fail(f"{wrapper}: corridor of {corridor} um to the macro rows, under {CORRIDOR} um")
        else:
            print(f"{wrapper}: corridors of {corridor:.2f} um at least")
        east = box[0] - CHANNEL
    extra = sorted(set(macros) - set(NORTH_ROW) - set(SOUTH_ROW) - set(band))
    if extra:
        fail(f"macros outside the plan's rows and band: {extra}")
    wrappers = list(boxes)
    for index, first in enumerate(wrappers):
        box = boxes[first]
        if box[0] < core[0] - 0.01 or box[1] < core[1] - 0.01 or box[2] > core[2] + 0.01 or box[3] > core[3] + 0.01:
            fail(f"{first} lies outside the core")
        if macros[first]["status"] != "FIXED":
            fail(f"{first} is not fixed")
        for second in wrappers[index + 1:]:
            other = boxes[second]
            if box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]:
                fail(f"{first} overlaps {second}")

    # signal pins must face the middle band
    middle = (core[1] + core[3]) / 2
    for wrapper, component in macros.items():
        master = masters[component["master"]]
        pins = master["pins"]
        if not pins:
            fail(f"{wrapper}: no signal pins in the LEF view")
            continue
        local = sum((rect[1] + rect[3]) / 2 for rect in pins) / len(pins)
        height = master["height"]
        placed = component["y"] + (height - local if component["orient"] in ("FS", "S") else local)
        centre = component["y"] + height / 2
        if wrapper in band:
            continue
        if (placed - centre) * (middle - centre) <= 0:
            fail(f"{wrapper}: signal pins face away from the middle band")


def check_keepouts(design, masters, macros, legal, band):
    boxes = [footprint(component, masters[component["master"]]) for component in macros.values()]
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if not legal or master is None or not master["class"].startswith("CORE"):
            continue
        box = footprint(component, master)
        for macro in boxes:
            if (box[0] < macro[2] + HALO - 0.01 and macro[0] - HALO + 0.01 < box[2]
                    and box[1] < macro[3] + HALO - 0.01 and macro[1] - HALO + 0.01 < box[3]):
                fail(f"{name} lies within the {HALO} um halo of a macro")
                break
    soft = [values for is_soft, values in design["blockages"] if is_soft]
    rows = {}
    for wrapper, component in macros.items():
        for side, row in (("north", NORTH_ROW), ("south", SOUTH_ROW), ("band", band)):
            if wrapper in row:
                rows.setdefault(side, []).append(footprint(component, masters[component["master"]]))
    for side, row in rows.items():
        row.sort()
        for first, second in zip(row, row[1:]):
            covered = any(values[0] <= first[2] + 0.01 and values[2] >= second[0] - 0.01 for values in soft)
            if not covered:
                fail(f"{side} channel at x {first[2]:.2f} has no soft placement blockage")


def check_chains(path, design):
    scan_cells = {name for name, component in design["components"].items()
                  if re.match(r"sg13g2_sdfrbpq?_\d$", component["master"])}
    chains = []
    listed = set()
    current = None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            current = {"name": words[1], "cells": [], "lines": []}
            chains.append(current)
        elif words[0] in ("cell", "lockup"):
            current["lines"].append(words)
            if words[0] == "cell":
                current["cells"].append(words[1])
                listed.add(words[1].replace("\\", ""))
    if len(chains) != CHAIN_COUNT:
        fail(f"{len(chains)} scan chains, not {CHAIN_COUNT}")
    lengths = [len(chain["cells"]) for chain in chains]
    if lengths and max(lengths) > (1 + CHAIN_BALANCE) * min(lengths):
        fail(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {CHAIN_BALANCE:.0%}")
    missing = scan_cells - listed
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    for chain in chains:
        previous = None
        for words in chain["lines"]:
            if words[0] == "cell":
                if previous is not None and previous[0] == "cell" and previous[2] != words[2]:
                    fail(f"chain {chain['name']} passes from {previous[2]} to {words[2]} without a lockup latch")
            previous = words
    print(f"scan chains: {len(chains)}, {min(lengths, default=0)} to {max(lengths, default=0)} cells")


def check_layers(flow_dir, design):
    settings = []
    for path in sorted(glob.glob(os.path.join(flow_dir, "**", "*.tcl"), recursive=True)):
        for low, high in re.findall(r"set_routing_layers\s+.*?-signal\s+(\S+)-(\S+)", open(path).read()):
            settings.append((os.path.basename(path), low, high))
    if not settings:
        fail("no set_routing_layers in the flow")
    for path, low, high in settings:
        if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
            fail(f"{path} routes signals on {low} to {high}, outside Metal1 to Metal5")
    extra = design["layers"] - set(SIGNAL_LAYERS)
    if extra:
        fail(f"signal wires on {sorted(extra)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--global-placement", action="store_true",
                        help="cells are not legalized yet, so the halos are checked on the rows alone")
    parser.add_argument("--routed", action="store_true",
                        help="a routed layout, whose utilization the layout check holds to its limit in place of the placement target")
    parser.add_argument("--flow", default=os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--level", choices=sorted(BANDS), default=os.environ.get("LEVEL", "pinafore"),
                        help="the level whose band is checked (default: LEVEL, else pinafore)")
    arguments = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
            os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef"),
            os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "bondpad_70x70.lef")]
    lefs += glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_*_1024x*_c2_bm_bist.lef"))
    masters = read_lef(lefs)
    design = read_def(arguments.def_file)

    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] for row in rows), max(row[1] for row in rows) + 3.78)

    macros = {}
    for name, component in design["components"].items():
        if component["master"].startswith("RM_IHPSG13_") and name.endswith("/u_macro"):
            macros[name.split("/")[-2].split(".")[-1]] = component

    check_utilization(design, masters, core, macros, not arguments.routed)
    check_pad_ring(design, masters, core)
    check_macros(design, masters, core, macros, BANDS[arguments.level])
    check_keepouts(design, masters, macros, not arguments.global_placement, BANDS[arguments.level])
    if arguments.chains:
        check_chains(arguments.chains, design)
    check_layers(arguments.flow, design)

    if failures:
        print(f"floorplan check: {len(failures)} failures")
        sys.exit(1)
    print("floorplan check: pass")


main()
