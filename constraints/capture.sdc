create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name tck -period 100.0 [get_ports tck]

# scan capture: the tester holds test_mode high and scan_en low, so clk_core also clocks the sample domain
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/board.sdc
source constraints/tester.sdc
source constraints/tap.sdc
