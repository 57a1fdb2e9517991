# Clock tree queries

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follow a clock net down through buffers, inverters and clock gates, passing over antenna diodes.
# The tree builder's dummy loads (bufinv) are inverters without a load, so they end no path.
# Route-13 counted them as registers before bufinv was in the list (8,838 for 8,800).
# Returns a dict of database objects: the sink pins that end the tree, the clock gates,
# the buffers and every net, the root net first.
proc clock_tree {root_net} {
  set tree [dict create sinks {} gates {} buffers {} nets {}]
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    dict lappend tree nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__diode_} $master]} {
        continue
      } elseif {[regexp {__sdlclkp_} $master]} {
        dict lappend tree gates $inst
      } elseif {[regexp {__(clkbuf|buf|bufinv|clkinv|clkinvlp|inv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$} $master]} {
        dict lappend tree buffers $inst
      } else {
        dict lappend tree sinks $iterm
        continue
      }
      set output [output_iterm $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $tree
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_macro_pin {iterm} {
  return [[[$iterm getInst] getMaster] isBlock]
}

# Latest arrival of the rising clock edge at a pin, in ns, over the loaded corners.
# The pin property searches only up to the pin's level, which is cheap on a clock network.
proc rise_arrival {iterm} {
  set pin [sta::find_pin [iterm_name $iterm]]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# Minimum, maximum and mean rising arrival over a list of pins, in ns
proc arrival_spread {iterms} {
  set values {}
  foreach iterm $iterms {
    set arrival [rise_arrival $iterm]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  if {[llength $values] == 0} {
    return {}
  }
  set sum [tcl::mathop::+ {*}$values]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {$sum / [llength $values]}] [llength $values]]
}
