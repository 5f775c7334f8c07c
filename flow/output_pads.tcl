set corner $::env(OUTPUT_PADS_CORNER)
set corners $corner
set skip_lef 1
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUTPUT_PADS_DB)
set ::clock_tree_built 1
read_sdc $::env(OUTPUT_PADS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(OUTPUT_PADS_SPEF)

# setup at the slow corner, hold at the fast one
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
set timed $::env(OUTPUT_PADS_TIMED)

# load axis of the delay and slew tables of one pin of a cell, inline or from the table's template. This
# range, not the pin's max_capacitance, bounds the table lookup, and on the pads the two are far apart.
proc table_loads {liberty cell pin} {
  set channel [open $liberty]
  set stack {}
  set templates {}
  set loads {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{} $line -> group name]} {
      lappend stack [list $group $name {}]
    } elseif {[regexp {^\s*(variable_\d|index_\d)\s*(?::\s*(\w+)\s*;|\(\s*"([^"]*)"\s*\))} $line -> key word values]} {
      set top [lindex $stack end]
      lset stack end 2 [dict merge [lindex $top 2] [list $key [expr {$word ne "" ? $word : [split [string map {" " ""} $values] ,]}]]]
    }
    foreach close [regexp -all -inline {\}} $line] {
      lassign [lindex $stack end] group name attributes
      set stack [lrange $stack 0 end-1]
      if {$group eq "lu_table_template"} {
        dict set templates $name $attributes
      } elseif {$group in {cell_rise cell_fall rise_transition fall_transition}
                && [lrange [lindex $stack 1] 0 1] eq [list cell $cell] && [lrange [lindex $stack 2] 0 1] eq [list pin $pin]} {
        set template [expr {[dict exists $templates $name] ? [dict get $templates $name] : {}}]
        foreach n {1 2 3} {
          if {[dict exists $template variable_$n] && [dict get $template variable_$n] eq "total_output_net_capacitance"} {
            set axis [dict merge $template $attributes]
            lappend loads {*}[dict get $axis index_$n]
          }
        }
      }
    }
  }
  close $channel
  if {![llength $loads]} {
    error "no load axis for $cell/$pin in $liberty"
  }
  set loads [lsort -real $loads]
  return [list [lindex $loads 0] [lindex $loads end]]
}

# worst path into a port over every path group
proc worst_path {port side} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -to $port -group_path_count 1] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# delay of the pad on that path, derates included
proc pad_delay {end driver} {
  set before ""
  foreach point [get_property $end points] {
    if {[get_property $point pin] eq $driver && $before ne ""} {
      return [expr {[get_property $point arrival] - $before}]
    }
    set before [get_property $point arrival]
  }
  error "the worst path into [get_full_name $driver] does not pass the pad"
}

set outputs {}
foreach port [all_outputs] {
  dict set outputs [get_full_name $port] $port
}

set rows {}
set beyond {}
foreach name [lsort [dict keys $outputs]] {
  set port [dict get $outputs $name]
  set net [get_nets -of_objects $port]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "$name has [llength $driver] drivers"
  }
  set cell [get_property [get_cells -of_objects $driver] liberty_cell]
  set liberty [[$cell liberty_library] filename]
  set key [list $liberty [$cell name] [get_property $driver lib_pin_name]]
  if {![info exists axes($key)]} {
    set axes($key) [table_loads {*}$key]
  }
  lassign $axes($key) table_low table_high
  set load [expr {[sta::Net_capacitance $net [sta::cmd_corner] $side] * 1e12}]
  if {$load > $table_high} {
    lappend beyond $port
  }

  set end [worst_path $port $side]
  if {$end eq ""} {
    dict set rows $name [list - - - - $load $table_low $table_high - [expr {$name in $timed ? "MISSING" : "not timed"}]]
    continue
  }
  set slack [expr {[$end slack] * 1e9}]
  set edge [dict get {^ rise v fall} [$end end_transition]]
  set slew [get_property $driver slew_${side}_$edge]
  set start [get_full_name [get_property $end startpoint]]
  set status [expr {$slack < 0 ? "VIOLATED" : "met"}]
  dict set rows $name [list $slack $slack [pad_delay $end $driver] $slew $load $table_low $table_high $start $status]
}

# the same paths with each load beyond its table held to the table's last index
foreach port $beyond {
  set name [get_full_name $port]
  set net [get_nets -of_objects $port]
  set excess [expr {[lindex [dict get $rows $name] 4] - [lindex [dict get $rows $name] 6]}]
  set_load -pin_load [expr {[sta::port_ext_pin_cap $port $side] * 1e12 - $excess}] $port
  set held [expr {[sta::Net_capacitance $net [sta::cmd_corner] $side] * 1e12}]
  if {abs($held - [lindex [dict get $rows $name] 6]) > 1e-3} {
    error "$name holds $held pF after its load was cut to the table"
  }
}
foreach port $beyond {
  set name [get_full_name $port]
  set end [worst_path $port $side]
  if {$end ne ""} {
    dict set rows $name [lreplace [dict get $rows $name] 1 1 [expr {[$end slack] * 1e9}]]
  }
}

set table [open $::env(OUTPUT_PADS_TABLE) w]
puts $table "$::env(OUTPUT_PADS_MODE) at the $corner corner, $check: slack with the board load (extrapolated past a table's end) and\
 with the load clamped to the table, in ns and pF"
puts $table [format "%-12s %-5s %9s %9s %9s %9s %8s %11s  %-10s %s" \
  pad check slack clamped pad_delay pad_slew load table status startpoint]
set failed 0
dict for {name row} $rows {
  lassign $row slack clamped delay slew load table_low table_high start status
  foreach value {slack clamped delay slew} {
    if {[set $value] ne "-"} {
      set $value [format %.3f [set $value]]
    }
  }
  puts $table [format "%-12s %-5s %9s %9s %9s %9s %8.3f %11s  %-10s %s" $name $check $slack $clamped $delay $slew $load \
    [format %g-%g $table_low $table_high] $status $start]
  if {$status in {VIOLATED MISSING}} {
    incr failed
  }
}
foreach name $timed {
  if {![dict exists $rows $name]} {
    puts $table [format "%-12s %-5s %9s %9s %9s %9s %8s %11s  %-10s" $name $check - - - - - - MISSING]
    incr failed
  }
}
puts $table [expr {$failed ? "result fail" : "result pass"}]
close $table

if {$failed} {
  error "$failed output pads missed or went untimed in $::env(OUTPUT_PADS_MODE) at the $corner corner"
}
