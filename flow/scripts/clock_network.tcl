# CLOCK NETWORK WALK
# Nets reached from the start nets through buffers, inverters, clock muxes and clock gates, in the order
# met. Flops end the walk, so the result divider's output is reached only through the result mux. With
# gates 0 the walk stops at clock gates as well, and with muxes 0 at clock muxes.
proc clock_network_nets {start_nets {gates 1} {muxes 1}} {
  set pending $start_nets
  set nets {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [lsearch -exact $nets $net] >= 0} {
      continue
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
        lappend pending [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
      } elseif {$muxes && [regexp {^sg13g2_mux2_\d+$} $master] && $pin in {A0 A1}} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {$gates && [regexp {^sg13g2_s?lgcp_\d+$} $master] && $pin eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $nets
}

proc pad_clock_nets {pads} {
  set block [ord::get_db_block]
  set nets {}
  foreach pad $pads {
    lappend nets [[[$block findInst u_pad_$pad] findITerm p2c] getNet]
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  return $loads
}

proc register_pin_name {iterm} {
  return [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# Takes out the delay buffer (clkbuf_balance_*) right ahead of a clock pin. Returns 0 where there is none.
proc remove_delay {iterm} {
  set driver [net_driver [$iterm getNet]]
  if {$driver eq "NULL" || ![string match clkbuf_balance_* [[$driver getInst] getName]]} {
    return 0
  }
  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  set output [$iterm getNet]
  $iterm disconnect
  $iterm connect $input
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  return 1
}
