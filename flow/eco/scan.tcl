set skip_lef 1
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/eco/common.tcl
read_db $::env(ECO_DB_IN)

set block [ord::get_db_block]
index_names $block

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate|clkbuf)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^sg13g2_(inv|clkinv)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the net that reaches a pin through buffers, delay cells and pairs of inverters alone
proc source_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {![is_inverter $inst]} {
      break
    }
    set before [driver_of [[$inst findITerm A] getNet]]
    if {$before eq "" || ![is_inverter [$before getInst]]} {
      break
    }
    set net [[[$before getInst] findITerm A] getNet]
  }
  return $net
}

# buffers left with no load, back to the first one that still drives something
proc sweep {net} {
  global removed_cells
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    set driver [driver_of $net]
    if {$loads > 0 || $driver eq "" || !([is_buffer [$driver getInst]] || [is_inverter [$driver getInst]])} {
      return
    }
    set inst [$driver getInst]
    set next [[$inst findITerm A] getNet]
    lappend removed_cells "[string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    touched $next
    set net $next
  }
}

# the buffers from a net down to the one pin that they serve alone, nearest the pin last
proc chain_to {iterm} {
  set buffers {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getITerms]] == 2} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      break
    }
    set buffers [linsert $buffers 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $buffers
}

set removed_cells {}
set moved 0
set reused 0
set file [open $::env(ECO_CHAINS)]
set chains {}
while {[gets $file line] >= 0} {
  set words [split [string trim $line] " "]
  switch -- [lindex $words 0] {
    chain {
      set chain [lindex $words 1]
      dict set chains $chain {}
    }
    cell -
    lockup {
      dict lappend chains $chain $words
    }
  }
}
close $file

# every scan pin and the source that the listing gives it
set wanted {}
dict for {chain items} $chains {
  set source [[[find_inst u_pad_scan_in_$chain] findITerm p2c] getNet]
  foreach item $items {
    set inst [find_inst [lindex $item 1]]
    set pin [expr {[lindex $item 0] eq "lockup" ? "D" : "SCD"}]
    lappend wanted [list [$inst findITerm $pin] $source]
    set source [output_net $inst Q]
  }
  lappend wanted [list [[find_inst u_core/u_scan_gate$chain/u_cell] findITerm A] $source]
}

# Pins whose source changes leave their buffer chains, which hold the shift paths' hold padding. A pin
# takes over a freed chain from its new source where there is one (a moved cut takes the scan input's
# chain with it), else its own chain with the head moved to the new source, else a plain wire.
set freed {}
set pending {}
set left_nets {}
foreach entry $wanted {
  lassign $entry iterm source
  if {[source_of $iterm] eq $source} {
    continue
  }
  set buffers [chain_to $iterm]
  set old [$iterm getNet]
  $iterm disconnect
  touched $old
  if {[llength $buffers]} {
    dict set freed $old [list [source_of [[lindex $buffers 0] findITerm A]] $buffers]
  } else {
    touched $old
  }
  lappend pending [list $iterm $source $old]
  if {$old ne "NULL"} {
    lappend left_nets [$old getName]
  }
  incr moved
}
set direct {}
foreach entry $pending {
  lassign $entry iterm source old
  set taken ""
  dict for {end chain} $freed {
    if {[lindex $chain 0] eq $source} {
      set taken $end
      break
    }
  }
  if {$taken ne ""} {
    $iterm connect $taken
    dict unset freed $taken
    incr reused
  } else {
    lappend direct $entry
  }
}
foreach entry $direct {
  lassign $entry iterm source old
  if {[dict exists $freed $old]} {
    set head [[lindex [dict get $freed $old] 1 0] findITerm A]
    set left [$head getNet]
    touched $left
    $head disconnect
    $head connect $source
    touched $source
    sweep $left
    $iterm connect $old
    dict unset freed $old
    incr reused
  } else {
    $iterm connect $source
    touched $source
  }
}
dict for {end chain} $freed {
  sweep $end
}
foreach name $left_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    sweep $net
  }
}

set report [open $::env(REPORTS)/eco_scan_removed.txt w]
foreach cell $removed_cells {
  puts $report $cell
}
close $report
puts [format "eco scan: %d scan pins moved, %d of them onto a kept buffer chain, %d buffers removed" \
  $moved $reused [llength $removed_cells]]

write_db $::env(ECO_DB_OUT)
write_def [file rootname $::env(ECO_DB_OUT)].def
