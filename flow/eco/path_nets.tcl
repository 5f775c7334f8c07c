set skip_lef 1
set corners slow
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# the worst setup path through each changed register pin's start net, one line a net along it
set out [open $::env(CHECK_OUT) w]
set file [open $::env(CHECK_CHANGED)]
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] instance pin was
  set end [escaped $instance/$pin]
  set net [get_nets -quiet [escaped $was]]
  if {[llength $net]} {
    set path_ends [find_timing_paths -path_delay max -through $net -to [get_pins $end] -group_path_count 1]
  } else {
    set path_ends [find_timing_paths -path_delay max -to [get_pins $end] -group_path_count 1]
  }
  if {[llength $path_ends] == 0} {
    puts $out "$instance/$pin\tnone"
    continue
  }
  set previous ""
  foreach point [get_property [lindex $path_ends 0] points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {[llength $net] && [get_full_name $net] ne $previous} {
      set previous [get_full_name $net]
      puts $out "$instance/$pin\t$previous"
    }
  }
}
close $file
close $out
