# names as the netlists write them, without the escapes that the database keeps
proc index_names {block} {
  global eco_insts eco_nets
  set eco_insts [dict create]
  set eco_nets [dict create]
  foreach inst [$block getInsts] {
    dict set eco_insts [string map {\\ {}} [$inst getName]] $inst
  }
  foreach net [$block getNets] {
    dict set eco_nets [string map {\\ {}} [$net getName]] $net
  }
}

proc find_inst {name} {
  global eco_insts
  if {![dict exists $eco_insts $name]} {
    error "eco: no instance $name"
  }
  return [dict get $eco_insts $name]
}

proc find_net {name} {
  global eco_nets
  set block [ord::get_db_block]
  if {[dict exists $eco_nets $name]} {
    return [dict get $eco_nets $name]
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  dict set eco_nets $name $net
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc unit_of {inst} {
  set name [string map {\\ {}} [$inst getName]]
  return [string range $name 0 [string last / $name]]
}

# New cells go to the mean of the placed cells on their nets, new neighbours counted once placed. Only
# neighbours of the cell's own unit count where it has any, so that a register read by another unit
# stays with its own logic.
proc place_beside {cells} {
  set placed [dict create]
  for {set round 0} {$round < 6} {incr round} {
    foreach inst $cells {
      set unit [unit_of $inst]
      foreach own {1 0} {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
          }
          # clock, reset and scan enable say nothing of where the logic belongs
          if {[lsearch -exact {CLK RESET_B SCE SCD} [[$iterm getMTerm] getName]] >= 0 || [llength [$net getITerms]] > 24} {
            continue
          }
          foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ($own && [unit_of $neighbour] ne $unit)} {
              continue
            }
            if {[lsearch -exact $cells $neighbour] >= 0 && ![dict exists $placed $neighbour]} {
              continue
            }
            lassign [center $neighbour] x y
            incr sum_x $x
            incr sum_y $y
            incr count
          }
        }
        if {$count > 0} {
          break
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
        dict set placed $inst 1
      }
    }
  }
  foreach inst $cells {
    if {![dict exists $placed $inst]} {
      error "eco: [$inst getName] connects to no placed cell"
    }
  }
}

# only the given cells may move: every other cell is locked while the placer legalizes; spread gives the
# free sites kept each side of the new gates of a unit, by unit
proc legalize_new {cells {spread {}}} {
  set block [ord::get_db_block]
  set status [dict create]
  set new [dict create]
  foreach inst $cells {
    dict set new $inst 1
  }
  foreach inst [$block getInsts] {
    if {![dict exists $new $inst]} {
      dict set status $inst [$inst getPlacementStatus]
      if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  set targets [dict create]
  foreach inst $cells {
    dict set targets $inst [$inst getLocation]
  }

  # free sites beside the new gates of a crowded unit keep them open to the wires that reach them; flops
  # go without, to stay near their clock leaves
  set padded {}
  foreach inst $cells {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set sites 0
    dict for {unit count} $spread {
      if {[string match $unit* [unit_of $inst]]} {
        set sites $count
      }
    }
    dict lappend padded $sites [$inst getName]
  }
  dict for {sites names} $padded {
    if {$sites > 0} {
      set_placement_padding -instances [get_cells $names] -left $sites -right $sites
    }
  }
  detailed_placement
  dict for {sites names} $padded {
    if {$sites > 0} {
      set_placement_padding -instances [get_cells $names] -left 0 -right 0
    }
  }
  dict for {inst placement} $status {
    $inst setPlacementStatus $placement
  }

  # how far the placer had to go from each target
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set worst 0.0
  set sum 0.0
  set far 0
  dict for {inst target} $targets {
    lassign $target x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($units)}]
    set sum [expr {$sum + $distance}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > 20.0} {
      incr far
    }
  }
  puts [format "eco legalize: %d cells, mean move %.1f um, worst %.1f um, %d over 20 um" \
    [dict size $targets] [expr {$sum / max(1, [dict size $targets])}] $worst $far]
}

# a net whose pins change loses its wires, and the route stage routes every net left without them
proc touched {net} {
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# every start cell and routed net is held, so that repair works on the ECO's own alone; with start net
# isolation the nets of the changed registers' start cones are held too, routed or not, so that repair
# neither buffers nor rebuilds them
proc hold_start {start_cells} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set victims [dict create]
  if {[info exists ::env(ECO_ISOLATE)] && $::env(ECO_ISOLATE) eq "1"} {
    set file [open $::env(ECO_READ_CONE)]
    while {[gets $file name] >= 0} {
      dict set victims $name 1
    }
    close $file
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL" || [dict exists $victims [string map {\\ {}} [$net getName]]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

# start cells locked in place while repair works, so that only its own cells are placed; the start's
# placement status comes back with release_start
proc lock_start {start_cells} {
  set status [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      dict set status $inst [$inst getPlacementStatus]
      if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  return $status
}

proc release_start {status} {
  dict for {inst placement} $status {
    $inst setPlacementStatus $placement
  }
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [lsearch -exact {CLK GATE_N GATE A_CLK B_CLK} [[$iterm getMTerm] getName]] >= 0} {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" || [lsearch -exact {CLK GATE_N GATE A_CLK B_CLK} [[$iterm getMTerm] getName]] >= 0} {
        return [[$iterm getMTerm] getName]
      }
    }
  }
  error "eco: no clock pin on [$inst getName]"
}

# the read logic's area: the box round the register file's cells on the nets that the file names
proc read_area {victims_file} {
  set block [ord::get_db_block]
  set victims [dict create]
  set file [open $victims_file]
  while {[gets $file name] >= 0} {
    dict set victims $name 1
  }
  close $file
  set box {}
  foreach net [$block getNets] {
    if {![dict exists $victims [string map {\\ {}} [$net getName]]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match u_core/u_regfile/* [string map {\\ {}} [$inst getName]]]} {
        continue
      }
      set cell [$inst getBBox]
      if {$box eq ""} {
        set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
      } else {
        lassign $box x1 y1 x2 y2
        set box [list [expr {min($x1, [$cell xMin])}] [expr {min($y1, [$cell yMin])}] \
          [expr {max($x2, [$cell xMax])}] [expr {max($y2, [$cell yMax])}]]
      }
    }
  }
  if {$box eq ""} {
    error "eco: no register file cell on the nets of $victims_file"
  }
  return [list $box $victims]
}

