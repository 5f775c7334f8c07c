set_units -time ns -capacitance pF

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# the SRAMs' input hold grows with the slew at their clock pins, so the whole clk_core tree is held to 0.2 ns
set_max_transition -clock_path 0.2 [get_clocks clk_core]
