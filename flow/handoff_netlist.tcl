set corners $::env(CHECK_CORNER)
source $::env(FLOW_DIR)/libraries.tcl
read_def $::env(CHECK_DEF)
write_verilog $::env(CHECK_NETLIST)
