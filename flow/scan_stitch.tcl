set skip_lef 1
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/scan_rules.tcl
read_db $::env(RESULTS)/4_global_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

proc branch_name {root} {
  lassign $root driver inverted
  set name [dict get {
    u_pad_clk_core ck_aon
    u_core/u_cg_path_u/u_cell ck_path_u
    u_core/u_cg_path_l/u_cell ck_path_l
    u_core/u_cg_grid/u_cell ck_grid
    u_core/u_cg_bist/u_cell ck_bist
    u_core/u_smp_mux/u_cell ck_smp
  } $driver]
  if {$inverted} {
    append name _fall
  }
  return $name
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# scan flops by clock branch, with their places after global placement
set branches {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdfrbpq?_\d$} [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend branches [branch_name [clock_root $inst]] $inst
}

# each branch is walked in a snake over stripes 60 um high, and the branches follow each other from west to east
set stripe [expr {60 * [$block getDbUnitsPerMicron]}]
set order {}
foreach branch [dict keys $branches] {
  set sum 0
  foreach inst [dict get $branches $branch] {
    incr sum [lindex [$inst getLocation] 0]
  }
  lappend order [list $branch [expr {$sum / [llength [dict get $branches $branch]]}]]
}
set sequence {}
foreach entry [lsort -integer -index 1 $order] {
  set branch [lindex $entry 0]
  set keyed {}
  foreach inst [dict get $branches $branch] {
    lassign [$inst getLocation] x y
    set band [expr {$y / $stripe}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sequence [list [lindex $item 2] $branch]
  }
}

# eight pieces of equal length, matched to the pads from west to east
set total [llength $sequence]
set pieces {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $chain_count}]
  lappend pieces [lrange $sequence $start [expr {$end - 1}]]
  set start $end
}
set pads {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend pads [list $chain [lindex [[$block findInst u_pad_scan_in_$chain] getLocation] 0]]
}
set pads [lsort -integer -index 1 $pads]
set ranked {}
set index 0
foreach piece $pieces {
  set sum 0
  foreach item $piece {
    incr sum [lindex [[lindex $item 0] getLocation] 0]
  }
  lappend ranked [list $index [expr {$sum / [llength $piece]}]]
  incr index
}
set ranked [lsort -integer -index 1 $ranked]

set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set latches 0
set chains {}
foreach rank $ranked pad $pads {
  set chain [lindex $pad 0]
  set piece [lindex $pieces [lindex $rank 0]]
  set source [[[$block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
  set previous ""
  set listing {}
  foreach item $piece {
    lassign $item inst branch
    if {$previous ne "" && [lindex $previous 1] ne $branch} {
      # lockup latch, open while the clock of the flop before it is low
      set before [lindex $previous 0]
      set name "u_core/scan_lockup_$latches"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set high [odb::dbNet_create $block "${name}_high"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm GATE_N] connect [[$before findITerm CLK] getNet]
      [$latch findITerm D] connect $source
      set source [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $source
      lassign [$before getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      lappend listing "lockup $name [lindex $previous 1] $branch"
      incr latches
    }
    [$inst findITerm SCD] connect $source
    set source [output_net $inst Q]
    lappend listing "cell [string map {\\ {}} [$inst getName]] $branch"
    set previous $item
  }

  # the chain ends on its scan output's AND gate, whose chain input took a constant until now
  set gate [$block findInst u_core/u_scan_gate$chain/u_cell]
  if {$gate eq "NULL"} {
    error "no scan output gate u_core/u_scan_gate$chain/u_cell"
  }
  set out [$gate findITerm A]
  set old [$out getNet]
  $out disconnect
  if {$old ne "NULL"} {
    set loads 0
    set drivers {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach driver $drivers {
        if {[regexp {^sg13g2_tie} [[$driver getMaster] getName]] && [llength [$driver getITerms]] <= 3} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $out connect $source
  dict set chains $chain $listing
}

# hand-off view of the chains, scan input first
set file [open $::env(RESULTS)/scan_chains.txt w]
puts $file "# chain scan_in scan_out cells lockup_latches, then one line a cell from scan input to scan output"
set lengths {}
foreach chain [lsort -integer [dict keys $chains]] {
  set listing [dict get $chains $chain]
  set cells [llength [lsearch -all $listing "cell *"]]
  set lockups [llength [lsearch -all $listing "lockup *"]]
  lappend lengths $cells
  puts $file "chain $chain scan_in\[$chain\] scan_out\[$chain\] $cells $lockups"
  foreach line $listing {
    puts $file "  $line"
  }
}
close $file
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "scan stitch: %d flops in %d chains of %d to %d, %d lockup latches, longest %.2f%% over shortest" \
  $total $chain_count $shortest $longest $latches [expr {100.0 * ($longest - $shortest) / $shortest}]]

global_connect

write_db $::env(RESULTS)/5_stitch.odb
write_def $::env(RESULTS)/5_stitch.def
