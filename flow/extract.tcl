set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(EXTRACT_CORNER)
read_db $::env(EXTRACT_DB)

# Extract before any Liberty is read. With Liberty loaded the router's extractor adds the LEF shapes of
# every connected pin to the net's metal, and the bond pad's pin, a 70 um square on each layer from
# Metal2 to TopMetal2, then counts as 1.6 pF of wire on every pad net. Without it a pin is the cell's own.

# via resistance of the kit's technology LEF, ten times what setRC.tcl left in the database
set tech [ord::get_db_tech]
set file [open $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
set layer ""
set vias 0
foreach line [split [read $file] \n] {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    continue
  }
  if {[regexp {^END\s} $line]} {
    set layer ""
  }
  if {$layer ne "" && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] && [[$tech findLayer $layer] getType] eq "CUT"} {
    [$tech findLayer $layer] setResistance $ohms
    incr vias
  }
}
close $file
if {$vias == 0} {
  error "no via resistance in the kit's technology LEF"
}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts "via [$layer getName] [$layer getResistance] ohm"
  }
}

# sign-off's RC corners: the flow's rules, with every capacitance 12% over nominal at slow and 12% under at fast
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set rules $::env(EXTRACT_WORK)/rcx_$corner.rules
set source [open $platform/rcx_patterns.rules]
set target [open $rules w]
set resistance 0
set scaled 0
while {[gets $source line] >= 0} {
  if {[regexp {^Metal\s+\d+\s+(\S+)} $line -> table]} {
    set resistance [expr {$table eq "RESOVER"}]
  }
  set fields [regexp -all -inline {\S+} $line]
  if {!$resistance && [llength $fields] == 4 && [string is double -strict [lindex $fields 0]]} {
    lassign $fields distance coupling fringe ohms
    set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $ohms]
    incr scaled
  }
  puts $target $line
}
close $source
close $target
if {$scaled == 0} {
  error "no capacitance rows in $platform/rcx_patterns.rules"
}
puts "rules $corner: $scaled rows scaled by $scale"

extract_parasitics -ext_model_file $rules
write_spef $::env(EXTRACT_SPEF)
