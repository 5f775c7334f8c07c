set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_masters {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}

# layout views, skipped when a stage starts from a database
if {![info exists skip_lef]} {
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
  read_lef $platform/lef/bondpad_70x70.lef
  foreach master $macro_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
}

# timing corners: the slow one alone unless a stage names more
if {![info exists corners]} {
  set corners slow
}
set corner_suffix {
  slow {1p08V_125C 1p08V_3p0V_125C 1p08V_125C}
  typ {1p20V_25C 1p2V_3p3V_25C 1p20V_25C}
  fast {1p32V_m40C 1p32V_3p6V_m40C 1p32V_m55C}
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  lassign [dict get $corner_suffix $corner] cells pads macros
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$scope $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}_$cells.lib
  read_liberty {*}$scope $kit/sg13g2_io/lib/sg13g2_io_${corner}_$pads.lib
  foreach master $macro_masters {
    read_liberty {*}$scope $kit/sg13g2_sram/lib/${master}_${corner}_$macros.lib
  }
}

set_thread_count $::env(THREADS)
