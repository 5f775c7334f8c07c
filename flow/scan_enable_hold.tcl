set skip_lef 1
set corners $::env(SCAN_ENABLE_CORNER)
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(SCAN_ENABLE_DB)
read_sdc $::env(SCAN_ENABLE_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# wires estimated from placement, or a routed layout's extraction
if {[info exists ::env(SCAN_ENABLE_SPEF)]} {
  read_spef $::env(SCAN_ENABLE_SPEF)
} else {
  estimate_parasitics -placement
}

# worst hold and setup from scan_en in capture mode, with the tree built and wires estimated
set paths [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 1]
if {[llength $paths] == 0} {
  error "scan enable: no timed path from scan_en"
}
set hold [get_property [lindex $paths 0] slack]
set paths [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 1]
set setup [get_property [lindex $paths 0] slack]
puts [format "scan enable %s: hold %.3f ns, setup %.3f ns" $corners $hold $setup]
if {[info exists ::env(SCAN_ENABLE_HOLD_MIN)] && $hold < $::env(SCAN_ENABLE_HOLD_MIN)} {
  error [format "scan enable %s: hold %.3f ns is under %.3f ns" $corners $hold $::env(SCAN_ENABLE_HOLD_MIN)]
}
