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

# Every net left without wires by the earlier stages is routed again, and only those: the incremental
# router takes a net as changed when one of its pins is disconnected and connected again.
set block [ord::get_db_block]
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

write_db $::env(ECO_DB_OUT)
write_def [file rootname $::env(ECO_DB_OUT)].def
