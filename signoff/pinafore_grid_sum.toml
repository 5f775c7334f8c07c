include = ["signoff/pinafore.limits.toml", "signoff/pinafore.common.toml", "signoff/pinafore_grid_sum.frozen.toml",
  "signoff/pinafore_grid_sum.bounds.toml"]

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


# cells added and removed are bounded by the derivation's own edit (the included bounds); no start cell
# moves, and the edit must leave release 2.0's worst paths as they were
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.80

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# scan, compared in function
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
