set skip_lef 1
set corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/eco/common.tcl
read_db $::env(RESULTS)/9_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock pad's core-side output is on the clock path of clk_core, under the constraints' 0.2 ns. Its
# fall transition at the slow corner is 0.208 ns at 24 fF, the smallest load of the pad's timing tables,
# and under 0.2 ns only at less load, where the timer extrapolates the table. The tree's root buffer
# alone is 16 fF, so the pad's one load is a small buffer in the core row nearest its pin, which drives
# the root buffer. It goes in on the routed database, as an ECO of its own, so that no earlier stage
# changes; the timing rounds that follow see it.
set buffer_cell sg13g2_buf_2
set pad [$block findInst u_pad_clk_core]
if {$pad eq "NULL"} {
  error "clock pad: no u_pad_clk_core"
}
set output [$pad findITerm p2c]
set tree [$output getNet]
if {$tree eq "NULL" || [$block findInst clkbuf_pad_clk_core] ne "NULL"} {
  error "clock pad: u_pad_clk_core/p2c is unconnected or already buffered"
}

global_route -start_incremental
set pad_net [odb::dbNet_create $block clk_core_pad]
$pad_net setSigType CLOCK
touched $tree
$output disconnect
$output connect $pad_net
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] clkbuf_pad_clk_core]
[$buffer findITerm A] connect $pad_net
[$buffer findITerm X] connect $tree
global_connect

# the buffer's target is the core's edge beside the pin; the placer finds the nearest free sites with
# every other cell locked
set pin [$output getBBox]
set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [[$block getCoreArea] xMin]), \
  [[$block getCoreArea] xMax] - [[$buffer getMaster] getWidth])}]
set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax])}]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
legalize_new [list $buffer]
lassign [center $buffer] cell_x cell_y
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
puts [format "clock pad: %s %.1f um from the pin of u_pad_clk_core (%.1f um from the core's edge beside it)" \
  $buffer_cell [expr {(abs($cell_x - $pin_x) + abs($cell_y - $pin_y)) / double($dbu)}] \
  [expr {(abs($cell_x - $x) + abs($cell_y - $y)) / double($dbu)}]]

# without -allow_congestion the incremental route stops on overflow
global_route -end_incremental

detailed_route \
  -output_drc $::env(REPORTS)/10_clock_pad_drc.rpt \
  -bottom_routing_layer Metal2 \
  -top_routing_layer Metal5 \
  -droute_end_iter 64 \
  -or_seed 7 \
  -verbose 1

foreach net [list $pad_net $tree] {
  if {[$net getWire] eq "NULL"} {
    error "clock pad: [$net getName] has no wires after routing"
  }
}
set file [open $::env(REPORTS)/10_clock_pad_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
if {$violations > 0} {
  error "clock pad: the detailed router left $violations violations"
}

# the pad's slew on the router's estimate of the new wires; sign-off measures it on its own extraction
estimate_parasitics -global_routing
puts [format "clock pad: slew at u_pad_clk_core/p2c %.4f ns by estimate" \
  [expr {[get_property [get_pins u_pad_clk_core/p2c] slew_max]}]]

write_db $::env(RESULTS)/10_clock_pad.odb
write_def $::env(RESULTS)/10_clock_pad.def
