set skip_lef 1
set corners {slow fast}
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/8_global_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
read_guides $::env(RESULTS)/8_global_route.guide

# a fixed seed and thread count, so that a rerun gives the same wires
detailed_route \
  -output_drc $::env(REPORTS)/9_route_drc.rpt \
  -bottom_routing_layer Metal2 \
  -top_routing_layer Metal5 \
  -droute_end_iter 64 \
  -or_seed 7 \
  -verbose 1

check_antennas -report_file $::env(REPORTS)/9_antenna.rpt

write_db $::env(RESULTS)/9_route.odb
write_def $::env(RESULTS)/9_route.def
