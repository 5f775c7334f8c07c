create_clock -name clk_core -period 9.775 [get_ports clk_core]
create_clock -name smp_clk -period 48.875 [get_ports smp_clk]
create_clock -name tck -period 100.0 [get_ports tck]

# function: test_mode and scan_en are held low, so the clock mux passes smp_clk and the clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# with scan_en low the scan inputs reach only deselected scan-mux inputs
set_case_analysis 0 [get_ports {scan_in[*]}]

source constraints/board.sdc
source constraints/sample.sdc
source constraints/host.sdc
source constraints/tap.sdc

# scan_out is held low by test_mode in function, so it has no path to bound
