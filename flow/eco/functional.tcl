set skip_lef 1
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/eco/common.tcl
read_db $::env(ECO_DB_IN)

set block [ord::get_db_block]
set db [ord::get_db]
set edit [dict create remove {} net {} cell {} connect {}]
set file [open $::env(ECO_EDIT)]
while {[gets $file line] >= 0} {
  set words [split $line " "]
  dict lappend edit [lindex $words 0] [lrange $words 1 end]
}
close $file
index_names $block

# dead cells, and the nets that they leave without a pin
set removed 0
foreach cell [dict get $edit remove] {
  set inst [find_inst [lindex $cell 0]]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  incr removed
  foreach net [lsort -unique $nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    } else {
      touched $net
    }
  }
}
index_names $block

# new nets and cells, as the derivation names them
set added {}
foreach name [dict get $edit net] {
  odb::dbNet_create $block [lindex $name 0]
}
foreach cell [dict get $edit cell] {
  set pins [lassign $cell name master]
  set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [find_net $net]
  }
  lappend added $inst
}

# changed registers take their new D logic
foreach change [dict get $edit connect] {
  lassign $change name pin net
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  } else {
    touched $old
  }
  $iterm connect [find_net $net]
}
foreach cell $added {
  foreach iterm [$cell getITerms] {
    touched [$iterm getNet]
  }
}

# each new cell goes to the middle of the cells that it connects to, new ones settling over a few rounds
# The register file's new read gates lie among its read wires, where gcell edges went over capacity with
# no free site beside them, so they keep two each side.
place_beside $added

# With layer separation each read gate goes to the register that it feeds, so that its stubs on the
# lengthened paths' layers are short.
if {[info exists ::env(ECO_GATES_AT_FLOPS)] && $::env(ECO_GATES_AT_FLOPS) eq "1"} {
  set moved 0
  foreach change [dict get $edit connect] {
    lassign $change name pin net
    set flop [find_inst $name]
    foreach iterm [[find_net $net] getITerms] {
      if {[$iterm isOutputSignal] && [lsearch -exact $added [$iterm getInst]] >= 0} {
        lassign [$flop getLocation] x y
        [$iterm getInst] setLocation $x $y
        incr moved
      }
    }
  }
  puts "eco functional: $moved read gates placed at their registers"
}
legalize_new $added {u_core/u_regfile/ 2}

puts [format "eco functional: %d cells added, %d removed" [llength $added] $removed]
check_placement -verbose

write_db $::env(ECO_DB_OUT)
write_def [file rootname $::env(ECO_DB_OUT)].def
