source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/scan_rules.tcl

read_verilog $::env(NETLIST)
link_design pinafore_chip
read_sdc $::env(SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the level's rows, band and frozen height
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "pinafore"}]
source $::env(FLOW_DIR)/levels/$level.tcl

# macros by the wrapper that holds them
set macro {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set parts [split [$inst getName] /]
    set wrapper [lindex [split [lindex $parts end-1] .] end]
    dict set macro $wrapper $inst
  }
}
foreach wrapper [concat $north_row $south_row $band] {
  if {![dict exists $macro $wrapper]} {
    error "no macro found for $wrapper"
  }
}

# area of cells and macros, with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach inst [scan_candidates $block] {
  set master [$inst getMaster]
  set twin [[ord::get_db] findMaster [scan_twin [$master getName]]]
  if {$twin ne "NULL"} {
    set cell_area [expr {$cell_area + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# core: the macro rows with their channels set the width, 54% utilization the height
set channel 60.0
set utilization 0.54
set row_width 0.0
foreach row [list $north_row $south_row] {
  set width [expr {$channel * [llength $row]}]
  foreach wrapper $row {
    set width [expr {$width + double([[[dict get $macro $wrapper] getMaster] getWidth]) / $dbu}]
  }
  set row_width [expr {max($row_width, $width)}]
}
set site_width 0.48
set row_height 3.78
set core_width [expr {ceil($row_width / $site_width) * $site_width}]
set derived_height [expr {($macro_area + $cell_area) / $utilization / $core_width}]
set derived_height [expr {round($derived_height / $row_height) * $row_height}]

# the outline is frozen with the RTL at 54% of the design of that freeze (the level's core_height); the
# height derived from this netlist must stay within 2% of it. Before the freeze the derived height is taken.
if {$core_height eq ""} {
  set core_height $derived_height
  puts [format "floorplan: no frozen outline, core height %.2f um derived at 54%%" $core_height]
} elseif {abs($derived_height - $core_height) > 0.02 * $core_height} {
  error [format "floorplan: 54%% utilization now needs a core %.2f um high, against the frozen %.2f um" $derived_height $core_height]
}

# pad ring: seal ring 70, bond pad 70, pad cell 180 and the core ring 45 on each side
set margin 365.0
set core_x [expr {round($margin / 0.48) * 0.48}]
set core_y [expr {round($margin / $row_height) * $row_height}]
set die_width [expr {ceil($core_x + $core_width + $margin)}]
set die_height [expr {ceil($core_y + $core_height + $margin)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.0f x %.0f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# supplies, joined before the pad ring so that its abutting rails take these nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

source $::env(FLOW_DIR)/pad_ring.tcl

# macro rows flush with the north and south core edges, pins towards the middle band
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

set x $core_lx
foreach wrapper $north_row {
  set inst [dict get $macro $wrapper]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$core_uy - $height}]] -orientation R0 -exact
  set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu + $channel}]
}
set x $core_lx
foreach wrapper $south_row {
  set inst [dict get $macro $wrapper]
  place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation MX -exact
  set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu + $channel}]
}

# the band's macros at the east end of the middle band, centred on it, the last flush with the east core
# edge and each other a channel west of the next
set x $core_ux
foreach wrapper [lreverse $band] {
  set inst [dict get $macro $wrapper]
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set band_y [expr {round(($core_ly + $core_uy - $height) / 2.0 / 0.42) * 0.42}]
  place_macro -macro_name [$inst getName] -location [list [expr {$x - $width}] $band_y] -orientation R0 -exact
  set x [expr {$x - $width - $channel}]
}

# the floorplan stops on a macro overlap, a channel under 60 um, or a corridor under 250 um between a band
# macro and a row macro above or below it
set corridor_min 250.0
set boxes {}
foreach wrapper [concat $north_row $south_row $band] {
  set box [[dict get $macro $wrapper] getBBox]
  lappend boxes [list $wrapper [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
foreach first $boxes {
  lassign $first name ax0 ay0 ax1 ay1
  foreach second $boxes {
    lassign $second other bx0 by0 bx1 by1
    if {$name >= $other} {
      continue
    }
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if {$gap_x < 0 && $gap_y < 0} {
      error "floorplan: $name overlaps $other"
    }
    if {$gap_y < 0 && $gap_x < $channel - 0.01} {
      error [format "floorplan: the channel between %s and %s is %.2f um, under %.0f um" $name $other $gap_x $channel]
    }
    set in_band [expr {[lsearch $band $name] >= 0 || [lsearch $band $other] >= 0}]
    set in_rows [expr {[lsearch $band $name] < 0 || [lsearch $band $other] < 0}]
    if {$in_band && $in_rows && $gap_x < 0 && $gap_y < $corridor_min} {
      error [format "floorplan: the corridor between %s and %s is %.2f um, under %.0f um" $name $other $gap_y $corridor_min]
    }
  }
}
foreach wrapper $band {
  set corridor 1e9
  foreach entry $boxes {
    lassign $entry other bx0 by0 bx1 by1
    if {[lsearch $band $other] >= 0} {
      continue
    }
    lassign [lindex $boxes [lsearch -index 0 $boxes $wrapper]] name ax0 ay0 ax1 ay1
    if {max($bx0 - $ax1, $ax0 - $bx1) < 0} {
      set corridor [expr {min($corridor, max($by0 - $ay1, $ay0 - $by1))}]
    }
  }
  puts [format "floorplan: %s in the band, corridors of %.2f um at least" $wrapper $corridor]
}

foreach inst [dict values $macro] {
  $inst setPlacementStatus FIRM
}

# channels between the macros of a row or of the band take buffers only
foreach row [list $north_row $south_row $band] {
  set previous ""
  foreach wrapper $row {
    set box [[dict get $macro $wrapper] getBBox]
    if {$previous ne ""} {
      set blockage [odb::dbBlockage_create $block [$previous xMax] [expr {min([$previous yMin], [$box yMin])}] \
        [$box xMin] [expr {max([$previous yMax], [$box yMax])}]]
      $blockage setSoft
    }
    set previous $box
  }
}

# rows end 10 um short of every macro; the kit has no well taps, so this is the whole tap step
set halo 10.0
cut_rows -halo_width_x $halo -halo_width_y $halo

write_db $::env(RESULTS)/1_floorplan.odb
write_def $::env(RESULTS)/1_floorplan.def
