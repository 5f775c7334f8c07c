set skip_lef 1
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/2_scan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster sg13g2_buf_2]

# In test mode each wrapper's rdata observes its macro's inputs through the compaction in u_observe.
# Every cell in front of a macro pin must lie ahead of the compaction input (the tap) that observes
# that pin, so the pins of one signal and its tap are put on one net behind a head buffer, or on a
# chain of buffers that ends at the tap where the pins are too many for one net. Later repair is kept
# off these nets, and hold padding goes ahead of the head buffer.
set loads_per_net 8

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc inside {inst wrapper} {
  return [string match "$wrapper/*" [$inst getName]]
}

# the net ahead of the buffers that synthesis put inside the wrapper, and every buffer of that tree
proc source_of {net wrapper} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [master_of $driver]] || ![inside [$driver getInst] $wrapper]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set buffers {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] && [inside $inst $wrapper]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return [list $net $buffers]
}

proc taps_on {nets wrapper} {
  set taps {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match "$wrapper/u_observe/*" [[$iterm getInst] getName]]} {
        lappend taps $iterm
      }
    }
  }
  return $taps
}

proc tree_nets {source buffers} {
  set nets [list $source]
  foreach buffer $buffers {
    lappend nets [[$buffer findITerm X] getNet]
  }
  return $nets
}

proc tie_value {iterm} {
  switch -glob [master_of $iterm] {
    sg13g2_tiehi { return high }
    sg13g2_tielo { return low }
  }
  return ""
}

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set heads 0
set chained 0
set removed 0
set escapes {}
set kept {}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]

foreach macro $macros {
  set wrapper [regsub {/u_macro$} [$macro getName] ""]

  # group the macro's input pins by the signal ahead of synthesis buffers, constants by value
  set groups [dict create]
  set gated {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [string match *_CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$macro getName]/[[$iterm getMTerm] getName] is not connected"
    }
    lassign [source_of $net $wrapper] source buffers
    set driver [driver_of $source]
    if {$driver eq ""} {
      error "[$source getName] has no driver"
    }
    set value [tie_value $driver]
    if {$value ne ""} {
      dict lappend groups "tie $value" [list pin $iterm $buffers $source]
    } elseif {[llength [taps_on [tree_nets $source $buffers] $wrapper]] > 0} {
      dict lappend groups [$source getName] [list pin $iterm $buffers $source]
    } else {
      lappend gated $iterm
    }
  }

  # A pin that no tap observes must be driven by a gate in the wrapper whose inputs are observed (the
  # enables, gated by test_mode). Those gate inputs join their signal's net behind the head buffer.
  foreach iterm $gated {
    set gate [[driver_of [$iterm getNet]] getInst]
    if {![inside $gate $wrapper]} {
      error "[$macro getName]/[[$iterm getMTerm] getName] is neither observed nor driven from the wrapper"
    }
    set observed 0
    foreach input [$gate getITerms] {
      if {![$input isInputSignal]} {
        continue
      }
      lassign [source_of [$input getNet] $wrapper] source buffers
      if {[llength [taps_on [tree_nets $source $buffers] $wrapper]] > 0} {
        dict lappend groups [$source getName] [list gate $input $buffers $source]
        set observed 1
      }
    }
    if {!$observed} {
      error "[$macro getName]/[[$iterm getMTerm] getName] is driven by [$gate getName], whose inputs no tap observes"
    }
    lappend kept [$iterm getNet]
    lappend escapes "[$gate getName] [[$iterm getMTerm] getName]"
  }

  lassign [$macro getLocation] macro_x macro_y
  dict for {key members} $groups {
    # pins in order along the macro's edge, then the gate inputs, and the taps last
    set pins {}
    set gates {}
    set buffers {}
    set sources {}
    foreach member $members {
      lassign $member kind iterm member_buffers source
      lassign [$iterm getAvgXY] found x y
      if {$kind eq "pin"} {
        lappend pins [list $iterm $x $y]
      } else {
        lappend gates [list $iterm $x $y]
      }
      foreach buffer $member_buffers {
        if {[lsearch -exact $buffers $buffer] < 0} {
          lappend buffers $buffer
        }
      }
      if {[lsearch -exact $sources $source] < 0} {
        lappend sources $source
      }
    }
    set pins [lsort -integer -index 1 [lsort -integer -index 2 $pins]]
    set taps {}
    foreach source $sources {
      foreach tap [taps_on [tree_nets $source $buffers] $wrapper] {
        lappend taps $tap
      }
    }
    if {[llength $taps] == 0} {
      error "$wrapper: no tap observes $key"
    }
    set items {}
    foreach entry [concat $pins $gates] {
      lappend items [lindex $entry 0]
    }
    set items [concat $items $taps]

    # the buffers of synthesis go, and what else they drove moves to their source
    foreach item $items {
      $item disconnect
    }
    foreach buffer $buffers {
      set input_net [[$buffer findITerm A] getNet]
      set output_net [[$buffer findITerm X] getNet]
      odb::dbInst_destroy $buffer
      foreach iterm [$output_net getITerms] {
        $iterm disconnect
        $iterm connect $input_net
      }
      odb::dbNet_destroy $output_net
      incr removed
    }

    # the head: the wrapper's own tie cell for a constant, a new buffer for a signal
    set name [regsub -all {[^A-Za-z0-9_]} [lindex $key end] _]
    if {[string match "tie *" $key]} {
      set value [lindex $key 1]
      set head ""
      foreach source $sources {
        set driver [driver_of $source]
        if {[inside [$driver getInst] $wrapper]} {
          set head [$driver getInst]
        }
      }
      if {$head eq ""} {
        error "$wrapper has no tie cell of value $value"
      }
      set net [[$head findITerm [expr {$value eq "high" ? "L_HI" : "L_LO"}]] getNet]
    } else {
      set source [lindex $sources 0]
      set head [odb::dbInst_create $block $buffer_master "$wrapper/observe_head_$heads"]
      [$head findITerm A] connect $source
      set net [odb::dbNet_create $block "$wrapper/observe_$heads"]
      [$head findITerm X] connect $net
      incr heads
    }
    lappend kept $head $net
    lassign [[lindex $items 0] getAvgXY] found x y
    place_at $head $x $y

    # up to seven loads and the next buffer a net, the taps on the last
    set link 0
    while {[llength $items] > $loads_per_net} {
      foreach item [lrange $items 0 [expr {$loads_per_net - 2}]] {
        $item connect $net
      }
      set items [lrange $items [expr {$loads_per_net - 1}] end]
      set buffer [odb::dbInst_create $block $buffer_master "$wrapper/observe_chain_${name}_$link"]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "$wrapper/observe_chain_${name}_${link}_net"]
      [$buffer findITerm X] connect $net
      lappend kept $buffer $net
      lassign [[lindex $items 0] getAvgXY] found x y
      place_at $buffer $x $y
      incr link
      incr chained
    }
    foreach item $items {
      $item connect $net
    }
  }
}

# repair keeps off the nets from the taps to the pins and their buffers
foreach object $kept {
  $object setDoNotTouch 1
}

# unplaced until global placement, which sees the location given here as a start only
foreach inst [$block getInsts] {
  if {[string match *observe_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

puts "macro inputs: $heads head buffers, $chained chain buffers, $removed buffers of synthesis removed"
puts "macro inputs: [llength $escapes] enable pins behind a test_mode gate, unobserved in scan"
foreach escape $escapes {
  puts "  escape $escape"
}

global_connect

write_db $::env(RESULTS)/2_observe.odb
write_def $::env(RESULTS)/2_observe.def
