# M6 SUPPLY STRAPS
# The M6 straps are the partition's supply pins: VDD and VSS side by side, 0.544 um wide, one pair in
# each 2.88 um period of m6_plan.tcl. pdngen has no via rule from a 0.12 um M5 strap to a 0.544 um M6
# strap, so the straps and their cuts are drawn here. Each M5 crossing gets two bar cuts of the kit's
# 0.024 x 0.544 um class, 0.096 um apart as in its rule for 0.288 um straps.
source flow/egs_partition/m6_plan.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set v5 [$tech findLayer V5]
set track_pitch [expr {round($m6_track_pitch * $dbu)}]
set track_offset [expr {round($m6_track_offset * $dbu)}]
set half_width [expr {round($m6_strap_width * $dbu) / 2}]
set period [expr {$m6_period * $track_pitch}]

set via [odb::dbVia_create $block VIA56_STRAP]
set cut_half [expr {round(0.012 * $dbu)}]
set cut_offset [expr {round(0.048 * $dbu)}]
set enclosure [expr {$cut_offset + $cut_half}]
odb::dbBox_create $via $m5 -$enclosure -$half_width $enclosure $half_width
odb::dbBox_create $via $m6 -$enclosure -$half_width $enclosure $half_width
foreach x [list -$cut_offset $cut_offset] {
  odb::dbBox_create $via $v5 [expr {$x - $cut_half}] -$half_width [expr {$x + $cut_half}] $half_width
}

foreach {net_name strap_track} $m6_strap_tracks {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]

  set columns {}
  foreach existing [$net getSWires] {
    foreach box [$existing getWires] {
      if {![$box isVia] && [$box getTechLayer] == $m5 && [$box getDY] > [$box getDX]} {
        lappend columns [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  if {[llength $columns] == 0} {
    error "no M5 strap of $net_name to join"
  }

  set pin [odb::dbBTerm_create $net $net_name]
  $pin setSigType [$net getSigType]
  $pin setIoType INOUT
  $pin setSpecial

  # Only whole pairs are drawn: the VSS strap of the last period must fit below the core's top too.
  set last_vss_track [lindex $m6_strap_tracks end]
  set straps 0
  for {set first $m6_first_track} {1} {incr first $m6_period} {
    set y [expr {$track_offset + ($first + $strap_track) * $track_pitch}]
    set pair_top [expr {$track_offset + ($first + $last_vss_track) * $track_pitch + $half_width}]
    if {$pair_top > [$core yMax]} {
      break
    }
    if {$y - $half_width < [$core yMin]} {
      error "the first $net_name strap at y [expr {$y / double($dbu)}] um lies below the core"
    }
    odb::dbSBox_create $wire $m6 [$core xMin] [expr {$y - $half_width}] [$core xMax] [expr {$y + $half_width}] STRIPE
    set shape [odb::dbBPin_create $pin]
    odb::dbBox_create $shape $m6 [$core xMin] [expr {$y - $half_width}] [$core xMax] [expr {$y + $half_width}]
    $shape setPlacementStatus FIRM
    incr straps

    set cuts 0
    foreach column $columns {
      lassign $column x bottom top
      if {$y - $half_width >= $bottom && $y + $half_width <= $top} {
        odb::dbSBox_create $wire $via $x $y STRIPE
        incr cuts
      }
    }
    if {$cuts == 0} {
      error "the $net_name strap at y [expr {$y / double($dbu)}] um crosses no M5 strap of its net wholly"
    }
  }
  puts "Partition: $straps M6 straps of $net_name"
}
