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

# A clock that passes a clock gate on its way from the port
proc clock_gated {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return 0
    }
  }
}

# The cell that drives a pin, through buffers and inverters: SDFH has only QN, so each plain stage
# of a synchronizer reads the one before through an inverter.
proc source_of {iterm} {
  set net [$iterm getNet]
  while {$net != "NULL"} {
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match HB* $master]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc is_flop {inst} {
  return [expr {[$inst findITerm CLK] != "NULL" && [$inst findITerm D] != "NULL"}]
}

# SYNCHRONIZER STAGES
# A stage is a flop whose D comes, through buffers and inverters and at most one logic cell, from a
# flop of another clock, from an asynchronously cleared flop (a reset synchronizer) or from another
# stage. The logic cell covers the reset synchronizers' scan bypass in front of the first plain
# stage and the reset term in front of the handshake's third stage, which the crossings check counts
# as a stage. Registers loaded across one cell from another clock's data (the access fields, the
# register file, the AHB read data) match as well, which only keeps them off the chain ends.
proc is_synchronizer_stage {inst} {
  global synchronizer_stages
  set name [$inst getName]
  if {[info exists synchronizer_stages($name)]} {
    return $synchronizer_stages($name)
  }
  set synchronizer_stages($name) 0
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  set cell [source_of [$inst findITerm D]]
  set sources {}
  if {$cell != "NULL" && [is_flop $cell]} {
    lappend sources $cell
  } elseif {$cell != "NULL" && [[$cell getMaster] getType] == "CORE"} {
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        set source [source_of $iterm]
        if {$source != "NULL" && [is_flop $source]} {
          lappend sources $source
        }
      }
    }
  }
  foreach source $sources {
    set source_master [[$source getMaster] getName]
    if {[clock_root [[$source findITerm CLK] getNet]] != $clock || [string match DFFASR* $source_master] ||
        ([string match SDFH* $source_master] && [is_synchronizer_stage $source])} {
      set synchronizer_stages($name) 1
      break
    }
  }
  return $synchronizer_stages($name)
}

# CHAIN END RULE
# A chain's last flop drives scan_out[k], so it is a port register: its clock must arrive with the
# other registers', and a synchronizer stage must feed nothing but its next stage. It must be clocked
# from the chain's clock through buffers alone, and be no synchronizer stage.
proc chain_end_fault {inst clock} {
  set clock_net [[$inst findITerm CLK] getNet]
  if {[clock_root $clock_net] != $clock} {
    return "clocked from '[clock_root $clock_net]', not $clock"
  }
  if {[clock_gated $clock_net]} {
    return "behind a clock gate"
  }
  if {[is_synchronizer_stage $inst]} {
    return "a synchronizer stage"
  }
  return ""
}

# Checks the flop that drives each scan_out[k] against the rule, prints one line a chain and returns
# the number of faults.
proc check_chain_ends {chain_clocks} {
  set block [ord::get_db_block]
  set faults 0
  set chain 0
  foreach clock $chain_clocks {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set last NULL
    if {$port != "NULL" && [$port getNet] != "NULL"} {
      set driver [driver_of [$port getNet]]
      while {$driver != "NULL" && ([string match BUF* [[[$driver getInst] getMaster] getName]] ||
                                  [string match INV* [[[$driver getInst] getMaster] getName]])} {
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
      }
      if {$driver != "NULL" && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
        set last [$driver getInst]
      }
    }
    if {$last == "NULL"} {
      set fault "driven by no scan flop"
      set name none
    } else {
      set fault [chain_end_fault $last $clock]
      set name [$last getName]
    }
    if {$fault == ""} {
      puts "Scan end: chain $chain ($clock) ends on $name"
    } else {
      puts "Scan end: chain $chain ($clock) ends on $name, $fault"
      incr faults
    }
    incr chain
  }
  return $faults
}
