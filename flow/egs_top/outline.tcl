# OUTLINE
# Two partitions above the spine and two below, side by side with a 12 um channel. The spine is as
# wide as the two partitions and the channel, and tall enough for the profile memories with their own
# halos and the partitions' halos, or for the top's cells and memories at 52%, whichever is more. The
# tap cell step cuts rows wrongly where a memory's halo overlaps a partition's.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($::env(CORE_MARGIN) * $dbu)}]
set channel [expr {12 * $dbu}]
set halo [expr {2 * $dbu}]
set row [expr {round(0.27 * $dbu)}]

set partition_width 0
set partition_height 0
set memory_height 0
set top_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] == "egs_partition"} {
    set partition_width [$master getWidth]
    set partition_height [$master getHeight]
  } else {
    set top_area [expr {$top_area + [$master getWidth] * double([$master getHeight])}]
    if {[$master getType] == "BLOCK"} {
      set memory_height [expr {max($memory_height, [$master getHeight])}]
    }
  }
}

set spine_width [expr {2 * $partition_width + $channel}]
# floorplan.tcl moves each partition by up to one M6 track group (0.192 um) towards the spine.
set track_group [expr {round(0.192 * $dbu)}]
set spine_height [expr {max($memory_height + 4 * $halo + 2 * $track_group, round($top_area / 0.52 / $spine_width))}]
set spine_height [expr {($spine_height + $row - 1) / $row * $row}]

set die_width [expr {$spine_width + 2 * $margin}]
set die_height [expr {2 * $partition_height + $spine_height + 2 * $margin}]
puts [format "Top: partitions %.3f x %.3f um, spine %.3f x %.3f um, top cells and memories %.0f um2" \
  [expr {$partition_width / double($dbu)}] [expr {$partition_height / double($dbu)}] \
  [expr {$spine_width / double($dbu)}] [expr {$spine_height / double($dbu)}] [expr {$top_area / $dbu / $dbu}]]

set ::env(DIE_AREA) [list 0 0 [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]]
set ::env(CORE_AREA) [list [expr {$margin / double($dbu)}] [expr {$margin / double($dbu)}] \
  [expr {($die_width - $margin) / double($dbu)}] [expr {($die_height - $margin) / double($dbu)}]]
