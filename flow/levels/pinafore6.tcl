# the six-bin derivative: the floorplan's settings, read by floorplan.tcl

# macro rows from west to east, as in release 2.0
set north_row {u_cap_u u_bank0_u u_bank1_u u_spec_u u_grid0}
set south_row {u_cap_l u_bank0_l u_bank1_l u_spec_l u_grid1}

# the middle band's macros from west to east: the third grid macro beside the replica, a channel apart
set band {u_grid2 u_replica}

# before the derivative's RTL freeze the core height is derived from the netlist at 54%; the freeze
# fixes it here
set core_height {}
