import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("check", choices=["hold-area", "utilization"])
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--max-hold-share", type=float, default=0.08)
parser.add_argument("--utilization", type=float, default=0.54)
parser.add_argument("--growth", type=float, default=0.02)
arguments = parser.parse_args()

FILL = re.compile(r"^sg13g2_(fill|decap)_")
ROW_HEIGHT = 3.78


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_lef(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                sizes[name] = (float(size.group(1)) * float(size.group(2)), kind.group(1) if kind else "")
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not units or not section or not rows:
        fail(f"{path} has no units, components or rows")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)
    return int(units.group(1)), components, rows


sizes = read_lef(arguments.lef)
dbu, components, rows = read_def(arguments.def_file)
unknown = sorted({master for _, master in components if master not in sizes})
if unknown:
    fail(f"no LEF size for {', '.join(unknown[:5])}")

cell_area = 0.0
hold_area = 0.0
hold_count = 0
macro_area = 0.0
for name, master in components:
    area, kind = sizes[master]
    if kind == "BLOCK":
        macro_area += area
    elif kind == "CORE" and not FILL.match(master):
        cell_area += area
        if re.search(r"(^|/)(hold|observe_hold_)\d+$", name):
            hold_area += area
            hold_count += 1

if arguments.check == "hold-area":
    if cell_area == 0.0:
        fail("no standard cells in the layout")
    share = hold_area / cell_area
    print(f"hold buffers: {hold_count} cells, {hold_area:.0f} of {cell_area:.0f} um2 of standard cells, "
          f"{100 * share:.2f}% (limit {100 * arguments.max_hold_share:.0f}%)")
    if share >= arguments.max_hold_share:
        fail(f"hold buffers take {100 * share:.2f}% of the cell area")
    print("hold area: pass")

if arguments.check == "utilization":
    # the rows span the core from edge to edge, in the channels between the macros too
    left = min(int(x) for x, *_ in rows)
    bottom = min(int(y) for _, y, *_ in rows)
    right = max(int(x) + int(count) * int(step) for x, _, count, _, step, _ in rows)
    top = max(int(y) for _, y, *_ in rows) + ROW_HEIGHT * dbu
    core_area = (right - left) * (top - bottom) / dbu / dbu
    utilization = (cell_area + macro_area) / core_area
    print(f"utilization {100 * utilization:.2f}%: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"core {core_area:.0f} um2 (floorplan {100 * arguments.utilization:.0f}%, "
          f"limit {100 * (arguments.utilization + arguments.growth):.0f}%)")
    if utilization > arguments.utilization + arguments.growth:
        fail(f"utilization {100 * utilization:.2f}% is more than {100 * arguments.growth:.0f} points over the floorplan")
    print("utilization: pass")
