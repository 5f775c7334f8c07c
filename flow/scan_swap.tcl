set skip_lef 1
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/scan_rules.tcl
read_db $::env(RESULTS)/1_floorplan.odb

set block [ord::get_db_block]
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]

# the twins have two more pins, so each flop is made anew under its own name
set swapped 0
set flops 0
foreach inst [$block getInsts] {
  if {[scan_twin [[$inst getMaster] getName]] ne ""} {
    incr flops
  }
}
foreach inst [scan_candidates $block] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped of $flops flip-flops replaced by their scan twins"

# clock gates that synthesis inferred hold their test enable low, which would stop the shift behind them
set opened 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]] || [regexp {/u_cg_[a-z_]+/u_cell$} [$inst getName]]} {
    continue
  }
  set enable [$inst findITerm SCE]
  set net [$enable getNet]
  set constant 1
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![regexp {^sg13g2_tie} [[[$iterm getInst] getMaster] getName]]} {
        set constant 0
      }
    }
  }
  if {$constant} {
    if {$net ne "NULL"} {
      $enable disconnect
    }
    $enable connect $scan_enable
    incr opened
  }
}
puts "scan swap: test enable of $opened inferred clock gates tied to scan_en"

global_connect

write_db $::env(RESULTS)/2_scan.odb
write_def $::env(RESULTS)/2_scan.def
