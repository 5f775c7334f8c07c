set out $::env(SYNTH_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}

set_thread_count $::env(THREADS)

# slow corner, cells first since the first library sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# pads, scan twins and lockup latches are placed by the flow, never inferred
set_dont_use {
  sg13g2_IOPad*
  sg13g2_sdf*
  sg13g2_dl*
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_antennanp
  sg13g2_fill_*
  sg13g2_decap_*
}

read_rtl -top pinafore_chip {*}$::env(RTL_FILES)

set_keep_hierarchy -all
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 u_core/u_regfile/*
set_layout_estimate -no_port_buffers

read_sdc -read_dir [file dirname $::env(SYNTH_SDC)] $::env(SYNTH_SDC)

# a second constraint file for synthesis alone, such as an ECO's budget for its own logic
if {[info exists ::env(SYNTH_SDC_EXTRA)] && $::env(SYNTH_SDC_EXTRA) ne ""} {
  read_sdc -read_dir [file dirname $::env(SYNTH_SDC_EXTRA)] $::env(SYNTH_SDC_EXTRA)
}

synthesize -stages $out/stages
write_hints $out/hints

report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_cell_usage -flat > $out/cell_usage_flat.rpt
report_estimate > $out/estimate.rpt
write_netlist $out/pinafore_chip.v
