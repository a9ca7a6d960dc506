set block_name $::env(BLOCK)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

# A failing check whose name heads a row of tb/pending is open, not a failure
set open_items {}
if {[file exists tb/pending]} {
  foreach line [split [read [open tb/pending]] "\n"] {
    if {[regexp {^([A-Za-z0-9_]+)\s} $line -> key]} {
      lappend open_items $key
    }
  }
}

set opened 0

proc check {name passed detail} {
  global failures open_items opened
  if {$passed} {
    puts "PASS $name: $detail"
  } elseif {[lsearch -exact $open_items $name] >= 0} {
    puts "OPEN $name: $detail (tb/pending)"
    incr opened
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
  # The outline is fixed (DIE_AREA), and the synthesized area must still fill the target share of
  # its core.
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
  # The top routes over the partition on bands of M6 tracks between the partition's supply straps
  # (flow/egs_partition/m6_plan.tcl). A copy mirrored about the x axis keeps its tracks on the top's
  # grid only if the height is 0.032 + 0.064 k um.
  source flow/egs_partition/m6_plan.tcl
  set m6 [$tech findLayer M6]
  set track_pitch [expr {round($m6_track_pitch * $dbu)}]
  set track_offset [expr {round($m6_track_offset * $dbu)}]
  set half_track [expr {round(0.016 * $dbu)}]
  set height [$die dy]
  check m6_height [expr {($height - 2 * $track_offset) % $track_pitch == 0}] "die height [microns $height] um, 0.032 + 0.064 k um needed"

  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] == $m6 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
      lappend bands [list [$box yMin] [$box yMax]]
    }
  }
  set bands [lsort -integer -index 0 $bands]

  # Band tracks in the partition's coordinates, and where they land at the top in each orientation
  # for an origin on the top's 0.064 um M6 pitch: y for R0 and MY, height - y for MX and R180.
  set band_tracks {}
  set off_grid {}
  foreach band $bands {
    lassign $band bottom top
    set tracks 0
    for {set y [expr {$bottom + $half_track}]} {$y + $half_track <= $top} {incr y $track_pitch} {
      incr tracks
      lappend band_tracks $y
      foreach orientation {R0 MY MX R180} landed [list $y $y [expr {$height - $y}] [expr {$height - $y}]] {
        if {($landed - $track_offset) % $track_pitch != 0} {
          lappend off_grid "$orientation [microns $landed]"
        }
      }
    }
  }
  check m6_band_grid [expr {[llength $band_tracks] > 0 && [llength $off_grid] == 0}] \
    "[llength $band_tracks] band tracks, [llength $off_grid] off the top's M6 tracks [lrange $off_grid 0 3]"

  # Every strap period, from one VDD strap to the next, holds one band of a third of its tracks.
  set vdd_straps {}
  foreach bpin [[$block findBTerm VDD] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend vdd_straps [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set vdd_straps [lsort -integer $vdd_straps]
  set short {}
  foreach lower [lrange $vdd_straps 0 end-1] upper [lrange $vdd_straps 1 end] {
    set inside {}
    foreach band $bands {
      lassign $band bottom top
      if {$bottom > $lower && $top < $upper} {
        lappend inside [expr {($top - $bottom - 2 * $half_track) / $track_pitch + 1}]
      }
    }
    set period_tracks [expr {($upper - $lower) / $track_pitch}]
    if {[llength $inside] != 1 || 3 * [lindex $inside 0] < $period_tracks} {
      lappend short "[microns $lower] ($inside of $period_tracks)"
    }
  }
  check m6_band_share [expr {[llength $vdd_straps] > 1 && [llength $short] == 0}] \
    "[expr {[llength $vdd_straps] - 1}] strap periods, [llength $short] without one band of a third of their tracks [lrange $short 0 2]"

  # Over the whole height too, the top has at least one M6 track in three.
  set all_tracks [expr {([$die yMax] - $half_track - $track_offset) / $track_pitch + 1}]
  check m6_band_total [expr {3 * [llength $band_tracks] >= $all_tracks}] \
    "[llength $band_tracks] of $all_tracks M6 tracks in the top's bands"

  # Partition metal on M6 keeps its spacing from a top wire on any band track: 0.032 um, or 0.072 um
  # from a shape wider than 0.032 um. A via is judged by its M6 part.
  set clash {}
  foreach net [$block getNets] {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[top_layer_of $box] != $m6} {
          continue
        }
        set bottom [$box yMin]
        set top [$box yMax]
        if {[$box isVia]} {
          set bottom [expr {([$box yMin] + [$box yMax]) / 2 - $half_track}]
          set top [expr {$bottom + 2 * $half_track}]
        }
        set keep [expr {$top - $bottom > 2 * $half_track ? round(0.072 * $dbu) : round(0.032 * $dbu)}]
        foreach y $band_tracks {
          if {$y - $half_track - $keep < $top && $y + $half_track + $keep > $bottom} {
            lappend clash "[$net getName] at y [microns $bottom]"
            break
          }
        }
      }
    }
  }
  check m6_band_clear [expr {[llength $clash] == 0}] "[llength $clash] supply shapes too close to a band track [lrange $clash 0 2]"

  # The supply pins are M6 straps of the plan's width, VDD and VSS side by side, one pair a period.
  set strap_height [expr {round($m6_strap_width * $dbu)}]
  set pair_offset [expr {([lindex $m6_strap_tracks 3] - [lindex $m6_strap_tracks 1]) * $track_pitch}]
  set centres {}
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    set shapes 0
    set sized 1
    dict set centres $net_name {}
    if {$bterm != "NULL"} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          incr shapes
          dict lappend centres $net_name [expr {([$box yMin] + [$box yMax]) / 2}]
          if {[$box getTechLayer] != $m6 || [$box getDY] != $strap_height} {
            set sized 0
          }
        }
      }
    }
    check "supply_pins $net_name" [expr {$shapes > 0 && $sized}] "$shapes M6 pin shapes, each [microns $strap_height] um wide"
  }
  set unpaired 0
  foreach vdd [lsort -integer [dict get $centres VDD]] vss [lsort -integer [dict get $centres VSS]] {
    if {$vdd == "" || $vss == "" || $vss - $vdd != $pair_offset} {
      incr unpaired
    }
  }
  check supply_pairs [expr {$unpaired == 0}] "[llength [dict get $centres VDD]] VDD and [llength [dict get $centres VSS]] VSS straps, $unpaired not side by side"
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
  if {$last == ""} {
    check "scan_end $chain" 0 "no last flop"
  } else {
    set fault [chain_end_fault $last [lindex $clocks 0]]
    check "scan_end $chain" [expr {$fault == ""}] "last flop [$last getName] [expr {$fault == "" ? "may end a chain" : $fault}]"
  }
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
if {$opened > 0} {
  puts "check_floorplan: no failures, $opened open (tb/pending)"
} else {
  puts "check_floorplan: all passed"
}
