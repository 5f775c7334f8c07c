include = ["signoff/pinafore.limits.toml", "signoff/pinafore.common.toml", "signoff/pinafore.sources.toml"]

# the kit's extra rules take the deck over an hour on this 10 mm2 die, and a release leaves them out too;
# signoff/pinafore-extra-rules.toml runs drc with them
[decks]
extra_rules = false

# the grid sum's own checks, each on a planted fault: the workload run's check that no read of a search
# is lower than the one before, and the combine bench with its bins in a random order against the model's
# case
[[fault]]
name = "grid_sum_falls"
patch = "tests/faults/grid_sum_falls.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "grid_sum_bin_order"
patch = "tests/faults/grid_sum_bin_order.patch"
command = "make combine"
says = "FAIL model case: GRID_SUM"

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
