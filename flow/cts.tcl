set skip_lef 1
set corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/6_place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dl*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# root gates of the four gated branches in a square at the centre of the core, where the trunk from
# the east clock pad ends, so that every branch starts from the same point
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set offsets {{-1 -1} {1 -1} {-1 1} {1 1}}
set gates [lsort [get_cells u_core/u_cg_*/u_cell]]
if {[llength $gates] != 4} {
  error "expected four root clock gates, found [llength $gates]"
}
foreach gate $gates offset $offsets {
  set inst [$block findInst [get_full_name $gate]]
  lassign $offset dx dy
  set x [expr {$centre_x + $dx * 6 * $dbu - ($dx < 0 ? [[$inst getMaster] getWidth] : 0)}]
  set y [expr {$centre_y + $dy * 4 * $dbu}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement

# Tree: at most eight sinks a driver, which the Liberty fanout limit asks of clock nets too. Buffers
# up to 800 um apart on the trunk halve the latency of 200 um spacing (5.7 to 2.9 ns), and with it
# the hold padding that the tester's inputs need in the scan modes.
set cts_args [list \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 800]
if {[info exists ::env(CTS_EXTRA_ARGS)]} {
  lappend cts_args {*}$::env(CTS_EXTRA_ARGS)
}
# The tree aims at 0.14 ns on the clock path of clk_core. Routed wires added up to 27 ps to the
# estimate at 0.17 ns, which left 3 ps to the constraints' 0.2 ns, and the tree must keep 20 ps.
set_max_transition -clock_path 0.14 [get_clocks clk_core]
clock_tree_synthesis {*}$cts_args

# Registers on the falling edge of a clock sit behind one inverter at a leaf, and the tree's fall edge
# reaches them later than its rise edge reaches the other registers. Each such inverter is fed from
# the level of the tree whose fall arrival makes up the difference.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    continue
  }
  set input [$inst findITerm A]
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  set input_pin [get_pins [$inst getName]/A]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [$iterm getName /]]
    }
  }
  if {![llength $loads] || [get_property $input_pin clocks] eq ""} {
    continue
  }
  if {[llength [lsearch -all -exact [lmap pin $loads {get_property $pin is_register_clock}] 0]]} {
    continue
  }
  set clock [lindex [get_property $input_pin clocks] 0]
  set fall_edge [expr {[lindex [$clock waveform] 1] * 1e9}]
  set late 0.0
  foreach pin $loads {
    set late [expr {max($late, [get_property $pin arrival_max_rise] - $fall_edge)}]
  }
  set target [expr {[get_property $input_pin arrival_max_fall] - $fall_edge - ($late - [get_property $input_pin arrival_max_rise])}]

  set net [$input getNet]
  set best $net
  set best_error [expr {abs([get_property $input_pin arrival_max_fall] - $fall_edge - $target)}]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    set error [expr {abs([get_property [get_pins [$driver getName]/A] arrival_max_fall] - $fall_edge - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best ne [$input getNet]} {
    puts [format "inverted leaf %s: %.3f ns late, fed from %s" [$inst getName] \
      [expr {$late - [get_property $input_pin arrival_max_rise]}] [$best getName]]
    $input disconnect
    $input connect $best
  }
}

# a leaf buffer whose inverter moved to another level drives nothing now, and goes
set idle 1
while {$idle > 0} {
  set idle 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    if {[llength [lsearch -all -exact [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]] == 0} {
      puts "idle clock buffer [$inst getName] removed"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr idle
    }
  }
}

# port budgets count from the tree, so the constraints are read again now that it stands
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup -digits 3 > $::env(REPORTS)/7_cts_skew.rpt
report_clock_skew -hold -digits 3 >> $::env(REPORTS)/7_cts_skew.rpt

# setup repair at both corners; hold follows in every mode, the macro inputs first
repair_design
repair_timing -setup -setup_margin 0.0 -skip_buffer_removal
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report $::env(REPORTS)/7_cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

write_db $::env(RESULTS)/7_cts.odb
write_def $::env(RESULTS)/7_cts.def
