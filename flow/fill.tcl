set skip_lef 1
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/10_eco.odb

# plain fill cells only: the decap cells break the Metal1 spacing rule M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $::env(RESULTS)/11_fill.odb
write_def $::env(RESULTS)/11_fill.def
write_def $::env(FINAL_DEF)
write_verilog $::env(FINAL_NETLIST)
