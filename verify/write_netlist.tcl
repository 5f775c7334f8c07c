set skip_lef 1
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(NETLIST_DB)

# fill, decap, corner cells and bond pads carry no function
set fillers {sg13g2_fill_* sg13g2_decap_* sg13g2_Filler* sg13g2_Corner bondpad_*}
write_verilog -remove_cells $fillers $::env(NETLIST_OUT)

# the copy for the equivalence check has no scan outputs, since the RTL ties them low
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $fillers $::env(NETLIST_PROVE_OUT)
