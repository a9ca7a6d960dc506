# ISOLATED CLOCK SINKS (sourced by flow/egs_top/cts_finish.tcl after the clock balance, before the
# shared tree script)
# The bus side's reset synchronizer (u_access_handshake/u_core_reset_release) stands at rst_core_n on
# the west edge (global_place.tcl), about 130 um from hclk's other registers in the channel between
# the partitions. In run 15 the tree builder hung its two flops on two leaf nets of the channel, and
# the shared long-leaf split (flow/lib/cts_finish.tcl) put one buffer at the centre of each leaf's far
# sinks, about 130 um from the synchronizer: 87.5 ps of clock slew at TT on their clock pins, against
# 60 ps. A wire from the channel to a buffer at the synchronizer would give that buffer's input the
# same slew.
# So a register whose clock pin lies more than 50 um from its leaf net's driver and more than 60 um
# from every other pin on that net leaves the net for a branch of its own. Such registers of one clock
# within 10 um of each other share one branch. The branch starts on the leaf net of the group's
# nearest driver and runs through buffers of that driver's kind, evenly spaced at most 40 um apart on
# the line from the driver to the group's centre, the last at the centre; detailed placement then
# legalizes them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set isolated_driver_limit [expr {50 * $dbu}]
set isolated_neighbour_limit [expr {60 * $dbu}]
set isolated_group_limit [expr {10 * $dbu}]
set isolated_step_limit [expr {40 * $dbu}]

proc isolated_clock_root {net} {
  # The name of the port at the root of a clock net's tree, walking up through buffers and inverters.
  set seen 0
  while {$seen < 64} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL"} {
      return ""
    }
    set input NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input == "NULL"} {
      return ""
    }
    set net $input
    incr seen
  }
  error "no clock root within 64 levels above [$net getName]"
}

proc isolated_pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Candidates: register clock pins on leaf nets driven by the tree's buffers.
set isolated {}
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [isolated_pin_centre $driver] dx dy
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [list $iterm {*}[isolated_pin_centre $iterm]]
    }
  }
  foreach pin $pins {
    lassign $pin iterm x y
    set master [[$iterm getInst] getMaster]
    if {[$master getType] == "BLOCK" || [string match BUF* [$master getName]] ||
        [string match INV* [$master getName]] || ![$master isSequential]} {
      continue
    }
    if {abs($x - $dx) + abs($y - $dy) <= $isolated_driver_limit} {
      continue
    }
    set nearest ""
    foreach other $pins {
      lassign $other other_iterm ox oy
      if {$other_iterm == $iterm} {
        continue
      }
      set distance [expr {abs($x - $ox) + abs($y - $oy)}]
      if {$nearest == "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest != "" && $nearest <= $isolated_neighbour_limit} {
      continue
    }
    lappend isolated [list $iterm $x $y $driver $dx $dy [isolated_clock_root $net]]
  }
}

# Groups: registers of one clock within 10 um of the group's first member, in name order.
set isolated [lsort -command {apply {{a b} {
  string compare [[[lindex $a 0] getInst] getName] [[[lindex $b 0] getInst] getName]
}}} $isolated]
set groups {}
foreach candidate $isolated {
  lassign $candidate iterm x y driver dx dy root
  set placed 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    lassign [lindex $group 0] first_iterm fx fy first_driver fdx fdy first_root
    if {$root == $first_root && abs($x - $fx) + abs($y - $fy) <= $isolated_group_limit} {
      lset groups $index [concat $group [list $candidate]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend groups [list $candidate]
  }
}

set branch 0
foreach group $groups {
  # The group's centre and its nearest leaf driver.
  set sx 0
  set sy 0
  foreach member $group {
    set sx [expr {$sx + [lindex $member 1]}]
    set sy [expr {$sy + [lindex $member 2]}]
  }
  set cx [expr {$sx / [llength $group]}]
  set cy [expr {$sy / [llength $group]}]
  set source ""
  set source_distance 0
  foreach member $group {
    lassign $member iterm x y driver dx dy root
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$source == "" || $distance < $source_distance} {
      set source $member
      set source_distance $distance
    }
  }
  lassign $source source_iterm x y source_driver dx dy root
  set master [[$source_driver getInst] getMaster]
  set steps [expr {max(1, int(ceil(double($source_distance) / $isolated_step_limit)))}]
  set net [$source_driver getNet]
  for {set step 1} {$step <= $steps} {incr step} {
    set buffer [odb::dbInst_create $block $master "clkbuf_branch_${branch}_$step"]
    set output [odb::dbNet_create $block "clknet_branch_${branch}_$step"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {int($dx + ($cx - $dx) * $step / double($steps))}] \
      [expr {int($dy + ($cy - $dy) * $step / double($steps))}]
    $buffer setPlacementStatus PLACED
    set net $output
  }
  foreach member $group {
    [lindex $member 0] connect $net
  }
  utl::info FLW 28 "Isolated clock sinks of $root: [join [lmap member $group {[[lindex $member 0] getInst] getName}] {, }],\
    [format %.1f [expr {double($source_distance) / $dbu}]] um from [[$source_driver getInst] getName], on $steps buffers."
  incr branch
}
utl::info FLW 29 "Isolated clock sinks: $branch branches."
