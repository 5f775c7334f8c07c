set skip_lef 1
set corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/eco/common.tcl
read_db $::env(ECO_DB_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dl*}

set block [ord::get_db_block]
set mode $::env(ECO_MODE)
set report $::env(REPORTS)/eco_timing_$mode.rpt
file delete $report

# parasitics extracted at sign-off's RC corners from this database
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set setup_before [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_before [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "eco timing %s: setup %.3f hold %.3f" $mode $setup_before $hold_before]
report_checks -path_delay max -group_path_count 5 -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# A mode with less than 0.1 ns of setup slack or 0.02 ns of hold slack is repaired on the ECO's own cells
# and nets, and the changed nets are routed again. The accumulator is about 30 gates deep, and sign-off's
# own extraction read release 2.0's worst path 15 ps below the flow's, so setup is given 0.15 ns.
if {$setup_before < 0.1 || $hold_before < 0.02} {
  set start_cells [dict create]
  set file [open $::env(ECO_START_CELLS)]
  while {[gets $file name] >= 0} {
    dict set start_cells $name 1
  }
  close $file
  global_route -start_incremental
  set held [hold_start $start_cells]
  set placements [lock_start $start_cells]
  repair_timing -setup -setup_margin 0.15 -skip_buffer_removal
  repair_timing -hold -hold_margin 0.03 -max_buffer_percent 10
  foreach object $held {
    $object setDoNotTouch 0
  }
  set free_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
      lappend free_cells $inst
    }
  }
  legalize_new $free_cells
  release_start $placements
  global_route -end_incremental
  detailed_route \
    -output_drc $::env(REPORTS)/eco_timing_${mode}_drc.rpt \
    -bottom_routing_layer Metal2 \
    -top_routing_layer Metal5 \
    -droute_end_iter 64 \
    -or_seed 7
  puts [format "eco timing %s: repaired, setup %.3f hold %.3f by estimate for the changed nets" $mode \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
}

write_db $::env(ECO_DB_OUT)
write_def [file rootname $::env(ECO_DB_OUT)].def
