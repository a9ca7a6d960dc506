set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "Partition die [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um,\
  core [expr {[$core dx] / double($dbu)}] x [expr {[$core dy] / double($dbu)}] um"

# TRAJECTORY MEMORIES
# Targets 0 and 1 stand on the west edge and 2 and 3 on the east, stacked down from the north edge.
# The kit puts every pin on the macro's left edge, so the west column is mirrored to face the logic.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK"} {
    lappend memories [$inst getName]
  }
}
set memories [lsort -dictionary $memories]
if {[llength $memories] != 4} {
  error "expected four trajectory memories, found [llength $memories]: $memories"
}

# Macro origins sit on the M4 track pitch, so the pins (0.288 um apart) land on tracks.
set m4_pitch [expr {round(0.048 * $dbu)}]
set memory_height [expr {round(42.0 * $dbu)}]
set memory_width [expr {round(16.72 * $dbu)}]
set first_row [expr {([$core yMax] - $memory_height) / $m4_pitch * $m4_pitch}]

# A memory's first output pin lies 0.048 um above its bottom edge, so with the memories abutted its
# M4 access broke the spacing to the M4 obstruction of the memory below. They stand 24 M4 tracks
# (1.152 um) apart.
set memory_gap [expr {24 * $m4_pitch}]
set second_row [expr {$first_row - $memory_height - $memory_gap}]
set west_column [$core xMin]
set east_column [expr {[$core xMax] - $memory_width}]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

place_macro -macro_name [lindex $memories 0] -location [list [microns $west_column] [microns $first_row]] -orientation MY -exact
place_macro -macro_name [lindex $memories 1] -location [list [microns $west_column] [microns $second_row]] -orientation MY -exact
place_macro -macro_name [lindex $memories 2] -location [list [microns $east_column] [microns $first_row]] -orientation R0 -exact
place_macro -macro_name [lindex $memories 3] -location [list [microns $east_column] [microns $second_row]] -orientation R0 -exact

foreach name $memories {
  [$block findInst $name] setPlacementStatus FIRM
}

# PINS
# Every port is on M5 on the south edge, packed westwards from the south-east corner, which faces the
# die centre in every orientation. The clock comes first, then the sums, the broadcast, the table bus,
# the reset and scan. Pins are three M5 tracks apart and groups 20 tracks apart.
set pin_groups {
  {clk_core}
  {sum_i* sum_q*}
  {seg_slope_valid seg_first seg_fraction seg_boundary seg_slope*}
  {chirp_start chirp_index* chirp_enable*}
  {table_valid table_write table_target* table_address* table_wdata* table_ready table_error table_rdata*}
  {rst_n}
  {scan_en scan_mode scan_in* scan_out*}
}
set m5_pitch [expr {round(0.048 * $dbu)}]
set m5_offset [expr {round(0.012 * $dbu)}]
set pin_pitch [expr {3 * $m5_pitch}]
set group_gap [expr {20 * $m5_pitch}]

set placed {}
set x [expr {([$core xMax] - $dbu) / $m5_pitch * $m5_pitch + $m5_offset}]
foreach group $pin_groups {
  set names {}
  foreach pattern $group {
    set matches {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $placed $name] < 0 && [lsearch -exact $names $name] < 0} {
        lappend matches $name
      }
    }
    lappend names {*}[lsort -dictionary $matches]
  }
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list [microns $x] 0] -pin_size {0.024 0.192} -force_to_die_boundary
    lappend placed $name
    set x [expr {$x - $pin_pitch}]
  }
  if {[llength $names] > 0} {
    set x [expr {$x + $pin_pitch - $group_gap}]
  }
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports outside every pin group: $unplaced"
}
if {$x < ([$core xMin] + [$core xMax]) / 2} {
  error "the pin group runs past the middle of the south edge"
}

# M6 BANDS
# The top routes over the partition on one band of M6 tracks in each strap period. Below the first
# strap pair and above the last one, where no strap fits, every track is the top's. A blockage over
# each band keeps the router, wrong-way jogs included, off it.
source flow/egs_partition/m6_plan.tcl
set m6 [$tech findLayer M6]
set track_pitch [expr {round($m6_track_pitch * $dbu)}]
set track_offset [expr {round($m6_track_offset * $dbu)}]
set half_width [expr {round(0.016 * $dbu)}]
set half_strap [expr {round($m6_strap_width * $dbu) / 2}]
set last_track [expr {([$die yMax] - $half_width - $track_offset) / $track_pitch}]

# The last period whose VSS strap fits below the core's top, as supply_pins.tcl draws them
set last_period $m6_first_track
while {$track_offset + ($last_period + $m6_period + [lindex $m6_strap_tracks end]) * $track_pitch + $half_strap <= [$core yMax]} {
  incr last_period $m6_period
}

set bands [list [list 0 [expr {$m6_first_track - 1}]] [list [expr {$last_period + $m6_period}] $last_track]]
for {set first $m6_first_track} {$first <= $last_period} {incr first $m6_period} {
  lappend bands [list [expr {$first + $m6_band_first}] [expr {$first + $m6_band_last}]]
}
set band_tracks 0
foreach band $bands {
  lassign $band bottom_track top_track
  set bottom [expr {$track_offset + $bottom_track * $track_pitch - $half_width}]
  set top [expr {$track_offset + $top_track * $track_pitch + $half_width}]
  odb::dbObstruction_create $block $m6 [$die xMin] $bottom [$die xMax] $top
  incr band_tracks [expr {$top_track - $bottom_track + 1}]
}
puts "Partition: [llength $bands] M6 bands for the top, $band_tracks of [expr {$last_track + 1}] tracks"
