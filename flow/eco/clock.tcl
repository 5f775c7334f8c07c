set skip_lef 1
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/eco/common.tcl
read_db $::env(ECO_DB_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
index_names $block

# the new flops, as the derivation lists them
set flops {}
set file [open $::env(ECO_EDIT)]
while {[gets $file line] >= 0} {
  lassign [split $line " "] kind name master
  if {$kind eq "cell" && [string match sg13g2_sdf* $master]} {
    lappend flops [find_inst $name]
  }
}
close $file
foreach flop $flops {
  set iterm [$flop findITerm CLK]
  touched [$iterm getNet]
  $iterm disconnect
}

# leaves of the ck_grid tree: nets below the clock gate that reach a clock pin
set root [[[$block findInst u_core/u_cg_grid/u_cell] findITerm GCLK] getNet]
set queue [list $root]
set leaves {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|clkbuf|inv|clkinv)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    } else {
      lappend sinks $inst
    }
  }
  if {[llength $sinks]} {
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      lassign [center $sink] x y
      incr sum_x $x
      incr sum_y $y
    }
    set latency [get_property [get_pins "[[lindex $sinks 0] getName]/[clock_pin [lindex $sinks 0]]"] arrival_max]
    dict set leaves $net [list [llength $sinks] [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}] $latency]
  }
}

# A leaf takes new flops up to six sinks, which keeps two of the eight that the fanout limit allows and
# most of its slew margin. Of the leaves no more than 20 um further than the nearest, a flop joins the
# one whose clock arrives latest: the new registers end the accumulator, about 30 gates deep, which a
# later capture edge gives more time. A leaf up to 200 um away is taken before a new leaf buffer, whose
# input on a branch net of eight loads took that net's slew from 0.163 to 0.196 ns, over the 0.18 ns
# that the clock check allows; a leaf's own net drives six sinks at most and has the margin.
set max_sinks 6
set reach [expr {200 * $units}]
set slack_distance [expr {20 * $units}]
set far {}
set joined [dict create]
foreach flop $flops {
  lassign [center $flop] x y
  set nearest ""
  dict for {net leaf} $leaves {
    lassign $leaf count leaf_x leaf_y latency
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$count < $max_sinks && ($nearest eq "" || $distance < $nearest)} {
      set nearest $distance
    }
  }
  set best ""
  set best_distance 0
  set best_latency 0
  dict for {net leaf} $leaves {
    lassign $leaf count leaf_x leaf_y latency
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$count >= $max_sinks || $distance > $nearest + $slack_distance} {
      continue
    }
    if {$best eq "" || $latency > $best_latency} {
      set best $net
      set best_distance $distance
      set best_latency $latency
    }
  }
  if {$best eq "" || $best_distance > $reach} {
    lappend far $flop
    continue
  }
  [$flop findITerm CLK] connect $best
  lassign [dict get $leaves $best] count leaf_x leaf_y latency
  dict set leaves $best [list [expr {$count + 1}] $leaf_x $leaf_y $latency]
  dict lappend joined $best [list [$flop getName] [expr {$best_distance / double($units)}] $best_latency]
}

# flops out of reach of every leaf share one new leaf buffer, fed from the nearest leaf's parent
if {[llength $far] > 8} {
  error "eco clock: [llength $far] flops out of reach, more than one leaf buffer serves"
}
set added 0
if {[llength $far]} {
  set sum_x 0
  set sum_y 0
  foreach flop $far {
    lassign [center $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $far]}]
  set y [expr {$sum_y / [llength $far]}]
  set best ""
  dict for {net leaf} $leaves {
    lassign $leaf count leaf_x leaf_y latency
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set parent [[$driver findITerm A] getNet]
  if {[llength [$parent getITerms]] > 8} {
    error "eco clock: the parent net [$parent getName] has no free slot"
  }
  set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_leaf_eco_grid_sum]
  set net [odb::dbNet_create $block clknet_leaf_eco_grid_sum]
  $net setSigType CLOCK
  touched $parent
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  foreach flop $far {
    [$flop findITerm CLK] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  legalize_new [list $buffer]
  incr added
  puts "eco clock: new leaf buffer [$buffer getName] ([[$driver getMaster] getName]) from [$parent getName] for [llength $far] flops"
}

# the joined leaves in a table
set report [open $::env(REPORTS)/eco_clock_leaves.txt w]
puts $report "leaf sinks_after new_flop distance_um arrival_ns"
dict for {net entries} $joined {
  touched $net
  foreach entry $entries {
    puts $report [format "%s %d %s %.1f %.3f" [$net getName] [lindex [dict get $leaves $net] 0] {*}$entry]
  }
}
close $report
puts [format "eco clock: %d flops on %d existing leaves, %d on a new leaf buffer, %d clock cells added" \
  [expr {[llength $flops] - [llength $far]}] [dict size $joined] [llength $far] $added]

write_db $::env(ECO_DB_OUT)
write_def [file rootname $::env(ECO_DB_OUT)].def
