# scan twins of the kit's flip-flops, and the clock domain of each register
set ::scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# the roots are the three clock muxes at the top and the three clock pins in a partition
proc clock_roots {block} {
  set roots {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_mux2_2"
        && [regexp {u_(core|smp|loop)_mux/u_cell$} [$inst getName] -> domain]} {
      dict set roots [[$inst findITerm X] getNet] clk_$domain
    }
  }
  if {[dict size $roots] == 0} {
    foreach port {clk_core clk_smp clk_loop} {
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no clock root $port"
      }
      dict set roots [$bterm getNet] $port
    }
  }
  if {[dict size $roots] != 3} {
    error "found [dict size $roots] clock roots, expected 3"
  }
  return $roots
}

# follows a clock net back through buffers, inverters and clock gates to a root
proc clock_domain {net roots} {
  while {$net ne "NULL"} {
    if {[dict exists $roots $net]} {
      return [dict get $roots $net]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
