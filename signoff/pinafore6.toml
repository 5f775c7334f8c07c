include = ["signoff/pinafore6.limits.toml", "signoff/pinafore.common.toml", "signoff/pinafore6.sources.toml"]

# as for the other levels, drc without the kit's extra rules, which take the deck over an hour on a die
# of this size
[decks]
extra_rules = false

# modes; capture times scan_en, from the patched copy of its constraints that make pinafore6-src writes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/pinafore6/src/constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# scan, compared in function
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
