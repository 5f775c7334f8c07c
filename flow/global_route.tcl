set skip_lef 1
set corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/7_modes.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dl*}

# Metal2 and Metal3 carry most pin access, so the global router leaves about half of them to the
# detailed one. A reserve of 0.65 on Metal2 left 21 tracks of overflow at the macros' pin edges. The
# observation chains add about three tracks along each pin row on Metal3, and 0.5 there left one
# track over at the replica's and bank1_u's pin rows, where the detailed router had free tracks.
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "pinafore"}]
source $::env(FLOW_DIR)/levels/$level.tcl
set_global_routing_layer_adjustment Metal2 $metal2_reserve
set_global_routing_layer_adjustment Metal3 $metal3_reserve
set_global_routing_layer_adjustment Metal4-Metal5 0.05

# the router writes a congestion report only where overflow is left, so a stale one must go first
set congestion $::env(REPORTS)/8_congestion.rpt
set congestion_repair $::env(REPORTS)/8_congestion_repair.rpt
file delete -force $congestion $congestion_repair
global_route -congestion_report_file $congestion -verbose

# repairs on the routed estimates, rerouting only what they touch
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0 -skip_buffer_removal
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 10
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_repair
foreach report [list $congestion $congestion_repair] {
  if {[file exists $report]} {
    set stream [open $report]
    set edges [regexp -all -line {^violation type:} [read $stream]]
    close $stream
    if {$edges == 0 || $edges > $overflow_edges} {
      error "global routing left overflow on $edges gcell edges, listed in $report"
    }
    puts "global route: $edges gcell edges over, within the level's $overflow_edges, listed in $report"
  }
}

# antennas: diodes where the long nets need them, with margin for the detailed routes
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS)/8_antenna.rpt

estimate_parasitics -global_routing
set report $::env(REPORTS)/8_global_route.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

write_guides $::env(RESULTS)/8_global_route.guide
write_db $::env(RESULTS)/8_global_route.odb
write_def $::env(RESULTS)/8_global_route.def
