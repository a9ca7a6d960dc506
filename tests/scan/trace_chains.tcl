# READ NETLIST
# The partitions are read as modules and flattened into the top, so every chain is traced leaf to leaf.
suppress_message ORD 2011
set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef/fakeram_256x64.lef
read_lef $lef/fakeram7_256x32.lef
foreach netlist $::env(SCAN_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(SCAN_LEVEL)
set block [ord::get_db_block]

set problems {}
proc problem {text} {
  lappend ::problems $text
  if {[llength $::problems] <= 20} {
    puts "scan: $text"
  }
}

# CELL CLASSES
proc master {inst} {
  return [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [master $inst]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [master $inst]]
}

proc is_inverter {inst} {
  return [string match INV* [master $inst]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_pin {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm != "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# BACKWARD TRACE
# Returns the port that drives a pin through buffers, inverters and clock gates, or an empty string.
# Results are kept by net, because clock and scan enable nets have thousands of loads.
set roots [dict create]
proc root_port {iterm} {
  return [net_root [$iterm getNet]]
}

proc net_root {net} {
  if {$net == "NULL"} {
    return ""
  }
  set name [$net getName]
  if {[dict exists $::roots $name]} {
    return [dict get $::roots $name]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      set root [$bterm getName]
    }
  }
  set driver [driver_of $net]
  if {$root == "" && $driver != "NULL"} {
    set inst [$driver getInst]
    if {[is_buffer $inst] || [is_inverter $inst]} {
      set root [net_root [[$inst findITerm A] getNet]]
    } elseif {[string match ICG* [master $inst]]} {
      set root [net_root [[$inst findITerm CLK] getNet]]
    }
  }
  dict set ::roots $name $root
  return $root
}

# Returns the port that drives a pin through buffers, with a leading ~ if it is inverted on the way.
set enables [dict create]
proc enable_port {iterm} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    return ""
  }
  set name [$net getName]
  if {[dict exists $::enables $name]} {
    return [dict get $::enables $name]
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      set root [$bterm getName]
    }
  }
  set driver [driver_of $net]
  if {$root == "" && $driver != "NULL"} {
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set root [enable_port [$inst findITerm A]]
    } elseif {[is_inverter $inst]} {
      set root [enable_port [$inst findITerm A]]
      if {$root != ""} {
        set root [expr {[string index $root 0] == "~" ? [string range $root 1 end] : "~$root"}]
      }
    }
  }
  dict set ::enables $name $root
  return $root
}

# Returns the cell that drives a pin through buffers and inverters.
proc source_cell {iterm} {
  set net [$iterm getNet]
  while {$net != "NULL"} {
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[is_buffer $inst] || [is_inverter $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return $inst
    }
  }
  return NULL
}

# FORWARD TRACE
# Lists the scan inputs and scan_out ports that a net reaches through buffers and inverters, each with
# the number of inversions on the way modulo 2. Other loads are functional and are not followed.
proc scan_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] == "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[is_buffer $inst] || [is_inverter $inst]} {
        set next [[output_of $inst] getNet]
        if {$next != "NULL"} {
          lappend pending [list $next [expr {$inverted ^ [is_inverter $inst]}]]
        }
      }
    }
  }
  return $found
}

# CHAINS
set chains {}
set chained [dict create]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] != "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  set inverted 0
  set where "port scan_in\[$chain\]"
  while {1} {
    if {$net == "NULL"} {
      problem "chain $chain is open after $where"
      break
    }
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      problem "chain $chain breaks after $where"
      break
    }
    if {[llength $loads] > 1} {
      set names [lmap load $loads {expr {[lindex $load 0] == "port" ? [lindex $load 1] : [[lindex $load 1] getName]}}]
      problem "chain $chain reaches [llength $loads] scan inputs after $where: [lrange $names 0 3]"
      break
    }
    lassign [lindex $loads 0] kind object path_inverted
    set inverted [expr {$inverted ^ $path_inverted}]
    if {$kind == "port"} {
      if {$object != "scan_out\[$chain\]"} {
        problem "chain $chain ends at port $object"
      }
      break
    }
    if {[dict exists $chained [$object getName]]} {
      problem "chain $chain reaches [$object getName] again, which is in chain [dict get $chained [$object getName]]"
      break
    }
    dict set chained [$object getName] $chain
    lappend members $object

    # SDFH has only QN
    set inverted [expr {$inverted ^ 1}]
    set where [$object getName]
    set net [[$object findITerm QN] getNet]
  }
  lappend chains [list $members $inverted]
}
if {[llength $chains] == 0} {
  problem "no port scan_in\[0\]"
}

# CLOCKS AND SCAN ENABLE
set clocks {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain 0]
  set clock ""
  if {[llength $members] > 0} {
    set clock [root_port [clock_pin [lindex $members 0]]]
  }
  lappend clocks $clock
  if {$clock == ""} {
    problem "chain $chain has no clock from a port"
  }
  foreach inst $members {
    set own [root_port [clock_pin $inst]]
    if {$own != $clock} {
      problem "chain $chain mixes clocks: [$inst getName] is on '$own', the chain on '$clock'"
    }
    set enable [enable_port [$inst findITerm SE]]
    if {$enable != "scan_en"} {
      problem "[$inst getName] takes SE from '$enable', not scan_en"
    }
  }
}

# Clock gates must be held open by scan_en, because their functional enables are random in shift.
foreach inst [$block getInsts] {
  if {[string match ICG* [master $inst]]} {
    set enable [enable_port [$inst findITerm SE]]
    if {$enable != "scan_en"} {
      problem "clock gate [$inst getName] takes SE from '$enable', not scan_en"
    }
  }
}

# CHAIN ENDS
# A flop whose D comes from a flop or memory of another clock is a synchronizer's first stage.
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set last [lindex $chains $chain 0 end]
  if {$last == ""} {
    continue
  }
  set source [source_cell [$last findITerm D]]
  if {$source == "NULL" || [clock_pin $source] == "NULL"} {
    continue
  }
  set source_clock [root_port [clock_pin $source]]
  if {$source_clock != [lindex $clocks $chain]} {
    problem "chain $chain ends on [$last getName], a first stage from [$source getName] on '$source_clock'"
  }
}

# SEGMENTS
# The top is flattened with each partition's cells named under its instance, so a chain's run through
# one block is a run of names with one prefix. A chain enters every block at most once.
set blocks {}
foreach netlist $::env(SCAN_NETLISTS) {
  set file [open $netlist]
  foreach {match name} [regexp -all -inline -line {^\s*egs_partition\s+\\?(\S+)\s*\(} [read $file]] {
    lappend blocks $name
  }
  close $file
}

proc block_of {inst} {
  foreach name $::blocks {
    if {[string first "$name/" [$inst getName]] == 0} {
      return $name
    }
  }
  return top
}

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set segments {}
  foreach inst [lindex $chains $chain 0] {
    set name [block_of $inst]
    if {[llength $segments] > 0 && [lindex $segments end 0] == $name} {
      lset segments end 1 [expr {[lindex $segments end 1] + 1}]
    } else {
      lappend segments [list $name 1]
    }
  }
  if {[llength $blocks] > 0} {
    puts "scan: chain $chain runs through [join [lmap segment $segments {join $segment { }}] {, }]"
  }
  set entered [lmap segment $segments {lindex $segment 0}]
  if {[llength $entered] != [llength [lsort -unique $entered]]} {
    problem "chain $chain enters a block twice: $entered"
  }
}

# EVERY SCAN FLOP ONCE
set missing {}
set total 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr total
    if {![dict exists $chained [$inst getName]]} {
      lappend missing [$inst getName]
    }
  }
}
if {[llength $missing] > 0} {
  problem "[llength $missing] of $total scan flops are in no chain, first [lrange $missing 0 4]"
}

# REPORT
set file [open $::env(SCAN_CHAINS) w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  lassign [lindex $chains $chain] members inverted
  puts "scan: chain $chain on [lindex $clocks $chain], [llength $members] flops, [expr {$inverted ? {inverting} : {not inverting}}]"
  puts $file "$chain [lindex $clocks $chain] [llength $members] $inverted"
}
close $file
puts "scan: $total scan flops, [dict size $chained] in chains"

set file [open [file dirname $::env(SCAN_CHAINS)]/members.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set position 0
  foreach inst [lindex $chains $chain 0] {
    puts $file "$chain [incr position] [$inst getName]"
  }
}
close $file

if {[llength $problems] > 0} {
  puts "scan: trace FAIL, problems: [llength $problems]"
  exit 1
}

# SHIFT CONE
# With scan_en high a scan flop ignores D, so the shift depends only on the fan-in of SI, SE and CLK
# and of the scan_out ports. The rest of the logic is removed to make the simulation fast, and D is
# left open. A flop that does not see scan_en high then turns unknown, which the simulation reports.
if {![info exists ::env(SCAN_CONE)]} {
  exit 0
}
set keep [dict create]
set followed [dict create]
set pending {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend pending $inst
  }
}
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]] && [$bterm getNet] != "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pending [$iterm getInst]
      }
    }
  }
}
for {set index 0} {$index < [llength $pending]} {incr index} {
  set inst [lindex $pending $index]
  if {[dict exists $keep [$inst getName]]} {
    continue
  }
  dict set keep [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] == "NULL"} {
      continue
    }
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] == "D"} {
      continue
    }
    set net [$iterm getNet]
    if {[dict exists $followed [$net getName]]} {
      continue
    }
    dict set followed [$net getName] 1
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        lappend pending [$pin getInst]
      }
    }
  }
}

set removed 0
foreach inst [$block getInsts] {
  if {![dict exists $keep [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  } elseif {[is_scan_flop $inst]} {
    [$inst findITerm D] disconnect
  }
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
write_verilog $::env(SCAN_CONE)
puts "scan: shift cone keeps [dict size $keep] cells, $removed removed"
