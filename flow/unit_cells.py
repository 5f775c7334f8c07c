import re
import sys
from collections import Counter

netlist = open(sys.argv[1]).read()
top = sys.argv[2] if len(sys.argv) > 2 else "acq_core"

# cells by module, and the modules each module instantiates
modules = {}
for name, body in re.findall(r"^module\s+(\S+?)\s*\(.*?\);(.*?)^endmodule", netlist, re.S | re.M):
    children = []
    cells = Counter()
    for master, instance in re.findall(r"^\s*([A-Za-z_\\]\S*)\s+([A-Za-z_\\]\S*)\s*\(", body, re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        children.append((master, instance))
    modules[name] = children


def leaf_cells(module):
    count = Counter()
    for master, _ in modules.get(module, []):
        if master in modules:
            count += leaf_cells(master)
        elif master.startswith("RM_IHPSG13"):
            count["macros"] += 1
        else:
            count["cells"] += 1
            if re.match(r"sg13g2_(s?dfrbp|dfrbpq|sdfrbpq)", master):
                count["registers"] += 1
    return count


total = Counter()
rows = []
glue = Counter()
for master, instance in modules[top]:
    if master in modules:
        count = leaf_cells(master)
        rows.append((instance.lstrip("\\"), master, count))
    else:
        count = Counter({"cells": 1})
        glue += count
    total += count
rows.append(("(glue)", top, glue))

print(f"{'instance':<24} {'module':<28} {'cells':>7} {'registers':>9} {'macros':>6}")
for instance, master, count in sorted(rows, key=lambda row: -row[2]["cells"]):
    print(f"{instance:<24} {master:<28} {count['cells']:>7} {count['registers']:>9} {count['macros']:>6}")
print(f"{'total':<24} {top:<28} {total['cells']:>7} {total['registers']:>9} {total['macros']:>6}")
