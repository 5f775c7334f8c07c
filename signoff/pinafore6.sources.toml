# the six-bin derivative: revision B's sources with the derivative's patches, its synthesis and its layout
design = "derivative/pinafore6/design.json"

# a layout copied aside can be judged with -D layout=FOLDER
[vars]
layout = "build/pinafore6/flow"

[files]
synth = "$layout/synth/pinafore_chip.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# the memory test with one stuck cell in three macro models
[[extra_bench]]
top = "pinafore_tb"
files = ["build/pinafore6/src/tb/spi_host.sv", "build/pinafore6/src/tb/tap_host.sv",
  "build/pinafore6/src/tb/pinafore_tb.sv", "tests/faulty_macros.sv"]
plusargs = ["+test=mbist_fault", "+test=mbist_reset"]
