# Writes the partition's IR feed points: where the top's M7 supply straps cross the partition's M6
# supply pins, in the partition's own coordinates, for u_partition0 (R0) or the copy that COPY
# names. The points of u_partition0 go to the
# partition's sign-off configuration as [power] sources, so that its IR check counts the drop along
# the thin M6 pins from where the top feeds them.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set copy u_partition0
if {[info exists ::env(COPY)]} {
  set copy $::env(COPY)
}
set inst [$block findInst $copy]
if {$inst == "NULL"} {
  error "no $copy in $::env(DATABASE)"
}

# The M7 straps run the partition's full height, so only x is mapped: a copy mirrored about the y
# axis (MY, R180) counts its x from its east edge.
set orient [$inst getOrient]
if {$orient ni {R0 MX MY R180}} {
  error "$copy is $orient"
}
set mirrored_x [expr {$orient in {MY R180}}]
set master [$inst getMaster]
set m6 [[ord::get_db_tech] findLayer M6]
set m7 [[ord::get_db_tech] findLayer M7]
set box [$inst getBBox]

set output [open $::env(OUTPUT) w]
foreach net_name {VDD VSS} {
  # M7 straps of the net over the partition, as x ranges in the partition's coordinates
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] != $m7} {
        continue
      }
      if {[$shape xMax] <= [$box xMin] || [$shape xMin] >= [$box xMax]} {
        continue
      }
      if {$mirrored_x} {
        lappend straps [list [expr {[$box xMax] - [$shape xMax]}] [expr {[$box xMax] - [$shape xMin]}]]
      } else {
        lappend straps [list [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape xMax] - [$box xMin]}]]
      }
    }
  }

  # the partition's M6 pins of the net
  set points {}
  foreach mpin [[$master findMTerm $net_name] getMPins] {
    foreach pin_box [$mpin getGeometry] {
      if {[$pin_box getTechLayer] != $m6} {
        continue
      }
      set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      foreach strap $straps {
        lassign $strap left right
        set left [expr {max($left, [$pin_box xMin])}]
        set right [expr {min($right, [$pin_box xMax])}]
        if {$left < $right} {
          lappend points [format {["M6", %.3f, %.3f]} [expr {($left + $right) / 2.0 / $dbu}] [expr {$y / double($dbu)}]]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "no M7 strap of $net_name crosses the partition's M6 pins"
  }
  puts $output "sources.$net_name = \[[join $points {, }]\]"
  puts "$net_name: [llength $straps] M7 straps over $copy ($orient), [llength $points] feed points"
}
close $output
