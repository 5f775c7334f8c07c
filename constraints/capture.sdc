create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name tck -period 100.0 [get_ports tck]

# scan capture: the tester holds test_mode high, so clk_core also clocks the sample domain. test_mode
# changes only with the clocks stopped, while scan_en falls and rises again around each capture and is timed.
set_case_analysis 1 [get_ports test_mode]

source constraints/board.sdc
source constraints/tester.sdc
source constraints/tap.sdc

# scan enable, with the scan inputs' budget against clk_core
set_input_delay 16.0 -max -clock clk_core [get_ports scan_en]
set_input_delay 0.0 -min -clock clk_core [get_ports scan_en]
