set skip_lef 1
set corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(ECO_DB_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dl*}

proc report_slack {report} {
  report_wns -digits 3 >> $report
  report_tns -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
}

set report $::env(REPORTS)/10_eco_$::env(ECO_MODE).rpt
file delete $report

# parasitics extracted at sign-off's RC corners from this database, before the round
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
puts "eco $::env(ECO_MODE): before"
report_slack $report
set setup_before [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_before [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "eco %s: setup %.3f hold %.3f" $::env(ECO_MODE) $setup_before $hold_before]

# only a mode with a miss is touched, and the changed nets are routed again
if {$setup_before < 0.0 || $hold_before < 0.02} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0.0 -skip_buffer_removal
  repair_timing -hold -hold_margin 0.03 -max_buffer_percent 10
  detailed_placement
  global_route -end_incremental
  detailed_route \
    -output_drc $::env(REPORTS)/10_eco_$::env(ECO_MODE)_drc.rpt \
    -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 \
    -droute_end_iter 64 \
    -or_seed 7
}

# slack after a repair counts the changed nets by estimate until the next round extracts them
puts "eco $::env(ECO_MODE): after"
report_checks -path_delay max -group_path_count 5 -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_slack $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "eco %s: setup %.3f hold %.3f" $::env(ECO_MODE) [expr {[sta::worst_slack_cmd max] * 1e9}] \
  [expr {[sta::worst_slack_cmd min] * 1e9}]]

write_db $::env(ECO_DB_OUT)
write_def [file rootname $::env(ECO_DB_OUT)].def
