include = ["signoff/pinafore.limits.toml", "signoff/pinafore.common.toml", "signoff/pinafore_grid_sum.sources.toml",
  "signoff/pinafore_grid_sum.frozen.toml", "signoff/pinafore_grid_sum.bounds.toml"]

# as at release 2.0, drc without the kit's extra rules
[decks]
extra_rules = false

# the grid sum's own checks, each on a fault planted as one more patch of the copy: the workload run's
# check that no read of a search is lower than the one before, and the combine bench with its bins in
# a random order against the model's case
[[fault]]
name = "grid_sum_falls"
build = "cp tests/faults/grid_sum_falls.patch eco/grid_sum/zz_grid_sum_falls.patch && make eco-src"
fails = "bench:run/test=workload"

[[fault]]
name = "grid_sum_bin_order"
build = "cp tests/faults/grid_sum_bin_order.patch eco/grid_sum/zz_grid_sum_bin_order.patch"
command = "make eco-combine"
says = "FAIL model case: GRID_SUM"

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

# capture times scan_en, from the patched copy of its constraints that make eco-src writes
[[mode]]
name = "capture"
sdc = ["build/eco/grid_sum/src/constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# scan, compared in function
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
