set skip_lef 1
set corners $::env(CHECK_CORNER)
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

set side [expr {$::env(CHECK_CORNER) eq "fast" ? "min" : "max"}]
set out [open $::env(CHECK_OUT) w]

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# one line a path: its slack, start and end, its arrival at the end and at the named pin
proc emit {label path_ends {from_pin ""}} {
  global out
  if {[llength $path_ends] == 0} {
    puts $out "$label\tnone"
    return
  }
  # one path a path group comes back; the worst of them counts
  set path_end [lindex $path_ends 0]
  foreach other $path_ends {
    if {[get_property $other slack] < [get_property $path_end slack]} {
      set path_end $other
    }
  }
  set points [get_property $path_end points]
  set end_arrival [get_property [lindex $points end] arrival]
  set from_arrival $end_arrival
  foreach point $points {
    if {[get_full_name [get_property $point pin]] eq $from_pin} {
      set from_arrival [get_property $point arrival]
    }
  }
  puts $out [format "%s\t%.4f\t%s\t%s\t%.4f\t%.4f" $label [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
    $end_arrival $from_arrival]
}

# paths into and out of the new registers
set flops [get_cells -quiet -hierarchical *grid_sum\[*]
puts $out "flops\t[llength $flops]"
if {[llength $flops]} {
  set into [get_pins -of_objects $flops -filter "direction == input"]
  set from [get_pins -of_objects $flops -filter "direction == output"]
  emit into [find_timing_paths -path_delay $side -to $into -group_path_count 1]
  emit from [find_timing_paths -path_delay $side -from $from -group_path_count 1]
  set reads [get_pins -quiet -hierarchical u_core/u_regfile/reg_rdata*/D]
  emit read [find_timing_paths -path_delay $side -from $from -to $reads -group_path_count 1]
}

# every register pin that the edit changed, by its start net where the edit left one
set file [open $::env(CHECK_CHANGED)]
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] instance pin was
  set end [get_pins [escaped $instance/$pin]]
  set net [get_nets -quiet [escaped $was]]
  if {[llength $flops] && [llength $net]} {
    set path_ends [find_timing_paths -path_delay $side -through $net -to $end -group_path_count 1]
    set loads [lmap load [get_pins -of_objects $net -filter "direction == input"] {get_full_name $load}]
    set gate_input ""
    foreach path_end $path_ends {
      foreach point [get_property $path_end points] {
        if {[get_full_name [get_property $point pin]] in $loads} {
          set gate_input [get_full_name [get_property $point pin]]
        }
      }
    }
    emit "changed $instance/$pin" $path_ends $gate_input
  } else {
    emit "changed $instance/$pin" [find_timing_paths -path_delay $side -to $end -group_path_count 1]
  }
}
close $file
close $out
