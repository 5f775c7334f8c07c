# pad cells start 140 um in from the die edge: 70 um seal ring, then the 70 um bond pad
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset 140

# west and east sides run south to north, north and south sides west to east
place_pads -row IO_WEST {
  u_pad_iovss_w0 u_pad_smp_clk u_pad_iovdd_w0 u_pad_smp_i_3 u_pad_smp_i_2 u_pad_smp_i_1
  u_pad_vdd_w0 u_pad_iovss_w1 u_pad_vss_w0 u_pad_smp_i_0 u_pad_smp_q_3 u_pad_smp_q_2
  u_pad_iovdd_w1 u_pad_smp_q_1 u_pad_smp_q_0 u_pad_iovss_w2
}
place_pads -row IO_EAST {
  u_pad_iovss_e0 u_pad_iovdd_e0 u_pad_vss_e0 u_pad_vdd_e0 u_pad_iovss_e1 u_pad_vss_e1
  u_pad_clk_core u_pad_vdd_e1 u_pad_rst_n u_pad_spi_sclk u_pad_spi_csn u_pad_spi_mosi
  u_pad_spi_miso u_pad_irq u_pad_busy u_pad_iovdd_e1
}
place_pads -row IO_SOUTH {
  u_pad_tck u_pad_tms u_pad_tdi u_pad_vdd_s0 u_pad_tdo u_pad_trst_n
  u_pad_vss_s0 u_pad_scan_in_7 u_pad_scan_in_6 u_pad_scan_in_5 u_pad_scan_in_4 u_pad_iovdd_s0
  u_pad_scan_in_3 u_pad_scan_in_2 u_pad_scan_in_1 u_pad_scan_in_0
}
place_pads -row IO_NORTH {
  u_pad_vdd_n0 u_pad_scan_out_7 u_pad_scan_out_6 u_pad_scan_out_5 u_pad_iovdd_n0 u_pad_scan_out_4
  u_pad_scan_out_3 u_pad_vss_n0 u_pad_scan_out_2 u_pad_scan_out_1 u_pad_iovss_n0 u_pad_scan_out_0
  u_pad_scan_en u_pad_vdd_n1 u_pad_test_mode u_pad_vss_n1
}

place_corners sg13g2_Corner

# the pads are spread evenly, so no two supply pads abut and the fillers close every gap
foreach row {IO_WEST IO_EAST IO_SOUTH IO_NORTH} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

place_bondpad -bond bondpad_70x70 u_pad_* -offset {5.0 -70.0}
remove_io_rows
