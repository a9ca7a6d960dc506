# SCAN REORDER BY CLOCK LEAF
# The stitch orders a chain by location before the tree exists, so about half of the partition's shift
# paths ran between flops on different leaf nets, and all of its shift paths that missed hold before
# repair did (run 11). With the tree built, the flops at the scan ports are chosen again by clock
# arrival (below). Then each chain keeps its flops, its first and its last, and the flops between are
# taken leaf by leaf: the nearest flop left on the current leaf net, else the nearest flop left on any
# other leaf, whose leaf then becomes the current one.
set block [ord::get_db_block]

source flow/lib/scan_trace.tcl

proc scan_successor {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net == "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] != "NULL" && [[$iterm getMTerm] getName] == "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master]}]
}

# Walks back from a net through buffers to the cell that drives it. Returns that driver and the load
# nearest it behind which the buffers drive nothing but the given load, or the given load itself.
proc scan_link {net load} {
  set shared 0
  while {1} {
    set driver [driver_of $net]
    if {$driver == "NULL" || ![is_buffer [$driver getInst]]} {
      return [list $driver $load]
    }
    set loads [$net getBTermCount]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} {
      set shared 1
    }
    if {!$shared} {
      set load [[$driver getInst] findITerm A]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc port_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK ARRIVALS
# A chain's last flop, and its first where port scan_in[k] drives it, is a port register. Sign-off
# holds those to 5% of the clock's period, and at least 30 ps, from the mean arrival of the clock's
# registers at every corner. The stitch chose the chain ends by structure alone, and in run 26's
# partition the flops that pass its rule lie from 0.9 ps before to 50.8 ps after the mean at SS. The
# arrivals and the means here are sign-off's own (clock_arrival in its SDC library), with placement
# parasitics at each of the flow's corners. The partition's clocks are still ideal at this point; the
# constraints read after the reorder propagate them again.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
foreach clock [lsort -unique $chain_clocks] {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] == 0} {
    error "scan reorder: no clock arrival at the registers of $clock"
  }
  set ::arrival_limit($clock) [expr {max(0.05 * [get_property [get_clocks $clock] period], [sta::time_sta_ui 30e-12])}]
  dict for {pin corners} $pins {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    dict for {corner time} $corners {
      dict set ::arrival_offsets($clock) $inst $corner [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
    }
  }
  utl::info FLW 26 "Clock arrival of $clock: [dict size $pins] registers, mean [join [lmap {corner mean} $means {format "%.1f at %s" [sta::time_sta_ui $mean] $corner}] {, }], limit [format %.2f $::arrival_limit($clock)]."
}

# The largest offset of a flop from its clock's mean over the corners; empty where it has none
proc arrival_offset {inst clock} {
  if {![info exists ::arrival_offsets($clock)] || ![dict exists $::arrival_offsets($clock) $inst]} {
    return ""
  }
  return [tcl::mathfunc::max {*}[lmap offset [dict values [dict get $::arrival_offsets($clock) $inst]] {expr {abs($offset)}}]]
}

proc arrival_text {inst clock} {
  if {[arrival_offset $inst $clock] == ""} {
    return "[$inst getName] (no arrival)"
  }
  return "[$inst getName] ([join [lmap {corner offset} [dict get $::arrival_offsets($clock) $inst] {format "%+.1f at %s" $offset $corner}] {, }])"
}

# PORT REGISTERS
# Each chain is followed back from scan_out[k] through buffers. Position p of a chain takes its scan
# input from the flop at p - 1, directly or through buffers that the repair in placement added. A port
# register stays where it passes the chain end rule and lies within half the limit of the mean.
# Otherwise it changes places with the chain's flop that passes the rule and lies nearest the mean or,
# of those within half the limit, the one nearest the port. Buffers that serve the scan path alone
# stay with the position; where a buffer also drives other loads, the scan path leaves it.
set chain 0
foreach clock $chain_clocks {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port == "NULL" || [$port getNet] == "NULL"} {
    error "scan reorder: no net on scan_out\[$chain\]"
  }
  lassign [scan_link [$port getNet] NULL] driver port_load
  if {$driver == "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    error "scan reorder: scan_out\[$chain\] is driven by no scan flop through buffers"
  }
  set flops [list [$driver getInst]]
  set links {}
  while {1} {
    set si [[lindex $flops 0] findITerm SI]
    lassign [scan_link [$si getNet] $si] driver load
    if {$driver == "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]] ||
        [[$driver getMTerm] getName] != "QN"} {
      break
    }
    if {[lsearch -exact $flops [$driver getInst]] >= 0} {
      error "scan reorder: chain $chain runs in a loop through [[$driver getInst] getName]"
    }
    set flops [linsert $flops 0 [$driver getInst]]
    set links [linsert $links 0 [list [$si getNet] [expr {$load == $si ? "" : $load}]]]
  }
  set links [linsert $links 0 [list [[[lindex $flops 0] findITerm SI] getNet] ""]]

  # The head is a port register where port scan_in[k] drives it through buffers.
  set source [lindex $links 0 0]
  while {[driver_of $source] != "NULL" && [is_buffer [[driver_of $source] getInst]]} {
    set source [[[[driver_of $source] getInst] findITerm A] getNet]
  }
  set in_port NULL
  foreach bterm [$source getBTerms] {
    if {[string match {scan_in*} [$bterm getName]]} {
      set in_port $bterm
    }
  }

  set order $flops
  set last [expr {[llength $flops] - 1}]
  set ends [list [list tail $last $port]]
  if {$in_port != "NULL"} {
    lappend ends [list head 0 $in_port]
  }
  foreach end $ends {
    lassign $end role position end_port
    set current [lindex $order $position]
    set half [expr {$::arrival_limit($clock) / 2}]
    set offset [arrival_offset $current $clock]
    if {[chain_end_fault $current $clock] == "" && $offset != "" && $offset <= $half} {
      utl::info FLW 27 "Scan chain $chain $role stays [arrival_text $current $clock]."
      continue
    }
    if {$role == "tail" && $port_load == "NULL"} {
      error "scan reorder: scan_out\[$chain\] hangs on a net with other loads, so its flop can't change"
    }
    lassign [port_location $end_port] px py
    set best -1
    for {set index 1} {$index < $last} {incr index} {
      set inst [lindex $order $index]
      set offset [arrival_offset $inst $clock]
      if {$offset == "" || [chain_end_fault $inst $clock] != ""} {
        continue
      }
      lassign [$inst getLocation] x y
      set key [expr {$offset <= $half ? [list 0 [expr {abs($x - $px) + abs($y - $py)}]] : [list 1 $offset]}]
      if {$best < 0 || [lindex $key 0] < [lindex $best_key 0] ||
          ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
        set best $index
        set best_key $key
      }
    }
    if {$best < 0} {
      error "scan reorder: chain $chain has no flop that may take the place of its $role [arrival_text $current $clock]"
    }
    set chosen [lindex $order $best]
    utl::info FLW 27 "Scan chain $chain $role [arrival_text $chosen $clock] replaces [arrival_text $current $clock]."
    lset order $best $current
    lset order $position $chosen
  }

  # Reconnect the positions whose flop or predecessor changed. A scan input keeps the position's net
  # while the predecessor stays, and otherwise moves to the new predecessor's QN net, or keeps its
  # buffers, whose input moves there.
  for {set position 0} {$position <= $last} {incr position} {
    set flop_changed [expr {[lindex $order $position] != [lindex $flops $position]}]
    set predecessor_changed [expr {$position > 0 && [lindex $order $position-1] != [lindex $flops $position-1]}]
    if {!$flop_changed && !$predecessor_changed} {
      continue
    }
    set si [[lindex $order $position] findITerm SI]
    lassign [lindex $links $position] si_net buffer_input
    $si disconnect
    if {!$predecessor_changed || $buffer_input != ""} {
      $si connect $si_net
    } else {
      $si connect [[[lindex $order $position-1] findITerm QN] getNet]
    }
    if {$predecessor_changed && $buffer_input != ""} {
      $buffer_input disconnect
      $buffer_input connect [[[lindex $order $position-1] findITerm QN] getNet]
    }
  }
  if {[lindex $order $last] != [lindex $flops $last]} {
    $port_load disconnect
    $port_load connect [[[lindex $order $last] findITerm QN] getNet]
  }
  incr chain
}

# Chain heads are the scan flops whose scan input no scan flop drives.
set heads {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr flop_count
  set head 1
  foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set head 0
    }
  }
  if {$head} {
    lappend heads $inst
  }
}

set chained 0
set crossings_before 0
set crossings_after 0
foreach head $heads {
  set members [list $head]
  set next [scan_successor $head]
  while {$next != "NULL"} {
    lappend members $next
    set next [scan_successor $next]
  }
  incr chained [llength $members]
  if {[llength $members] < 4} {
    continue
  }
  foreach earlier [lrange $members 0 end-1] later [lrange $members 1 end] {
    if {[[$earlier findITerm CLK] getNet] != [[$later findITerm CLK] getNet]} {
      incr crossings_before
    }
  }

  # Interior flops by leaf net, with their locations
  set left {}
  foreach inst [lrange $members 1 end-1] {
    lassign [$inst getLocation] x y
    dict lappend left [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
  }
  set order [list $head]
  lassign [$head getLocation] cx cy
  set leaf [[[$head findITerm CLK] getNet] getName]
  while {[dict size $left] > 0} {
    set pool [expr {[dict exists $left $leaf] ? [list $leaf] : [dict keys $left]}]
    set best ""
    set best_distance 0
    foreach name $pool {
      foreach entry [dict get $left $name] {
        lassign $entry inst x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best == "" || $distance < $best_distance} {
          set best [list $name $entry]
          set best_distance $distance
        }
      }
    }
    lassign $best leaf entry
    lassign $entry inst cx cy
    lappend order $inst
    set remaining [lsearch -all -inline -not -exact [dict get $left $leaf] $entry]
    if {[llength $remaining] == 0} {
      dict unset left $leaf
    } else {
      dict set left $leaf $remaining
    }
  }
  lappend order [lindex $members end]

  # Each scan input moves to its new predecessor's QN net.
  foreach earlier [lrange $order 0 end-1] later [lrange $order 1 end] {
    [$later findITerm SI] disconnect
  }
  foreach earlier [lrange $order 0 end-1] later [lrange $order 1 end] {
    [$later findITerm SI] connect [[$earlier findITerm QN] getNet]
    if {[[$earlier findITerm CLK] getNet] != [[$later findITerm CLK] getNet]} {
      incr crossings_after
    }
  }
}
if {$chained != $flop_count} {
  error "scan reorder: [llength $heads] chains hold $chained of $flop_count scan flops"
}
utl::info FLW 25 "Scan reorder: [llength $heads] chains, $chained flops, shift paths between leaf nets $crossings_before before and $crossings_after after."

# PORT REGISTER CHECK
# Every scan flop reached from a scan port through buffers, as connected now, must lie within the
# limit of its clock's mean at every corner. The tails pass the chain end rule in check_chain_ends,
# the heads here.
set port_faults [check_chain_ends $chain_clocks]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match {scan_in*} $name] && ![string match {scan_out*} $name]} {
    continue
  }
  set chain [regsub {.*\[([0-9]+)\]} $name {\1}]
  set registers {}
  if {[string match {scan_out*} $name]} {
    set driver [lindex [scan_link [$bterm getNet] NULL] 0]
    if {$driver != "NULL" && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
      lappend registers [$driver getInst]
    }
  } else {
    set pending [list [$bterm getNet]]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
          lappend pending [[$inst findITerm Y] getNet]
        } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
          lappend registers $inst
        }
      }
    }
  }
  foreach inst $registers {
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    set fault [expr {[string match {scan_in*} $name] ? [chain_end_fault $inst [lindex $chain_clocks $chain]] : ""}]
    set offset [arrival_offset $inst $clock]
    if {$fault != ""} {
      utl::warn FLW 28 "Port register of $name [$inst getName] is $fault."
      incr port_faults
    } elseif {$offset == "" || $offset > $::arrival_limit($clock)} {
      utl::warn FLW 28 "Port register of $name [arrival_text $inst $clock] lies outside [format %.2f $::arrival_limit($clock)] of the mean."
      incr port_faults
    } else {
      utl::info FLW 28 "Port register of $name [arrival_text $inst $clock]."
    }
  }
}
if {$port_faults > 0} {
  error "scan reorder: $port_faults scan port registers break the chain end rule or the clock arrival limit"
}
