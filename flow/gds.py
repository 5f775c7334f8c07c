import argparse
import os
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--seal", required=True)
parser.add_argument("--no-fill", action="store_true")
arguments = parser.parse_args()

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macros = ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist"]
lefs = [
    f"{kit}/sg13g2_stdcell/lef/sg13g2_tech.lef",
    f"{kit}/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    f"{kit}/sg13g2_io/lef/sg13g2_io.lef",
    f"{platform}/lef/bondpad_70x70.lef",
] + [f"{kit}/sg13g2_sram/lef/{name}.lef" for name in macros]
cell_gds = [
    f"{kit}/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
    f"{kit}/sg13g2_io/gds/sg13g2_io.gds",
    f"{platform}/gds/bondpad_70x70.gds",
] + [f"{kit}/sg13g2_sram/gds/{name}.gds" for name in macros]
for path in lefs + cell_gds + [arguments.def_file, arguments.seal]:
    if not os.path.isfile(path):
        sys.exit(f"gds: missing input {path}")

start = time.time()

# wires, vias and pins from the DEF, cells as LEF outlines for now
config = db.LEFDEFReaderConfiguration()
config.map_file = f"{platform}/sg13g2.map"
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = False
options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

# the outlines give way to the kit's layouts of the same name
library = db.Layout()
for path in cell_gds:
    library.read(path)
replaced = 0
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source = library.cell(cell.name)
    if source is None:
        if cell.parent_cells() and not cell.name.startswith("VIA") and "_VIA" not in cell.name and "via" not in cell.name.lower():
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {missing[:5]}")
print(f"gds: {replaced} cells replaced by their layouts")

# seal ring, flat in the top cell
seal = db.Layout()
seal.read(arguments.seal)
for layer_index in seal.layer_indexes():
    info = seal.get_info(layer_index)
    target = layout.layer(info.layer, info.datatype)
    region = db.Region(seal.top_cell().begin_shapes_rec(layer_index))
    top.shapes(target).insert(region)
seal_box = seal.top_cell().dbbox()
print(f"gds: seal ring {seal_box}")


# wires and vias of the routing: the top cell and the DEF's via cells, not the cells' own layouts
routing_cells = [top.cell_index()] + [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA_")]


def routes(number, datatype=0):
    shapes = top.begin_shapes_rec(layout.layer(number, datatype))
    shapes.unselect_all_cells()
    shapes.select_cells(routing_cells)
    return db.Region(shapes).merged()


def fill(name, number, width, height, space, keepout, area, origin=db.Point(0, 0), step_y=None, datatype=22):
    tile = layout.create_cell(f"fill_{name}")
    target = layout.layer(number, datatype)
    tile.shapes(target).insert(db.Box(0, 0, int(width * 1000), int(height * 1000)))
    holder = layout.create_cell(f"fill_{name}_array")
    step_x = db.Vector(int((width + space) * 1000), 0)
    step_y = db.Vector(0, int((step_y or height + space) * 1000))
    holder.fill_region(area - keepout, tile.cell_index(), tile.bbox(), step_x, step_y, origin, None,
                       db.Vector(), None, db.Box())

    # fill goes into the top cell as plain shapes, since the layout must match the database cell for cell
    # the small squares came out between the 5 nm grid lines of the kit, so every tile is snapped to it
    shapes = db.Region(holder.begin_shapes_rec(target)).snapped(5, 5)
    count = shapes.count()
    top.shapes(target).insert(shapes)
    del shapes
    layout.delete_cell(holder.cell_index())
    layout.delete_cell(tile.cell_index())
    print(f"gds: {name} fill, {count} tiles ({time.time() - start:.0f} s)")


if not arguments.no_fill:
    # fill stays inside the seal ring, off the pads and their bond pads
    inner = db.Region(db.Box(seal_box.to_itype(layout.dbu))).sized(-80000)
    pads = db.Region()
    macro_boxes = db.Region()
    cells = db.Region()
    logic = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        box = db.Region(instance.bbox())
        if name.startswith("sg13g2_IOPad") or name.startswith("sg13g2_Corner") or name.startswith("sg13g2_Filler") or name.startswith("bondpad"):
            pads += box
        elif name.startswith("RM_IHPSG13"):
            macro_boxes += box
        if not name.startswith("VIA") and "via" not in name.lower():
            cells += box
            if not name.startswith("sg13g2_fill_"):
                logic += box
    print(f"gds: outlines of {cells.count()} instances ({time.time() - start:.0f} s)")
    pads.merge()
    macro_boxes.merge()
    cells.merge()
    logic.merge()

    # Metal1 fills the rows between the rails of the filler cells, one 5 x 2 um tile a row, 0.67 um
    # from either rail, so it keeps out of every other cell alone
    rows = [int(y) for y in re.findall(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)", open(arguments.def_file).read(), re.M)]
    if not rows:
        sys.exit("gds: no rows in the DEF")
    keepout = routes(8).sized(500) + pads.sized(2000) + logic.sized(500)
    fill("Metal1", 8, 5.0, 2.0, 0.6, keepout, inner, db.Point(0, min(rows) + 890), 3.78)

    # Metal2 to Metal5: tiles of 2 x 5 um, 0.5 um from any other metal (the rule asks 0.42), and out
    # of the macros, which use Metal2 to Metal4 inside
    metals = [("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
    for index, (name, number) in enumerate(metals):
        keepout = routes(number).sized(500) + pads.sized(2000)
        if index < 3:
            keepout += macro_boxes.sized(2000)
        width, height = (5.0, 2.0) if index % 2 == 0 else (2.0, 5.0)
        fill(name, number, width, height, 0.6, keepout, inner)

        # squares of 1.2 um between dense wires, where the long tiles do not fit
        fill(f"{name}_small", number, 1.2, 1.2, 0.6, keepout + routes(number, 22).sized(600), inner)

    for name, number, width, height in [("TopMetal1", 126, 10.0, 5.0), ("TopMetal2", 134, 5.0, 10.0)]:
        keepout = routes(number).sized(4900) + pads.sized(5000)
        fill(name, number, width, height, 3.0, keepout, inner)

    # active and poly only where no cell stands, clear of the seal ring's own active and well
    base = cells.sized(2000) + routes(1).sized(1100) + routes(31).sized(1500)
    fill("Activ", 1, 3.4, 3.4, 1.6, base, inner)
    fill("GatPoly", 5, 5.0, 1.4, 3.6, base + routes(1, 22).sized(1100), inner)

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(arguments.out, options)
print(f"gds: wrote {arguments.out} in {time.time() - start:.0f} s")
