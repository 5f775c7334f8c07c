set corners $::env(CHECK_CORNER)
source $::env(FLOW_DIR)/libraries.tcl
read_verilog $::env(CHECK_NETLIST)
link_design pinafore_chip
read_spef $::env(CHECK_SPEF)

# drivers without parasitics, each with its net, to be held against the layout's wires
set report $::env(CHECK_REPORT)
report_parasitic_annotation -report_unannotated > $report
set file [open $report]
set lines [split [read $file] \n]
close $file
set file [open $report a]
foreach line $lines {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    puts $file "net $name [expr {$net in {{} NULL} ? "-" : [get_full_name $net]}]"
  }
}
puts $file "nets [llength [get_nets *]]"
close $file
