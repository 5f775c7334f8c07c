set skip_lef 1
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/5_stitch.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dl*}

# scan enable reaches every flop, so it gets a buffer tree like any other heavy net
estimate_parasitics -placement
repair_design -max_wire_length 800
repair_timing -setup -setup_margin 0.0

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(RESULTS)/6_place.odb
write_def $::env(RESULTS)/6_place.def
