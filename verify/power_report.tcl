set corners typ
source $::env(FLOW_DIR)/libraries.tcl

# parasitics of the routing, else estimated from the placement
if {$::env(POWER_SPEF) ne ""} {
  read_verilog $::env(POWER_NETLIST)
  link_design pinafore_chip
  read_sdc $::env(POWER_SDC)
  read_spef $::env(POWER_SPEF)
  report_parasitic_annotation
} else {
  read_def $::env(POWER_DEF)
  read_sdc $::env(POWER_SDC)
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power
report_power -format json > $::env(POWER_OUT).design.json

# each instance, for the split by module, marked where it drives a clock
set scene [sta::cmd_scene]
set table [open $::env(POWER_OUT).instances.tsv w]
foreach inst [get_cells *] {
  lassign [sta::instance_power $inst $scene] internal switching leakage
  set clock 0
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
    if {[get_property $pin clocks] ne ""} {
      set clock 1
    }
  }
  puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] $internal $switching $leakage $clock] "\t"]
}
close $table

# gated clock outputs, which the clock definition does not override, and the capture writes
set table [open $::env(POWER_OUT).pins.tsv w]
foreach pin [concat [get_pins -quiet */GCLK] [get_pins -quiet {u_core/u_cap_*/u_macro/A_ADDR[0]}]] {
  puts $table [join [list [get_full_name $pin] [lindex [get_property $pin activity] 0]] "\t"]
}
close $table
