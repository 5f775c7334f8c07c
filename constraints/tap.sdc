# test access port, against tck
set_input_delay 40.0 -max -clock tck [get_ports {tms tdi}]
set_input_delay 0.0 -min -clock tck [get_ports {tms tdi}]

# tdo changes on the falling edge of tck, and the tester strobes it on the next falling edge
set_output_delay 45.0 -max -clock tck -clock_fall [get_ports tdo]
set_output_delay 0.0 -min -clock tck -clock_fall [get_ports tdo]

# trst_n resets the TAP asynchronously, and is released while tms is high, so it gets a bound and no
# removal check. The bound needs an arrival at the port, hence the zero input delay.
set_input_delay 0.0 -clock tck [get_ports trst_n]
set_max_delay 9.775 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# tck and clk_core are asynchronous. The memory test request and done cross through two-flop
# synchronizers, and the result bits are stable before done rises.
set_max_delay 9.775 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
set_max_delay 9.775 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
