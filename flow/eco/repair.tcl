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
estimate_parasitics -placement

set block [ord::get_db_block]
set mode $::env(ECO_MODE)
set report $::env(REPORTS)/eco_repair_$mode.rpt
puts "eco repair $mode: before"
report_wns -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report

# Repair may touch only what the ECO made: its cells and the nets left without wires. Every other cell
# and net is held for the session, and the start's own flags are put back before the database is written.
set start_cells [dict create]
set file [open $::env(ECO_START_CELLS)]
while {[gets $file name] >= 0} {
  dict set start_cells $name 1
}
close $file
set held [hold_start $start_cells]
set placements [lock_start $start_cells]
puts [format "eco repair %s: %d cells and nets held" $mode [llength $held]]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

repair_design
repair_timing -setup -setup_margin 0.0 -skip_buffer_removal
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 10

foreach object $held {
  $object setDoNotTouch 0
}

# new buffers and resized cells settle among the locked start cells
set free_cells {}
set buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend free_cells $inst
    set master [[$inst getMaster] getName]
    if {![dict exists $before [$inst getName]] && ([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master])} {
      lappend buffers $inst
    }
  }
}

# With track reservation, this run's buffers and inverters are kept out of the read logic's area (the
# cells of the register file on the lengthened paths), so that their wires do not run beside the paths'
# own. Gates that repair rebuilds stay with the read logic that they serve.
if {[info exists ::env(ECO_READ_AREA)] && $::env(ECO_READ_AREA) ne ""} {
  lassign [lindex [read_area $::env(ECO_READ_AREA)] 0] x1 y1 x2 y2
  set units [$block getDbUnitsPerMicron]
  puts [format "eco repair %s: read logic's area %.1f %.1f %.1f %.1f, %d new buffers and inverters kept out" $mode \
    [expr {$x1 / double($units)}] [expr {$y1 / double($units)}] [expr {$x2 / double($units)}] [expr {$y2 / double($units)}] \
    [llength $buffers]]
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  legalize_new $buffers
  odb::dbBlockage_destroy $blockage
  legalize_new [lmap inst $free_cells {expr {$inst in $buffers ? [continue] : $inst}}]
} else {
  legalize_new $free_cells
}
release_start $placements
foreach inst $free_cells {
  foreach iterm [$inst getITerms] {
    touched [$iterm getNet]
  }
}

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "eco repair %s: %d ECO cells, setup %.3f hold %.3f" $mode [llength $free_cells] \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

write_db $::env(ECO_DB_OUT)
write_def [file rootname $::env(ECO_DB_OUT)].def
