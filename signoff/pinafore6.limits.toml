kind = "block"
kit = "ihp-sg13g2"

# twice the planned 31,000 standard cells; six bins add under 1,000
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# 2% at 1.25 times the sustained workload's power is 1.6% at its own power
[limits]
ir_drop_pct = 1.6

# The bond pads are the chip's signal ports, on TopMetal2, and ports count in the routing check, so no
# signal top layer is set here. Core signal and clock wires are held to Metal1 to Metal5 by the
# project's own check of the final layout.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

# clocks
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 9.775

[[timing.clock]]
name = "clk_core"
modes = ["shift", "capture"]
period_ns = 40.0

[[timing.clock]]
name = "smp_clk"
modes = ["func", "mbist"]
period_ns = 48.875

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 100.0

# board: every output drives 10 pF
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000.0

# sample port, against smp_clk
[[timing.port]]
name = ["smp_i*", "smp_q*"]
modes = ["func", "mbist"]
input_ns = [2.0, 22.0]

# TAP, against tck
[[timing.port]]
name = ["tms", "tdi"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = "tdo"
modes = ["func", "shift", "capture", "mbist"]
output_ns = [0.0, 45.0]

# scan, against the tester's clk_core
[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 20.0]

# every other timed pin follows the tester's timing in the scan modes
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 20.0]

# throughput: a 1-ms block is processed within its 102,300 core cycles
[[goal]]
figure = "bench_block_cycles"
max = 102300

# outline fixed at the derivative's RTL freeze: 54% utilization gives a die of 4,387 x 2,497 um
[[goal]]
figure = "die_area_um2"
min = 10954339
max = 10954339
