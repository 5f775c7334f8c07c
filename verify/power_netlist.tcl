set corners typ
source $::env(FLOW_DIR)/libraries.tcl
read_def $::env(POWER_DEF)

# fill, corner cells and bond pads carry no function
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_Filler* sg13g2_Corner bondpad_*} $::env(POWER_NETLIST)

# a routed layout's own parasitics, whose names match the netlist and not the DEF's escaped ones
if {$::env(POWER_EXTRACT) ne ""} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $::env(POWER_EXTRACT)
}
