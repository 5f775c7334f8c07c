set skip_lef 1
set corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(ECO_DB_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

set report $::env(ECO_REPORT)
set flops [get_cells -hierarchical *grid_sum\[*]
set into [get_pins -of_objects $flops -filter "direction == input"]
set from [get_pins -of_objects $flops -filter "direction == output"]

# paths into and out of the new registers, and the design's worst, at placement
report_checks -path_delay max -to $into -group_path_count 3 -fields {fanout} -digits 3 > $report
report_checks -path_delay max -from $from -group_path_count 3 -fields {fanout} -digits 3 >> $report
report_checks -path_delay min -from $from -group_path_count 3 -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -digits 3 >> $report
proc worst {args} {
  set slack 1e9
  foreach path_end [find_timing_paths {*}$args -group_path_count 1] {
    set slack [expr {min($slack, [$path_end slack] * 1e9)}]
  }
  return [format %.3f $slack]
}
set into_slack [worst -path_delay max -to $into]
set from_slack [worst -path_delay max -from $from]
set from_hold [worst -path_delay min -from $from]
puts "eco placed: [llength $flops] new flops, setup into them $into_slack, out of them $from_slack, hold out of them $from_hold"
puts [format "eco placed: design setup %.3f hold %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}] \
  [expr {[sta::worst_slack_cmd min] * 1e9}]]

# the adder's structure must reach the target before any later stage runs
if {min($into_slack, $from_slack) < $::env(ECO_PLACED_MIN)} {
  puts "eco placed: fail, paths of the new flops below $::env(ECO_PLACED_MIN) ns"
  exit 1
}
