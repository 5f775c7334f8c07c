set views $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set skip_lef 1
set corners $corner
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(HANDOFF_DB)

# the views model the chip's own pins, so the board's driving cell stays out of them
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $views/pinafore_chip_$corner.spef
write_timing_model -library_name pinafore_chip_$corner $views/pinafore_chip_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/pinafore_chip.lef
}
