# per-net layer range for the ECO's layer separation; flow/eco/route.tcl names the nets and the range
set held_nets [get_nets -quiet $::eco_area_nets]
if {[llength $held_nets] != [llength $::eco_area_nets]} {
  error "eco layers: [llength $::eco_area_nets] nets named, [llength $held_nets] found"
}
set_net_routing -layers $::eco_layer_range $held_nets
