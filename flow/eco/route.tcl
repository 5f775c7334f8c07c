set skip_lef 1
set corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/eco/common.tcl
read_db $::env(ECO_DB_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.05
set block [ord::get_db_block]

# Track reservation: routing obstructions of one wire's width on the free neighbour tracks of the
# lengthened paths' start wires, so that no new wire runs beside them. They come off after detailed routing.
set reserved {}
if {[info exists ::env(ECO_RESERVE)] && $::env(ECO_RESERVE) ne ""} {
  set tech [ord::get_db_tech]
  set file [open $::env(ECO_RESERVE)]
  while {[gets $file line] >= 0} {
    lassign [split $line "\t"] layer x1 y1 x2 y2
    lappend reserved [odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2]
  }
  close $file
  puts "eco route: [llength $reserved] neighbour tracks reserved"
}

# Every net left without wires by the earlier stages is routed again, and only those: the incremental
# router takes a net as changed when one of its pins is disconnected and connected again.
global_route -start_incremental
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
  incr nets
}
# Layer separation: the nets of the read gates (select, grid_sum bit, start D net and output, each
# routed anew) keep to the two adjacent layers that the lengthened paths' own wires use least in the read
# logic's area. The router's per-net layer range is set by its hook.
if {[info exists ::env(ECO_LAYERS)] && $::env(ECO_LAYERS) ne ""} {
  lassign [read_area $::env(ECO_LAYERS)] area
  set choice [exec python3 $::env(FLOW_DIR)/eco/area_layers.py --def [file rootname $::env(ECO_DB_IN)].def \
    --victims $::env(ECO_LAYERS) --box {*}$area]
  set ::eco_layer_range [lindex $choice 0]
  index_names $block
  set gate_nets [dict create]
  set file [open $::env(ECO_EDIT)]
  while {[gets $file line] >= 0} {
    if {[lindex $line 0] ne "connect"} {
      continue
    }
    foreach iterm [[find_net [lindex $line 3]] getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach gate_iterm [[$iterm getInst] getITerms] {
        set net [$gate_iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
          dict set gate_nets [$net getName] 1
        }
      }
    }
  }
  close $file
  set ::eco_area_nets [dict keys $gate_nets]
  source $::env(ECO_LAYERS_HOOK)
  puts "eco route: [llength $::eco_area_nets] nets of the read gates held to $choice"
}

# The start's own routes already overflow their adjusted gcell edges by about 15 tracks when they are
# loaded (GRT-1276), and the new nets have each time left one to three edges a track over, where the
# router reports free tracks (GRT-9010). Such a route is taken, up to five edges a track over, and the
# detailed router must then end with no violation.
set congestion $::env(REPORTS)/eco_congestion.rpt
file delete -force $congestion
global_route -end_incremental -allow_congestion -congestion_report_file $congestion
if {[file exists $congestion]} {
  set file [open $congestion]
  set text [read $file]
  close $file
  set edges [regexp -all {violation type} $text]
  set deep [regexp -all {congestion:([2-9]|[1-9][0-9])} $text]
  puts "eco route: $edges gcell edges over their adjusted capacity after global routing"
  if {$edges > 5 || $deep > 0} {
    error "eco route: global routing left $edges edges over capacity, $deep of them by more than a track, listed in $congestion"
  }
}
puts "eco route: $nets nets to route"

detailed_route \
  -output_drc $::env(REPORTS)/eco_route_drc.rpt \
  -bottom_routing_layer Metal2 \
  -top_routing_layer Metal5 \
  -droute_end_iter 64 \
  -or_seed 7 \
  -verbose 1

set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr open
  }
}
puts "eco route: $open nets without wires after routing"
if {$open > 0} {
  error "eco route: $open nets left without wires"
}
set file [open $::env(REPORTS)/eco_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "eco route: $violations violations after detailed routing"
if {$violations > 0} {
  error "eco route: the detailed router left $violations violations"
}
check_antennas -report_file $::env(REPORTS)/eco_antenna.rpt
foreach obstruction $reserved {
  odb::dbObstruction_destroy $obstruction
}

write_db $::env(ECO_DB_OUT)
write_def [file rootname $::env(ECO_DB_OUT)].def
