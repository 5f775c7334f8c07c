# revision B: the patched sources, their synthesis and the ECO's layout
design = "eco/grid_sum/design.json"

[vars]
layout = "build/eco/grid_sum/flow"

[files]
synth = "build/eco/grid_sum/synth/pinafore_chip.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# the memory test with one stuck cell in three macro models
[[extra_bench]]
top = "pinafore_tb"
files = ["build/eco/grid_sum/src/tb/spi_host.sv", "build/eco/grid_sum/src/tb/tap_host.sv",
  "build/eco/grid_sum/src/tb/pinafore_tb.sv", "tests/faulty_macros.sv"]
plusargs = ["+test=mbist_fault"]
