# Clock path walk

# Find the cell that drives a net
proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_clock_repeater {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} $master]
}

# Find the clock root of a flop
# Clock paths run from a root mux through clock gates and buffers, so the walk follows each driver's clock or data input back to one of the two muxes. The result is dsp, pclk, or "" when the walk ends elsewhere.
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^u_clock_mux_(dsp|pclk)/} [$driver getName] -> root]} {
      return $root
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_clock_repeater $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Find the clock gate of a flop
# The name of the first clock gate up the clock path marks the flop's clock region, and flops without one share the region "free".
proc clock_region {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || [string match u_clock_mux_* [$driver getName]]} {
      return free
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![is_clock_repeater $master]} {
      return free
    }
    set net [[$driver findITerm A] getNet]
  }
  return free
}
