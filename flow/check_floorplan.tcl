set block_name $::env(BLOCK)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc check {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc top_layer_of {box} {
  if {![$box isVia]} {
    return [$box getTechLayer]
  }
  set via [$box getTechVia]
  if {$via == "NULL"} {
    set via [$box getBlockVia]
  }
  return [$via getTopLayer]
}

proc setting {name} {
  set text [read [open flow/$::block_name/config.mk]]
  append text [read [open flow/common.mk]]
  if {![regexp -line "^export $name = (.*)$" $text -> value]} {
    return ""
  }
  return [string trim $value]
}

# TARGETS
set targets {
  egs_partition {utilization 52 utilization_placed 70 halo 2.0 pin_edge south pin_layer M5 pin_corner_span 40
                 top_layer M6 top_supply_layer M6 chains 4}
  egs_top       {utilization 0 utilization_placed 70 halo 2.0 pin_edge {} pin_layer {} pin_corner_span 0
                 top_layer M7 top_supply_layer M9 chains 5}
}
set target [dict get $targets $block_name]

# UTILIZATION
# At the top the hardened partitions are taken out of the core, so the figure is the spine's.
set cell_area 0
set macro_area 0
set block_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master getName] == "egs_partition"} {
    set block_area [expr {$block_area + $area}]
  } elseif {[$master getType] == "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * double([$core dy]) - $block_area}]
set placed_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
check utilization_placed [expr {$placed_utilization <= [dict get $target utilization_placed]}] \
  [format "%.1f%% of the core outside partitions (cells and macros), at most %s%%" $placed_utilization [dict get $target utilization_placed]]

if {[dict get $target utilization] > 0} {
  check utilization_setting [expr {[setting CORE_UTILIZATION] == [dict get $target utilization]}] \
    "CORE_UTILIZATION is [setting CORE_UTILIZATION], target [dict get $target utilization]"

  # The synthesized area sized the core, so it must fill the target share of it.
  set stat [read [open build/$block_name/reports/asap7/$block_name/base/synth_stat.txt]]
  # The last figure for the block is its total: a hierarchical report lists the top's own cells first.
  set matches [regexp -all -inline "Chip area for (?:top )?module '\\\\$block_name': (\[0-9.\]+)" $stat]
  if {[llength $matches] == 0} {
    error "no chip area for $block_name in the synthesis report"
  }
  set synth_area [lindex $matches end]
  set floorplan_utilization [expr {100.0 * $synth_area * $dbu * $dbu / $core_area}]
  check utilization_floorplan [expr {abs($floorplan_utilization - [dict get $target utilization]) < 0.5}] \
    [format "synthesized area %.0f um2 is %.2f%% of the core" $synth_area $floorplan_utilization]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK"} {
    lappend macros $inst
  }
}
set grid [expr {round([$tech getManufacturingGrid])}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  check "macro_fixed $name" [expr {$status in {FIRM LOCKED COVER}}] "placement status $status"
  check "macro_inside $name" [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] \
    "([microns [$box xMin]], [microns [$box yMin]]) to ([microns [$box xMax]], [microns [$box yMax]])"
  lassign [$inst getOrigin] x y
  check "macro_grid $name" [expr {$x % $grid == 0 && $y % $grid == 0}] "origin ([microns $x], [microns $y])"
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other != $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      check "macro_overlap $name" 0 "overlaps [$other getName]"
    }
  }

  # Pins face the logic: the kit's pins are on the master's left edge, so a macro on the west edge
  # must be mirrored about the y axis and one on the east edge must not.
  set orient [$inst getOrient]
  if {$block_name == "egs_partition"} {
    set west [expr {[$box xMin] == [$core xMin]}]
    set east [expr {[$box xMax] == [$core xMax]}]
    check "macro_edge $name" [expr {$west || $east}] "flush with the west or east core edge"
    check "macro_orientation $name" [expr {($west && $orient == "MY") || ($east && $orient == "R0")}] \
      "orientation $orient on the [expr {$west ? "west" : ($east ? "east" : "inner")}] edge"
    check "macro_track $name" [expr {$y % round(0.048 * $dbu) == 0}] "origin y [microns $y] on the M4 pitch"
  }
}

# KEEP-OUTS
# No row, and once cells are legalized no standard cell, within the halo of a macro.
set halo [expr {round([dict get $target halo] * $dbu)}]
proc in_halo {box} {
  global macros halo
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
        [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      return 1
    }
  }
  return 0
}
set rows {}
foreach row [$block getRows] {
  if {[in_halo [$row getBBox]]} {
    lappend rows [$row getName]
  }
}
check macro_halo_rows [expr {[llength $rows] == 0}] "[llength $rows] rows inside a [dict get $target halo] um halo [lrange $rows 0 4]"

if {$::env(STAGE) == "detailed"} {
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] != "BLOCK" && [in_halo [$inst getBBox]]} {
      lappend intruders [$inst getName]
    }
  }
  check macro_halo_cells [expr {[llength $intruders] == 0}] "[llength $intruders] cells inside a [dict get $target halo] um halo [lrange $intruders 0 4]"
}

# ROUTING LAYERS
set top_layer [dict get $target top_layer]
check routing_setting [expr {[setting MAX_ROUTING_LAYER] == $top_layer}] "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], limit $top_layer"
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer [dict get $target top_supply_layer]] getRoutingLevel]
set above {}
foreach net [$block getNets] {
  set limit [expr {[$net getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[[top_layer_of $box] getRoutingLevel] > $limit} {
        lappend above [$net getName]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend above [$bterm getName]
      }
    }
  }
}
check routing_top_layer [expr {[llength $above] == 0}] "[llength [lsort -unique $above]] nets or pins above $top_layer (supplies [dict get $target top_supply_layer]) [lrange [lsort -unique $above] 0 4]"

if {$block_name == "egs_partition"} {
  # Every third M6 track (y = 0.016 + 0.192 k) is the top's: no track, no partition metal, and a
  # blockage on each.
  set m6 [$tech findLayer M6]
  set reserve_pitch [expr {round(0.192 * $dbu)}]
  set reserve_offset [expr {round(0.016 * $dbu)}]
  set tracks [[$block findTrackGrid $m6] getGridY]
  set reserved_tracks 0
  foreach track $tracks {
    if {($track - $reserve_offset) % $reserve_pitch == 0} {
      incr reserved_tracks
    }
  }
  check m6_reserved_tracks [expr {[llength $tracks] > 0 && $reserved_tracks == 0}] "[llength $tracks] M6 tracks, $reserved_tracks on reserved positions"

  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] == $m6 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax] &&
        ([$box yMin] + [$box yMax]) / 2 % $reserve_pitch == $reserve_offset} {
      incr blocked
    }
  }
  set reserved_count [expr {([$die yMax] - $reserve_offset) / $reserve_pitch + 1}]
  check m6_reserved_blockages [expr {$blocked == $reserved_count}] "$blocked of $reserved_count reserved tracks blocked"

  # A partition wire on M6 must keep 0.032 um from the top's wire on a reserved track. A via is judged
  # by its M6 part, one track wide about its centre.
  set clash {}
  set keep [expr {round(0.048 * $dbu)}]
  set half_width [expr {round(0.016 * $dbu)}]
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[top_layer_of $box] != $m6} {
          continue
        }
        set bottom [$box yMin]
        set top [$box yMax]
        if {[$box isVia]} {
          set bottom [expr {([$box yMin] + [$box yMax]) / 2 - $half_width}]
          set top [expr {$bottom + 2 * $half_width}]
        }
        set track [expr {(($bottom - $keep - $reserve_offset) / $reserve_pitch + 1) * $reserve_pitch + $reserve_offset}]
        if {$track - $keep < $top} {
          lappend clash "[$net getName] at y [microns $bottom]"
        }
      }
    }
  }
  check m6_reserved_clear [expr {[llength $clash] == 0}] "[llength $clash] supply shapes too close to a reserved track [lrange $clash 0 2]"

  # The supply pins are single-track M6 straps, VDD and VSS side by side.
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    set shapes 0
    set narrow 1
    if {$bterm != "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          incr shapes
          if {[$box getTechLayer] != $m6 || [$box getDY] != round(0.032 * $dbu)} {
            set narrow 0
          }
        }
      }
    }
    check "supply_pins $net_name" [expr {$shapes > 0 && $narrow}] "$shapes M6 pin shapes, each one 0.032 um track"
  }
}

# PINS
if {[dict get $target pin_edge] == "south"} {
  set corner_x [$die xMax]
  set span [expr {round([dict get $target pin_corner_span] * $dbu)}]
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set ok 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set ok [expr {[$box yMin] == [$die yMin] && [[$box getTechLayer] getName] == [dict get $target pin_layer] &&
                      [$box xMin] >= $corner_x - $span}]
      }
    }
    if {!$ok} {
      lappend wrong [$bterm getName]
    }
  }
  check pin_side [expr {[llength $wrong] == 0}] "[llength $wrong] ports off the south edge, off [dict get $target pin_layer] or beyond [dict get $target pin_corner_span] um of the south-east corner [lrange $wrong 0 4]"
}

# NETLIST
# Every signal net has exactly one driver: a cell output or an input port.
set contested {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      incr drivers
    }
  }
  if {$drivers > 1} {
    lappend contested [$net getName]
  }
}
check single_driver [expr {[llength $contested] == 0}] "[llength $contested] nets with more than one driver [lrange $contested 0 4]"

# SCAN
source flow/lib/scan_trace.tcl

set plain {}
set gates 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops [$inst getName]
  } elseif {[string match ICG* $master]} {
    incr gates
  } elseif {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
    lappend plain [$inst getName]
  }
}
check scan_flops [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] "[llength $scan_flops] scan flops, [llength $plain] flops outside scan [lrange $plain 0 4]"
check clock_gates [expr {$gates > 0}] "$gates clock gates"

# Loads reached from a net through buffers, as repair may have split it.
proc loads_through_buffers {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      lappend loads $bterm
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

set chained {}
set lengths {}
set chain_count [dict get $target chains]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port == "NULL"} {
    check "scan_chain $chain" 0 "no port scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set reaches_port 0
  set clocks {}
  set last ""
  while {1} {
    set next ""
    foreach load [loads_through_buffers $net] {
      if {[$load getName] == "scan_out\[$chain\]"} {
        set reaches_port 1
      } elseif {[string match *ITerm* $load] && [[$load getMTerm] getName] == "SI"} {
        set next [$load getInst]
      }
    }
    if {$next == "" || [lsearch -exact $chained [$next getName]] >= 0} {
      break
    }
    set reaches_port 0
    lappend chained [$next getName]
    incr length
    lappend clocks [clock_root [[$next findITerm CLK] getNet]]
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths $length
  set clocks [lsort -unique $clocks]
  check "scan_chain $chain" [expr {$length > 0 && ($reaches_port || $block_name == "egs_top")}] "$length flops, ends at scan_out\[$chain\]: $reaches_port"
  check "scan_clock $chain" [expr {[llength $clocks] == 1}] "clocked by $clocks"
  check "scan_end $chain" [expr {$last != "" && ![is_first_stage $last [lindex $clocks 0]]}] "last flop [expr {$last == "" ? "none" : [$last getName]}]"
}
set loose {}
set enable [$block findBTerm scan_en]
foreach name $scan_flops {
  set net [[[$block findInst $name] findITerm SE] getNet]
  while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set net NULL
    } else {
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  if {$net == "NULL" || [lsearch -exact [$net getBTerms] $enable] < 0} {
    lappend loose $name
  }
}
check scan_enable [expr {[llength $loose] == 0}] "[llength $loose] scan flops whose SE is not driven from scan_en [lrange $loose 0 4]"
check scan_coverage [expr {[llength $chained] == [llength $scan_flops]}] "[llength $chained] of [llength $scan_flops] scan flops on a chain"
if {[llength $lengths] > 1} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  check scan_balance [expr {$longest - $shortest <= 1 || $block_name == "egs_top"}] "chain lengths $lengths"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
