set skip_lef 1
set corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(MODE_DB_IN)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set delay_master [$db findMaster sg13g2_dlygate4sd3_1]

# Hold into the macros is padded ahead of each head buffer, so that the padding lies ahead of the
# compaction input that observes the pins behind it; repair later never reaches those nets. A head
# is padded until the worst hold slack through it reaches the margin, as long as setup through it
# keeps the same margin at the slow corner.
set hold_margin 0.1
set setup_margin 0.1
set delay_estimate 0.35

# Repair stays off the nets behind the heads, so the heads and chain buffers are sized here until
# the slew at their loads is 0.2 ns under the macros' 0.6 ns, which leaves room for the routed wires.
set slew_target 0.4
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set resized 0
foreach inst [$block getInsts] {
  if {![regexp {/observe_(head|chain)_} [$inst getName]]} {
    continue
  }
  while {1} {
    set worst 0.0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set slew [get_property [get_pins [$iterm getName /]] slew_max]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
    }
    set size [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {$worst <= $slew_target || $size < 0 || $size == [llength $sizes] - 1} {
      break
    }
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster [lindex $sizes [expr {$size + 1}]]]
    $inst setDoNotTouch 1
    incr resized
  }
}
puts "macro hold $::env(MODE): $resized head and chain buffers sized up"
if {$resized > 0} {
  detailed_placement
  estimate_parasitics -placement
}

set heads [lsort [lmap inst [$block getInsts] {
  expr {[string match */observe_head_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
set count [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] */observe_hold_*]]

proc slack_through {name side} {
  set slack [get_property [get_pins $name/A] [expr {$side eq "hold" ? "slack_min" : "slack_max"}]]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e9
  }
  return $slack
}

set added 0
set held {}
for {set round 1} {$round <= 6} {incr round} {
  set padded 0
  foreach name $heads {
    set hold [slack_through $name hold]
    if {$hold >= $hold_margin} {
      continue
    }
    set setup [slack_through $name setup]
    set cells [expr {max(1, int(($hold_margin - $hold) / $delay_estimate))}]
    if {$setup - 2.0 * $cells * $delay_estimate < $setup_margin} {
      if {[lsearch -exact $held $name] < 0} {
        lappend held $name
      }
      continue
    }
    set head [$block findInst $name]
    set wrapper [regsub {/observe_head_\d+$} $name ""]
    lassign [$head getLocation] x y
    for {set cell 0} {$cell < $cells} {incr cell} {
      set input [$head findITerm A]
      set net [$input getNet]
      set delay [odb::dbInst_create $block $delay_master "$wrapper/observe_hold_$count"]
      set padded_net [odb::dbNet_create $block "$wrapper/observe_hold_${count}_net"]
      $head setDoNotTouch 0
      $input disconnect
      [$delay findITerm A] connect $net
      [$delay findITerm X] connect $padded_net
      $input connect $padded_net
      $head setDoNotTouch 1
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      $delay setDoNotTouch 1
      incr count
      incr added
    }
    incr padded
  }
  puts [format "macro hold %s: round %d, %d heads padded" $::env(MODE) $round $padded]
  if {$padded == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
global_connect

# what is left below the margin, for the report
set short 0
foreach name $heads {
  if {[slack_through $name hold] < $hold_margin} {
    incr short
  }
}
puts [format "macro hold %s: %d delay cells added, %d heads under %.2f ns, %d of them held back by setup" \
  $::env(MODE) $added $short $hold_margin [llength $held]]
foreach name $held {
  puts [format "  held %s: hold %.3f setup %.3f" $name [slack_through $name hold] [slack_through $name setup]]
}

check_placement -verbose
write_db $::env(MODE_DB_OUT)
write_def [file rootname $::env(MODE_DB_OUT)].def
