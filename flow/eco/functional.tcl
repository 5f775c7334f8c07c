set skip_lef 1
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/eco/common.tcl
read_db $::env(ECO_DB_IN)

set block [ord::get_db_block]
set db [ord::get_db]
set edit [dict create remove {} net {} cell {} connect {}]
set file [open $::env(ECO_EDIT)]
while {[gets $file line] >= 0} {
  set words [split $line " "]
  dict lappend edit [lindex $words 0] [lrange $words 1 end]
}
close $file
index_names $block

# dead cells, and the nets that they leave without a pin
set removed 0
foreach cell [dict get $edit remove] {
  set inst [find_inst [lindex $cell 0]]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  incr removed
  foreach net [lsort -unique $nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    } else {
      touched $net
    }
  }
}
index_names $block

# new nets and cells, as the derivation names them
set added {}
foreach name [dict get $edit net] {
  odb::dbNet_create $block [lindex $name 0]
}
foreach cell [dict get $edit cell] {
  set pins [lassign $cell name master]
  set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [find_net $net]
  }
  lappend added $inst
}

# With start net isolation, the nets of the changed registers' start cones, from their D nets back to the
# registers and ports that launch them, are written out for repair to hold
set cone [dict create]
if {[info exists ::env(ECO_ISOLATE)] && $::env(ECO_ISOLATE) eq "1"} {
  set queue {}
  foreach change [dict get $edit connect] {
    lassign $change name pin net
    lappend queue [[[find_inst $name] findITerm $pin] getNet]
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $cone [$net getName]] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set cone [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || ![catch {clock_pin $inst}] || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  set file [open $::env(ECO_READ_CONE) w]
  foreach name [lsort [dict keys $cone]] {
    puts $file [string map {\\ {}} $name]
  }
  close $file
  puts "eco functional: [dict size $cone] nets in the changed registers' start cones"
}

# changed registers take their new D logic
foreach change [dict get $edit connect] {
  lassign $change name pin net
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  } else {
    touched $old
  }
  $iterm connect [find_net $net]
}
foreach cell $added {
  foreach iterm [$cell getITerms] {
    touched [$iterm getNet]
  }
}

# each new cell goes to the middle of the cells that it connects to, new ones settling over a few rounds
# The register file's new read gates lie among its read wires, where gcell edges went over capacity with
# no free site beside them, so they keep two each side.
place_beside $added

# With start net isolation, a net of those cones that the edit gives two or more loads keeps just one new
# pin: a buffer takes the new loads, so that the paths through the net are barely loaded and its fanout
# stays within the limit.
if {[info exists ::env(ECO_ISOLATE)] && $::env(ECO_ISOLATE) eq "1"} {
  set start_cells [dict create]
  set file [open $::env(ECO_START_CELLS)]
  while {[gets $file name] >= 0} {
    dict set start_cells $name 1
  }
  close $file
  set new_cells [dict create]
  foreach inst $added {
    dict set new_cells $inst 1
  }
  set isolated {}
  set nets [dict create]
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set nets [$iterm getNet] 1
      }
    }
  }
  set buffer_master [$db findMaster sg13g2_buf_1]
  foreach net [dict keys $nets] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[dict exists $new_cells [$iterm getInst]]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || ![dict exists $start_cells [$driver getName]] || [llength $loads] < 2 ||
        ![dict exists $cone [$net getName]]} {
      continue
    }
    set index [llength $isolated]
    set branch [odb::dbNet_create $block eco_isolate_net_$index]
    set buffer [odb::dbInst_create $block $buffer_master eco_isolate_$index]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $branch
    }
    # the buffer goes beside the net's own pin nearest the new loads, so that the net's new route keeps
    # close to its old one
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [center [$iterm getInst]] load_x load_y
      incr sum_x $load_x
      incr sum_y $load_y
    }
    set target_x [expr {$sum_x / [llength $loads]}]
    set target_y [expr {$sum_y / [llength $loads]}]
    set nearest ""
    foreach iterm [$net getITerms] {
      lassign [center [$iterm getInst]] pin_x pin_y
      set distance [expr {abs($pin_x - $target_x) + abs($pin_y - $target_y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest [$iterm getInst]
        set best $distance
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    lassign [$nearest getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    touched $net
    lappend isolated $buffer
  }
  puts "eco functional: [llength $isolated] nets of the start cones isolated from the edit's loads by a buffer"
}
if {[info exists isolated]} {
  lappend added {*}$isolated
}

# With layer separation each read gate goes to the register that it feeds, so that its stubs on the
# lengthened paths' layers are short.
if {[info exists ::env(ECO_GATES_AT_FLOPS)] && $::env(ECO_GATES_AT_FLOPS) eq "1"} {
  set moved 0
  foreach change [dict get $edit connect] {
    lassign $change name pin net
    set flop [find_inst $name]
    foreach iterm [[find_net $net] getITerms] {
      if {[$iterm isOutputSignal] && [lsearch -exact $added [$iterm getInst]] >= 0} {
        lassign [$flop getLocation] x y
        [$iterm getInst] setLocation $x $y
        incr moved
      }
    }
  }
  puts "eco functional: $moved read gates placed at their registers"
}
legalize_new $added {u_core/u_regfile/ 2}

puts [format "eco functional: %d cells added, %d removed" [llength $added] $removed]
check_placement -verbose

write_db $::env(ECO_DB_OUT)
write_def [file rootname $::env(ECO_DB_OUT)].def
