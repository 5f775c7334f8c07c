set skip_lef 1
set corners $::env(CHECK_CORNER)
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

# every pin of the clock networks, walked from the clock ports through pads, buffers, gates and muxes
set passing {^sg13g2_(buf|inv|slgcp|lgcp|mux2|IOPad)}
set seen [dict create]
set inverted [dict create]
set front {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend front [list [get_nets -of_objects $source] 0]
  }
}
while {[llength $front]} {
  set next {}
  foreach item $front {
    lassign $item net parity
    foreach pin [get_pins -of_objects $net] {
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name $pin
      dict set inverted $name $parity
      set inst [get_cells -of_objects $pin]
      if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} {
        continue
      }
      set master [get_property $inst ref_name]
      if {[regexp $passing $master]} {
        set flip [expr {[string match sg13g2_inv* $master] ? !$parity : $parity}]
        foreach output [get_pins -of_objects $inst -filter "direction==output"] {
          dict set seen [get_full_name $output] $output
          dict set inverted [get_full_name $output] $flip
          set load [get_nets -quiet -of_objects $output]
          if {$load ne ""} {
            lappend next [list $load $flip]
          }
        }
      }
    }
  }
  set front $next
}

set out [open $::env(CHECK_OUT) w]
# arrivals of the rising edge at the pin, less the clock edge that it follows
puts $out "clock\tpin\tkind\tlate_ns\tearly_ns\tslew_ns"
set count 0
dict for {name pin} $seen {
  set clocks [get_property $pin clocks]
  if {$clocks eq ""} {
    continue
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[get_property $pin is_register_clock]} {
    set kind [expr {[string match RM_IHPSG13_* $master] ? "macro" : "register"}]
  } elseif {[string match RM_IHPSG13_* $master]} {
    set kind macro
  } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
    set kind gate
  } elseif {[string match sg13g2_mux* $master]} {
    set kind mux
  } elseif {[string match sg13g2_IOPad* $master]} {
    set kind pad
  } elseif {[regexp {^sg13g2_(buf|inv)} $master]} {
    set kind buffer
  } else {
    set kind other
  }
  foreach clock $clocks {
    set edge [expr {[dict get $inverted $name] ? [lindex [$clock waveform] 1] * 1e9 : 0.0}]
    puts $out [format "%s\t%s\t%s/%s\t%.4f\t%.4f\t%.4f" [get_property $clock name] $name $kind \
      [get_property $pin direction] [expr {[get_property $pin arrival_max_rise] - $edge}] \
      [expr {[get_property $pin arrival_min_rise] - $edge}] [get_property $pin slew_max]]
  }
  incr count
}
close $out
puts "clock report: $count clock pins"
