set skip_lef 1
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/eco/common.tcl
read_db $::env(SCAN_ENABLE_DB_IN)

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(SCAN_ENABLE_CELL)]
set count $::env(SCAN_ENABLE_CELLS)
if {$master eq "NULL" || $count < 1} {
  error "scan enable: no chain of $count $::env(SCAN_ENABLE_CELL)"
}

# scan_en's hold at its flops in capture mode is met once, behind its pad and ahead of its buffer tree:
# the pad's core-side output leaves the tree, which the last delay cell then drives
set pad [$block findInst u_pad_scan_en]
set output [$pad findITerm p2c]
set tree [$output getNet]
$output disconnect
set net [odb::dbNet_create $block scan_en_stage_0]
$output connect $net
set chain {}
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create $block $master scan_en_delay_$index]
  [$inst findITerm A] connect $net
  if {$index == $count - 1} {
    set net $tree
  } else {
    set net [odb::dbNet_create $block scan_en_stage_[expr {$index + 1}]]
  }
  [$inst findITerm X] connect $net
  lappend chain $inst
}
global_connect

# the chain goes to the core row nearest the pad pin, legalized there with every other cell kept
set pin [$output getBBox]
set core [$block getCoreArea]
set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
foreach inst $chain {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
legalize_new $chain

set units [$block getDbUnitsPerMicron]
set far 0.0
foreach inst $chain {
  lassign [center $inst] cell_x cell_y
  set far [expr {max($far, (abs($cell_x - $x) + abs($cell_y - $y)) / double($units))}]
}
puts [format "scan enable: %d %s behind u_pad_scan_en, the farthest %.1f um from its pin" $count [$master getName] $far]
check_placement -verbose

write_db $::env(SCAN_ENABLE_DB_OUT)
write_def [file rootname $::env(SCAN_ENABLE_DB_OUT)].def
