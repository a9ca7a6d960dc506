set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Snaps a coordinate to the nearest value at or beyond it (direction 1) or at or below it (-1) that is
# congruent to residue modulo pitch.
proc snap {value residue pitch direction} {
  set offset [expr {(($residue - $value) % $pitch + $pitch) % $pitch}]
  if {$direction < 0 && $offset != 0} {
    set offset [expr {$offset - $pitch}]
  }
  return [expr {$value + $offset}]
}

# PARTITIONS
# Partitions 0 and 1 stand above the spine with their pins south, 2 and 3 below it with their pins
# north, and mirroring puts every pin group at the die centre. Each copy is moved by less than a track
# pitch so that its M5 pin tracks fall on the top's M5 tracks, and the M6 tracks of its bands on the
# top's M6 tracks (y = 0.016 + 0.064 k) in all four copies. With the partition 0.032 + 0.064 k um high,
# every copy's origin then lies on the 0.064 um pitch.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "egs_partition"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 4} {
  error "expected four partitions, found [llength $partitions]"
}
set master [[$block findInst [lindex $partitions 0]] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set m5_pitch [expr {round(0.048 * $dbu)}]
set m5_offset [expr {round(0.012 * $dbu)}]
set m6_pitch [expr {round(0.064 * $dbu)}]
set m6_offset [expr {round(0.016 * $dbu)}]

# Local M5 track x maps to x0 + x (R0, MX) or x0 + width - x (MY, R180), and the local M6 track y to
# y0 + y (R0, MY) or y0 + height - y (MX, R180).
set west [$core xMin]
set east [expr {[$core xMax] - $width}]
set north [expr {[$core yMax] - $height}]
set south [$core yMin]
set straight_x 0
set mirrored_x [expr {2 * $m5_offset - $width}]
set straight_y 0
set mirrored_y [expr {2 * $m6_offset - $height}]

set places [list \
  [list R0   [snap $west $straight_x $m5_pitch 1]  [snap $north $straight_y $m6_pitch -1]] \
  [list MY   [snap $east $mirrored_x $m5_pitch -1] [snap $north $straight_y $m6_pitch -1]] \
  [list MX   [snap $west $straight_x $m5_pitch 1]  [snap $south $mirrored_y $m6_pitch 1]] \
  [list R180 [snap $east $mirrored_x $m5_pitch -1] [snap $south $mirrored_y $m6_pitch 1]]]

foreach name $partitions place $places {
  lassign $place orientation x y
  place_macro -macro_name $name -location [list [microns $x] [microns $y]] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}
set spine_bottom [expr {[[[$block findInst [lindex $partitions 2]] getBBox] yMax]}]
set spine_top [expr {[[[$block findInst [lindex $partitions 0]] getBBox] yMin]}]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
puts "Top: spine from y [microns $spine_bottom] to [microns $spine_top] um"

# CHANNELS
# Soft blockages keep the placer's logic out of the channels between partitions, and leave them to
# wires and repair buffers.
foreach {west_name east_name} [list [lindex $partitions 0] [lindex $partitions 1] [lindex $partitions 2] [lindex $partitions 3]] {
  set west_box [[$block findInst $west_name] getBBox]
  set east_box [[$block findInst $east_name] getBBox]
  set blockage [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
  $blockage setSoft
  puts "Top: channel between $west_name and $east_name [microns [expr {[$east_box xMin] - [$west_box xMax]}]] um wide"
}

# PROFILE MEMORIES
# Both stand in the spine, 40 um either side of the centre, where the partitions' pins meet, with
# their pins facing the centre. The west one is mirrored, since the kit's pins are on the left edge.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK" && [[$inst getMaster] getName] != "egs_partition"} {
    lappend memories [$inst getName]
  }
}
set memories [lsort -dictionary $memories]
set memory_master [[$block findInst [lindex $memories 0]] getMaster]
set m4_pitch [expr {round(0.048 * $dbu)}]
set memory_y [snap [expr {($spine_bottom + $spine_top - [$memory_master getHeight]) / 2}] 0 $m4_pitch -1]
set memory_gap [expr {40 * $dbu}]
place_macro -macro_name [lindex $memories 0] -location [list [microns [expr {$centre - $memory_gap - [$memory_master getWidth]}]] [microns $memory_y]] -orientation MY -exact
place_macro -macro_name [lindex $memories 1] -location [list [microns [expr {$centre + $memory_gap}]] [microns $memory_y]] -orientation R0 -exact
foreach name $memories {
  [$block findInst $name] setPlacementStatus FIRM
}

# PINS
# rx enters on the west edge and tx leaves on the east, both on M4 at the spine, and rst_core_n on the
# west edge four tracks below rx. Clock, AHB and test pins are on M5 on the south edge under the channel
# between partitions 2 and 3, where the clock trunk starts. Pins are two tracks apart.
proc place_group {patterns edge layer start step} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [lsearch -exact $names [$bterm getName]] < 0} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  set position $start
  foreach name $names {
    if {$edge == "south"} {
      place_pin -pin_name $name -layer $layer -location [list [microns $position] 0] -pin_size {0.024 0.192} -force_to_die_boundary
    } else {
      set x [expr {$edge == "west" ? 0 : [microns [[[ord::get_db_block] getDieArea] xMax]]}]
      place_pin -pin_name $name -layer $layer -location [list $x [microns $position]] -pin_size {0.192 0.024} -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
  return [llength $names]
}

set m4_offset [expr {round(0.012 * $dbu)}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set rx_count 25
set tx_count 29
set rx_start [snap [expr {$spine_middle - $rx_count * $m4_pitch}] $m4_offset $m4_pitch 1]
place_group {rx_valid rx_i* rx_q*} west M4 $rx_start [expr {2 * $m4_pitch}]
set reset_y [expr {$rx_start - 4 * $m4_pitch}]
place_group {rst_core_n} west M4 $reset_y $m4_pitch
place_group {tx_valid tx_i* tx_q*} east M4 [snap [expr {$spine_middle - $tx_count * $m4_pitch}] $m4_offset $m4_pitch 1] [expr {2 * $m4_pitch}]

set south_patterns {clk_core scan_en scan_mode scan_in* scan_out* hclk hresetn hsel htrans* hwrite hsize* hready haddr* hwdata* hreadyout hresp hrdata*}
set south_count 0
foreach bterm [$block getBTerms] {
  foreach pattern $south_patterns {
    if {[string match $pattern [$bterm getName]]} {
      incr south_count
      break
    }
  }
}
set south_start [snap [expr {$centre - $south_count * $m5_pitch}] $m5_offset $m5_pitch 1]
place_group $south_patterns south M5 $south_start [expr {2 * $m5_pitch}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPin] == "NULL"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports outside every pin group: $unplaced"
}
