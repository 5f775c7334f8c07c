set skip_lef 1
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(ECO_START_DB)

# the routed database ahead of fill, as the ECO's first stage and as a netlist for its derivation
write_db $::env(ECO_DB_OUT)
write_def [file rootname $::env(ECO_DB_OUT)].def
write_verilog $::env(ECO_START_NETLIST)

# the start's cells by name, so that later stages tell them from the ECO's own
set file [open $::env(ECO_START_CELLS) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $file [$inst getName]
}
close $file
