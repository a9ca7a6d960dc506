# CLOCK AND DRIVER TRACING
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
}

# A flop whose D comes straight from a flop of another clock is a synchronizer's first stage, and
# must not end a chain.
proc is_first_stage {inst clock} {
  set driver [driver_of [[$inst findITerm D] getNet]]
  if {$driver == "NULL"} {
    return 0
  }
  set clock_pin [[$driver getInst] findITerm CLK]
  if {$clock_pin == "NULL"} {
    return 0
  }
  return [expr {[clock_root [$clock_pin getNet]] != $clock}]
}
