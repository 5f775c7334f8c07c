# the six-bin derivative: layout settings, read by the floorplan and global routing stages

# macro rows from west to east, as in release 2.0
set north_row {u_cap_u u_bank0_u u_bank1_u u_spec_u u_grid0}
set south_row {u_cap_l u_bank0_l u_bank1_l u_spec_l u_grid1}

# the middle band's macros from west to east: the third grid macro beside the replica, a channel apart
set band {u_grid2 u_replica}

# the outline is frozen with the derivative's RTL at 54% of its first synthesis; the height derived from a
# later netlist must stay within 2% of it
set core_height 1765.26

# global routing's reserves on Metal2 and Metal3: release 2.0's 0.5 and 0.4 left three gcell edges a track
# over after repair, at bank1_l's pin row and at the south mouth of the band's channel beside the replica,
# where wires between the corridors pass the band's east end
set metal2_reserve 0.45
set metal3_reserve 0.35

# Global routing may leave up to six gcell edges a track over, each with free tracks for the detailed
# router, at the south mouth of the band's channel between u_grid2 and the replica, where wires between the
# corridors pass both macros' pin rows. Lower reserves on Metal2 and Metal3 left them, and a channel of 80 um
# left one edge two tracks over and lost 0.66 ns of setup to the longer paths round u_grid2.
set overflow_edges 6
