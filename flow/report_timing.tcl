set skip_lef 1
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/6_place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl

# slow corner with 5% on-chip variation, clocks still ideal
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

set report $::env(REPORTS)/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# enables of the root clock gates, which sit at the trunk end and see the whole path before them
report_checks -path_delay max -to [get_pins u_core/u_cg_*/u_cell/GATE] -group_path_count 4 -digits 3 >> $report
