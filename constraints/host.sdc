# rst_n and the SPI inputs are asynchronous to clk_core and enter through two-flop synchronizers
# (rst_n through reset_sync), so they get a bound of one core period and no hold check. The
# timer starts a bound only at a port with an arrival, so each gets a zero input delay first.
set_input_delay 0.0 -clock clk_core [get_ports {rst_n spi_sclk spi_csn spi_mosi}]
set_max_delay 9.775 -ignore_clock_latency -from [get_ports {rst_n spi_sclk spi_csn spi_mosi}]
set_false_path -hold -from [get_ports {rst_n spi_sclk spi_csn spi_mosi}]

# the host reads spi_miso, irq and busy by level with no clock of its own, so these registered
# outputs get a bound of one core period in place of an output delay.
set_max_delay 9.775 -ignore_clock_latency -to [get_ports {spi_miso irq busy}]
