# the sources and the layout of the four-bin chip
design = "design.json"

# a layout copied aside can be judged with -D layout=FOLDER
[vars]
layout = "build/flow"

[files]
synth = "$layout/synth/pinafore_chip.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# the memory test with one stuck cell in three macro models, and its report across rst_n
[[extra_bench]]
top = "pinafore_tb"
files = ["tb/spi_host.sv", "tb/tap_host.sv", "tb/pinafore_tb.sv", "tests/faulty_macros.sv"]
plusargs = ["+test=mbist_fault", "+test=mbist_reset"]
