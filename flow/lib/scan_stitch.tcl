# SCAN STITCH
# Chain k runs through its flops to port scan_out[k]. Where the netlist already drives scan_out[k]
# from a chain (at the top, the partitions' chains in series from scan_in[k]), the flops follow that
# chain, so the partitions' scan inputs stay as the RTL connects them; otherwise they follow port
# scan_in[k]. SCAN_CHAIN_CLOCKS names the clock of each chain. A clock's flops are ordered by location, in a serpentine over bands of ten rows, and cut
# into equal runs, one for each of its chains, and each chain ends on a flop that the chain end rule
# allows (scan_trace.tcl). The chains invert, because SDFH has only QN.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/lib/scan_trace.tcl

# FLOPS BY CLOCK
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {[lsearch -exact $chain_clocks $clock] < 0} {
      error "scan flop [$inst getName] is clocked from '$clock', which has no chain"
    }
    dict lappend flops $clock $inst
  }
}

# ORDER BY LOCATION
set band [expr {10 * round(0.27 * $dbu)}]
set width [[$block getDieArea] xMax]
set runs {}
foreach clock [lsort -unique $chain_clocks] {
  set keyed {}
  foreach inst [dict get $flops $clock] {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? $width - $x : $x}]
    lappend keyed [list [expr {$row * ($width + 1) + $along}] $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]

  set count [llength [lsearch -all -exact $chain_clocks $clock]]
  set total [llength $ordered]
  for {set run 0} {$run < $count} {incr run} {
    dict lappend runs $clock [lrange $ordered [expr {$run * $total / $count}] [expr {($run + 1) * $total / $count - 1}]]
  }
}

# CONNECT
proc ports_buffer_master {} {
  return [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
}
set chain 0
foreach clock $chain_clocks {
  set members [lindex [dict get $runs $clock] 0]
  dict set runs $clock [lrange [dict get $runs $clock] 1 end]

  # CHAIN END
  # The last flop is the port register of scan_out[k], and the clock's arrival there is not known yet,
  # so it is chosen by structure (chain_end_fault): of the run's flops that may end a chain, the one
  # nearest the port moves to the end.
  set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set last_index -1
  set index -1
  foreach inst $members {
    incr index
    if {[chain_end_fault $inst $clock] != ""} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$last_index < 0 || $distance < $nearest} {
      set last_index $index
      set nearest $distance
    }
  }
  if {$last_index < 0} {
    error "chain $chain on $clock has no flop that may end it"
  }
  set members [concat [lreplace $members $last_index $last_index] [list [lindex $members $last_index]]]

  # The chain's head: the net that drives scan_out[k], unless that is a tie cell's (the RTL's constant
  # output), else port scan_in[k]'s net behind its port buffers.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  set old_driver [driver_of $old]
  while {$old_driver != "NULL" && [string match BUF* [[[$old_driver getInst] getMaster] getName]]} {
    set old_driver [driver_of [[[$old_driver getInst] findITerm A] getNet]]
  }
  set follows_chain [expr {$old_driver != "NULL" && ![string match TIE* [[[$old_driver getInst] getMaster] getName]]}]
  if {$follows_chain} {
    # The net keeps the chain that drives it, and loses the port's name, which the port's new net
    # takes when the netlist is written: two nets of one name would be one net with two drivers.
    set net $old
    $net rename "scan_chain_${chain}_into_top"
  } else {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {[llength [$net getITerms]] == 1 && [string match BUF* [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]} {
      set net [[[[lindex [$net getITerms] 0] getInst] findITerm Y] getNet]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        error "scan_in\[$chain\] already has a load, [[$iterm getInst] getName], but scan_out\[$chain\] is tied"
      }
    }
    # The RTL leaves scan_in[k] unloaded, so the port buffering before the stitch (the partition)
    # passed it by: it gets its input buffer here, at the port, as scan_out[k] does below.
    if {[$net getBTermCount] > 0 && (![info exists ::env(DONT_BUFFER_PORTS)] || !$::env(DONT_BUFFER_PORTS))} {
      set buffer [odb::dbInst_create $block [ports_buffer_master] "scan_in_buffer_$chain"]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "scan_in_$chain"]
      [$buffer findITerm Y] connect $net
      set pin_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
      $buffer setLocation [$pin_box xMin] [$pin_box yMin]
      $buffer setPlacementStatus PLACED
    }
  }
  $port disconnect

  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $net
    }
  }
  # Where the flow buffered the ports before the stitch (the partition), scan_out[k] gets its output
  # buffer here, at the port; the detailed placement legalizes it. At the top the ports are buffered
  # after the stitch.
  if {![info exists ::env(DONT_BUFFER_PORTS)] || !$::env(DONT_BUFFER_PORTS)} {
    set buffer [odb::dbInst_create $block [ports_buffer_master] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_out_$chain"]
    [$buffer findITerm Y] connect $net
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
  }
  $port connect $net

  # The tie cell that drove the port before is now dead.
  if {!$follows_chain} {
    set dead [list $old]
    while {[llength $dead] > 0} {
      set candidate [lindex $dead 0]
      set dead [lrange $dead 1 end]
      if {[$candidate getBTermCount] > 0} {
        continue
      }
      set driver NULL
      set loaded 0
      foreach iterm [$candidate getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal]} {
          set loaded 1
        }
      }
      if {$loaded} {
        continue
      }
      if {$driver != "NULL"} {
        set inst [$driver getInst]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
            lappend dead [$iterm getNet]
          }
        }
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $candidate
    }
  }
  puts "Scan: chain $chain on $clock, [llength $members] flops"
  incr chain
}

# CHAIN END CHECK
set end_faults [check_chain_ends $chain_clocks]
if {$end_faults > 0} {
  error "$end_faults scan chains end on a flop that breaks the chain end rule"
}

# SUPPLIES
# Timing-driven placement has added buffers, which join the supply nets here.
global_connect
