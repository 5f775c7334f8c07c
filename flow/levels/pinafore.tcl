# the four-bin chip: layout settings, read by the floorplan and global routing stages

# macro rows from west to east; the north row faces south, the south row is mirrored
set north_row {u_cap_u u_bank0_u u_bank1_u u_spec_u u_grid0}
set south_row {u_cap_l u_bank0_l u_bank1_l u_spec_l u_grid1}

# the middle band's macros from west to east, the last flush with the east core edge
set band {u_replica}

# the outline is frozen with the RTL at 54% of the design of that freeze; the height derived from a
# later netlist must stay within 2% of it
set core_height 1617.84

# global routing's reserves on Metal2 and Metal3: release 2.0's 0.5 and 0.4 left two gcell edges a track
# over at the replica's south-west corner, where its pin row meets the wires between the path units, at the
# first route
set metal2_reserve 0.45
set metal3_reserve 0.35

# Global routing may leave one gcell edge a track over, with free tracks for the detailed router: the one
# that repair adds at the replica's south-west corner.
set overflow_edges 1
