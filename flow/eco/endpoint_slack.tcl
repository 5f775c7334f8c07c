set skip_lef 1
set corners $::env(CHECK_CORNER)
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# the worst setup path to each listed endpoint pin
set out [open $::env(CHECK_OUT) w]
set file [open $::env(CHECK_ENDPOINTS)]
while {[gets $file endpoint] >= 0} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $endpoint]]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $endpoint]
  }
  set path_ends [find_timing_paths -path_delay max -to $pin -group_path_count 1]
  if {[llength $pin] == 0 || [llength $path_ends] == 0} {
    puts $out "$endpoint\tnone"
    continue
  }
  set path_end [lindex $path_ends 0]
  foreach other $path_ends {
    if {[get_property $other slack] < [get_property $path_end slack]} {
      set path_end $other
    }
  }
  puts $out [format "%s\t%.4f\t%s\t%d" $endpoint [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [llength [get_property $path_end points]]]
}
close $file
close $out
