# sample port, against smp_clk at its pad
set_input_delay 22.0 -max -clock smp_clk [get_ports {smp_i[*] smp_q[*]}]
set_input_delay 2.0 -min -clock smp_clk [get_ports {smp_i[*] smp_q[*]}]

# smp_clk and clk_core are asynchronous. The FIFO's Gray pointers, the Gray-coded block number and the
# front-end reset handshake cross through two-flop synchronizers, and the FIFO words are held while the
# pointers cross.
# The bound of one core period keeps each crossing well inside a cycle of either clock.
set_max_delay 9.775 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk_core]
set_max_delay 9.775 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks smp_clk]
