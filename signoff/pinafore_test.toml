include = ["signoff/pinafore.limits.toml", "signoff/pinafore.common.toml", "signoff/pinafore.sources.toml"]

# the four-bin chip's final netlist in test mode, for equiv and rtl alone; the RTL holds the same clock mux,
# reset bypasses and scan output compaction, so both sides run through them
[[inserted]]
hold = { scan_en = 0, test_mode = 1 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
