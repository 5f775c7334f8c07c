include = ["signoff/pinafore.limits.toml", "signoff/pinafore.common.toml", "signoff/pinafore_grid_sum.frozen.toml"]

# revision B: the patched sources, their synthesis and the ECO's layout
design = "eco/grid_sum/design.json"

[vars]
layout = "build/eco/grid_sum/flow"

[files]
synth = "build/eco/grid_sum/synth/pinafore_chip.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# as at release 2.0, drc without the kit's extra rules
[decks]
extra_rules = false

# the memory test with one stuck cell in three macro models
[[extra_bench]]
top = "pinafore_tb"
files = ["build/eco/grid_sum/src/tb/spi_host.sv", "build/eco/grid_sum/src/tb/tap_host.sv",
  "build/eco/grid_sum/src/tb/pinafore_tb.sv", "tests/faulty_macros.sv"]
plusargs = ["+test=mbist_fault"]


# bounds stated before the signed-off run: the derivation's 517 cells, one clock leaf buffer and a third
# more for repair; its 200 dead cells and 60 scan path buffers that the restitch frees; no start cell moves
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "cells_removed"
max = 260

[[goal]]
figure = "cells_moved"
max = 0
