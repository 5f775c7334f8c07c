set skip_lef 1
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/5_stitch.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dl*}

# Global placement leaves a head buffer between its source and its pins, up to 900 um from the macro,
# and repair can't buffer the nets behind it. Each head and chain buffer moves to the middle of its
# loads, so that the long wire lies ahead of it, where repair reaches.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![regexp {/observe_(head|chain)_} [$inst getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $inst setLocation $x $y
}

# scan enable reaches every flop, so it gets a buffer tree like any other heavy net
estimate_parasitics -placement
repair_design -max_wire_length 800
repair_timing -setup -setup_margin 0.0

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(RESULTS)/6_place.odb
write_def $::env(RESULTS)/6_place.def
