import json
import os
import sys

out = sys.argv[1]
for folder in ["skew", "slew", "pad_slew", "missing"]:
    os.makedirs(os.path.join(out, folder), exist_ok=True)
header = "clock\tpin\tkind\tlate_ns\tearly_ns\tslew_ns\n"

# two registers 0.9 ns apart on one clock
with open(os.path.join(out, "skew", "clocks_func_slow.tsv"), "w") as report:
    report.write(header)
    report.write("clk_core\tu_core/a_reg/CLK\tregister/input\t4.100\t3.900\t0.080\n")
    report.write("clk_core\tu_core/b_reg/CLK\tregister/input\t5.000\t4.800\t0.080\n")

# a tree buffer far over the clock-path slew limit of the functional constraints
with open(os.path.join(out, "slew", "clocks_func_slow.tsv"), "w") as report:
    report.write(header)
    report.write("clk_core\tclkbuf_1/A\tbuffer/input\t4.000\t3.800\t0.350\n")
    report.write("clk_core\tu_core/a_reg/CLK\tregister/input\t4.100\t3.900\t0.080\n")

# a clock pad's core-side output over the clock-path slew limit, with the tree under it and the board-facing
# pin, which is not judged, far over
with open(os.path.join(out, "pad_slew", "clocks_func_slow.tsv"), "w") as report:
    report.write(header)
    report.write("clk_core\tu_pad_clk_core/pad\tpad/input\t0.300\t0.220\t0.530\n")
    report.write("clk_core\tu_pad_clk_core/p2c\tpad/output\t0.430\t0.340\t0.205\n")
    report.write("clk_core\tclkbuf_1/A\tbuffer/input\t4.000\t3.800\t0.120\n")
    report.write("clk_core\tu_core/a_reg/CLK\tregister/input\t4.100\t3.900\t0.080\n")


def layout(path, components):
    with open(path, "w") as design:
        design.write("VERSION 5.8 ;\nDESIGN bad ;\nUNITS DISTANCE MICRONS 1000 ;\n")
        design.write("DIEAREA ( 0 0 ) ( 20000 20000 ) ;\n")
        for row in range(4):
            design.write(f"ROW ROW_{row} CoreSite 0 {row * 3780} N DO 20 BY 1 STEP 480 0 ;\n")
        design.write(f"COMPONENTS {len(components)} ;\n")
        for index, (name, master) in enumerate(components):
            design.write(f"    - {name} {master} + PLACED ( {index % 4 * 2400} {index // 4 * 3780} ) N ;\n")
        design.write("END COMPONENTS\nEND DESIGN\n")


# half of the cells are hold buffers
layout(os.path.join(out, "hold.def"), [(f"hold{index}", "sg13g2_buf_1") for index in range(4)]
       + [(f"gate{index}", "sg13g2_nand2_1") for index in range(4)])

# rows of 38 um2 holding 16 flip-flops
layout(os.path.join(out, "crowded.def"), [(f"flop{index}", "sg13g2_sdfrbp_1") for index in range(16)])

# a signal net that climbs to TopMetal1 over a Metal5 jog
with open(os.path.join(out, "top_metal.def"), "w") as design:
    design.write("VERSION 5.8 ;\nDESIGN bad ;\nUNITS DISTANCE MICRONS 1000 ;\n")
    design.write("DIEAREA ( 0 0 ) ( 20000 20000 ) ;\nNETS 2 ;\n")
    design.write("    - inside ( a Y ) ( b A ) + USE SIGNAL\n      + ROUTED Metal2 ( 1000 1000 ) ( * 5000 ) Via2_YX\n"
                 "      NEW Metal3 ( 1000 5000 ) ( 9000 * ) ;\n")
    design.write("    - climbs ( c Y ) ( d A ) + USE SIGNAL\n      + ROUTED Metal5 ( 2000 2000 ) ( 12000 * )\n"
                 "      NEW TopMetal1 ( 12000 2000 ) ( * 15000 ) ;\n")
    design.write("END NETS\nEND DESIGN\n")

with open(os.path.join(out, "ir.json"), "w") as report:
    json.dump({"figures": {"ir_drop_pct": 1.7, "power_mw": 80.0}}, report)
print(f"bad inputs in {out}")
