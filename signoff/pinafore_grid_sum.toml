include = ["signoff/pinafore.limits.toml", "signoff/pinafore.common.toml", "signoff/pinafore_grid_sum.sources.toml",
  "signoff/pinafore_grid_sum.frozen.toml", "signoff/pinafore_grid_sum.bounds.toml"]

# as at release 2.0, drc without the kit's extra rules
[decks]
extra_rules = false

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
