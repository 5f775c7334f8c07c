# flops of the chains: every flip-flop but the tck domain and the first stage of each synchronizer

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $inverted]
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    set name [$source getName]
    if {[regexp {^u_pad_|^u_core/u_cg_[a-z_]+/u_cell$|^u_core/u_smp_mux/u_cell$} $name]} {
      return [list $name $inverted]
    }
    if {[regexp {^sg13g2_inv_} $master]} {
      set inverted [expr {!$inverted}]
      set net [[$source findITerm A] getNet]
    } elseif {[regexp {^sg13g2_buf_} $master]} {
      set net [[$source findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
      set net [[$source findITerm CLK] getNet]
    } else {
      return [list $name $inverted]
    }
  }
  return [list none $inverted]
}

proc scan_twin {master} {
  if {[regexp {^sg13g2_(dfrbpq?_\d)$} $master -> base]} {
    return sg13g2_s$base
  }
  return ""
}

proc scan_candidates {block} {
  set found {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[scan_twin $master] eq "" && ![regexp {^sg13g2_sdfrbpq?_\d$} $master]} {
      continue
    }
    if {[regexp {(^|/)stage1(\$[^/]*)?$} [$inst getName]]} {
      continue
    }
    if {[lindex [clock_root $inst] 0] eq "u_pad_tck"} {
      continue
    }
    lappend found $inst
  }
  return $found
}
