set skip_lef 1
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS)/2_observe.odb

set_voltage_domain -name CORE -power VDD -ground VSS

# core ring in the 45 um between the pad cells and the core, tied to the pad rails
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 5.0 \
  -connect_to_pads

# mesh on the two top metals over cell rails on Metal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
# four columns of cuts from the rails up: a stack across the whole 6 um strap closed every
# Metal2 and Metal4 track beneath it at each rail, and global routing overflowed there
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# memories: Metal5 straps across their vertical Metal4 supply pins, up to the mesh
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo {10 10 10 10}
add_pdn_stripe -grid memories -layer Metal5 -width 3.0 -pitch 24.0 -offset 8.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

write_db $::env(RESULTS)/3_power.odb
write_def $::env(RESULTS)/3_power.def
