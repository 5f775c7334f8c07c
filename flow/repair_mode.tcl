set skip_lef 1
set corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(MODE_DB_IN)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dl*}
estimate_parasitics -placement

set report $::env(REPORTS)/7_mode_$::env(MODE).rpt
report_wns -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report

# what the functional repair left in this mode
repair_timing -setup -setup_margin 0.0 -skip_buffer_removal
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report

write_db $::env(MODE_DB_OUT)
write_def [file rootname $::env(MODE_DB_OUT)].def
