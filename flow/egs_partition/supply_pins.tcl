# M6 SUPPLY STRAPS
# M6 takes only 0.032, 0.16 and 0.288 um and up, and a wide wire needs 0.072 um of space, so no wide
# strap fits between the top's reserved tracks. Each strap is one 0.032 um wire on a free track: VDD on
# the track at 0.080 + 0.192 k and VSS on the one above, repeated every 15 groups (2.88 um). They are the
# partition's supply pins. pdngen builds no via from a 0.12 um M5 strap to a 0.032 um M6 wire, so the
# straps and their VIA56 cuts are drawn here. The deck wants the cut exactly as wide as the M6 wire.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set via [$tech findVia VIA56]
set half_width [expr {round(0.016 * $dbu)}]
set group_pitch [expr {round(0.192 * $dbu)}]
set strap_pitch [expr {15 * $group_pitch}]
set cut_offset [expr {round(0.029 * $dbu)}]

set first_track [expr {round(0.080 * $dbu)}]
while {$first_track < [$core yMin] + $dbu} {
  incr first_track $group_pitch
}

foreach net_name {VDD VSS} track_offset [list 0 [expr {round(0.064 * $dbu)}]] {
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

  set pin [odb::dbBTerm_create $net $net_name]
  $pin setSigType [$net getSigType]
  $pin setIoType INOUT
  $pin setSpecial

  for {set y [expr {$first_track + $track_offset}]} {$y + $half_width < [$core yMax]} {incr y $strap_pitch} {
    odb::dbSBox_create $wire $m6 [$core xMin] [expr {$y - $half_width}] [$core xMax] [expr {$y + $half_width}] STRIPE
    set shape [odb::dbBPin_create $pin]
    odb::dbBox_create $shape $m6 [$core xMin] [expr {$y - $half_width}] [$core xMax] [expr {$y + $half_width}]
    $shape setPlacementStatus FIRM

    foreach column $columns {
      lassign $column x bottom top
      if {$y - $half_width >= $bottom && $y + $half_width <= $top} {
        odb::dbSBox_create $wire $via [expr {$x - $cut_offset}] $y STRIPE
        odb::dbSBox_create $wire $via [expr {$x + $cut_offset}] $y STRIPE
      }
    }
  }
}
