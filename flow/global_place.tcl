set skip_lef 1
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/3_power.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dl*}

# the rows hold about a fifth of their area in cells, so the spread is held down to keep wires short
global_placement -timing_driven -density 0.6

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(REPORTS)/4_global_place_timing.rpt
report_wns > $::env(REPORTS)/4_global_place_wns.rpt
report_tns >> $::env(REPORTS)/4_global_place_wns.rpt

write_db $::env(RESULTS)/4_global_place.odb
write_def $::env(RESULTS)/4_global_place.def
