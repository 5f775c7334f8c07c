# tester, against clk_core: scan ports and every other pin that is not on the TAP. In test mode
# rst_n bypasses the reset synchronizers, so its recovery and removal at every register are timed here.
set_input_delay 16.0 -max -clock clk_core [get_ports {scan_in[*] smp_i[*] smp_q[*] rst_n spi_sclk spi_csn spi_mosi}]
set_input_delay 0.0 -min -clock clk_core [get_ports {scan_in[*] smp_i[*] smp_q[*] rst_n spi_sclk spi_csn spi_mosi}]
set_output_delay 20.0 -max -clock clk_core [get_ports {scan_out[*] spi_miso irq busy}]
set_output_delay 0.0 -min -clock clk_core [get_ports {scan_out[*] spi_miso irq busy}]

# rst_n also clears the TAP's done synchronizer, through the reset synchronizer on tck. The tester holds tck
# and trst_n low in these modes, so the TAP stays in reset, and these paths get one tester period in place of
# the core-to-TCK bound.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks tck]
