set skip_lef 1
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/scan_rules.tcl
read_db $::env(CHAIN_DB)
set ::clock_tree_built 1
read_sdc $::env(CHAIN_SDC)

set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# the scan data path may hold hold buffers, and pairs of inverters, between two elements
proc data_source {iterm} {
  set inverted 0
  set driver [driver_of $iterm]
  while {$driver ne "" && [regexp {^sg13g2_(buf|dlygate|inv)_} [[[$driver getInst] getMaster] getName] -> kind]} {
    if {$kind eq "inv"} {
      set inverted [expr {!$inverted}]
    }
    set driver [driver_of [[$driver getInst] findITerm A]]
  }
  return [list $driver $inverted]
}

# clock cells from a clock pin up to its pad or the clock mux, nearest first, each with the inversions
# between it and the pin
proc clock_path {iterm} {
  set cells {}
  set inverted 0
  set driver [driver_of $iterm]
  while {$driver ne ""} {
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^sg13g2_(s?lgcp|mux2|IOPad)} $master]} {
      lappend cells [list $driver $inverted]
      if {![regexp {lgcp} $master]} {
        break
      }
      set driver [driver_of [[$driver getInst] findITerm CLK]]
      continue
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      fail "clock path through [pin_name $driver] ($master)"
      break
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    }
    set driver [driver_of [[$driver getInst] findITerm A]]
  }
  return $cells
}

proc clock_domain {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set names {}
  if {$pin ne ""} {
    foreach clock [get_property $pin clocks] {
      lappend names [get_name $clock]
    }
  }
  if {$names eq ""} {
    fail "no clock reaches [pin_name $iterm]"
    return none
  }
  return [join [lsort $names] ,]
}

proc port_pad {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return ""
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# instances by their names without escapes, as the chain list gives them
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

# the stitched order
set file [open $::env(CHAIN_LIST)]
set chains [dict create]
foreach line [split [read $file] \n] {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    chain {
      lassign $fields - chain scan_in scan_out cells lockups
      dict set chains $chain [dict create scan_in $scan_in scan_out $scan_out cells $cells lockups $lockups elements {}]
    }
    cell - lockup {
      dict with chains $chain {
        lappend elements $fields
      }
    }
    "" - "#" {}
    default {
      fail "unread line in $::env(CHAIN_LIST): $line"
    }
  }
}
close $file
if {[dict size $chains] == 0} {
  fail "no chains in $::env(CHAIN_LIST)"
}

# root branches as the stitch step drew them, by clock_root of the scan rules
set root_names [dict create]
dict for {chain entry} $chains {
  foreach element [dict get $entry elements] {
    lassign $element kind name
    if {$kind eq "cell" && [dict exists $by_name $name]} {
      dict set root_names [lindex [clock_root [dict get $by_name $name]] 0] 1
    }
  }
}

file mkdir $::env(CHAIN_DIR)
set branches [dict create]
foreach chain [lsort -integer [dict keys $chains]] {
  dict with chains $chain {}
  set lines {}
  set flops 0
  set latches 0

  # the chain starts at its scan input pad
  set pad [port_pad $scan_in]
  if {$pad eq ""} {
    fail "chain $chain: no pad on $scan_in"
    continue
  }
  set previous [$pad findITerm p2c]
  foreach element $elements {
    lassign $element kind name
    if {![dict exists $by_name $name]} {
      fail "chain $chain: $name is not in the layout"
      continue
    }
    set inst [dict get $by_name $name]
    if {$kind eq "cell"} {
      set data SCD
      set clock CLK
    } else {
      set data D
      set clock GATE_N
    }
    if {[$inst findITerm $data] eq "NULL" || [$inst findITerm $clock] eq "NULL"} {
      fail "chain $chain: $name ([[$inst getMaster] getName]) has no $data or $clock pin"
      continue
    }
    lassign [data_source [$inst findITerm $data]] source inverted
    if {$source ne $previous || $inverted} {
      set found [expr {$source eq "" ? "nothing" : [pin_name $source]}]
      fail "chain $chain: $name/$data is driven from $found, not from [pin_name $previous]"
    }
    set previous [$inst findITerm Q]

    # root branch, the unit clock gate under it if any, and the clock edge at the pin
    set root ""
    set gate -
    foreach step [clock_path [$inst findITerm $clock]] {
      lassign $step driver inverted
      if {[dict exists $root_names [[$driver getInst] getName]]} {
        set root [pin_name $driver]
        break
      }
      if {$gate eq "-"} {
        set gate [pin_name $driver]
      }
    }
    if {$root eq ""} {
      fail "chain $chain: no root branch behind $name/$clock"
      continue
    }
    set domain [clock_domain [$inst findITerm $clock]]
    if {$kind eq "cell"} {
      incr flops
      set branch [lindex $element 2]
      set edge [expr {$inverted ? "fall" : "rise"}]
      if {[dict exists $branches $branch] && [dict get $branches $branch] ne "$root $edge"} {
        fail "chain $chain: $name hangs on $root $edge, and branch $branch on [dict get $branches $branch]"
      }
      dict set branches $branch "$root $edge"
      lappend lines "cell $flops $name $domain $branch $root $gate $edge"
    } else {
      incr latches
      lassign $element - - before after
      if {![dict exists $branches $before] || [lindex [dict get $branches $before] 0] ne $root} {
        fail "chain $chain: lockup $name hangs on $root, not on branch $before"
      }
      set open [expr {$inverted ? "high" : "low"}]
      lappend lines "lockup $name $domain $before $after $root $gate $open"
    }
  }

  # and ends, through its output gate, at its scan output pad
  set pad [port_pad $scan_out]
  if {$pad eq ""} {
    fail "chain $chain: no pad on $scan_out"
    continue
  }
  lassign [data_source [$pad findITerm c2p]] gate inverted
  set reached 0
  if {$gate ne "" && !$inverted} {
    foreach input [[$gate getInst] getITerms] {
      if {[$input isInputSignal] && [data_source $input] eq [list $previous 0]} {
        set reached 1
      }
    }
  }
  if {!$reached} {
    fail "chain $chain: $scan_out is not reached from [pin_name $previous]"
  }
  if {$flops != $cells || $latches != $lockups} {
    fail "chain $chain: $flops flops and $latches lockup latches, where the list has $cells and $lockups"
  }

  set file [open $::env(CHAIN_DIR)/chain_$chain.txt w]
  puts $file "# cell: position, instance, clock, branch, root pin, unit gate pin, edge"
  puts $file "# lockup: instance, clock, branch before, branch after, root pin, unit gate pin, open phase"
  puts $file "chain $chain"
  puts $file "scan_in $scan_in"
  puts $file "scan_out $scan_out"
  puts $file "length $flops"
  puts $file "lockup_latches $latches"
  puts $file [join $lines \n]
  close $file
  puts "chain $chain: $scan_in to $scan_out, $flops flops, $latches lockup latches"
}

dict for {branch root} $branches {
  puts "branch $branch: $root"
}
if {$failures > 0} {
  error "$failures faults in the chain definitions"
}
