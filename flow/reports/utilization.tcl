proc fail {reason} {
  puts "utilization: FAIL $reason"
  exit 1
}

try {
  proc microns {value} {
    return [expr {$value / double($::dbu)}]
  }

  # Area of the union of boxes {x0 y0 x1 y1}, clipped to the clip box, in square microns.
  proc union_area {boxes clip} {
    lassign $clip cx0 cy0 cx1 cy1
    set clipped {}
    set xs [list $cx0 $cx1]
    set ys [list $cy0 $cy1]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set x0 [expr {max($x0, $cx0)}]
      set y0 [expr {max($y0, $cy0)}]
      set x1 [expr {min($x1, $cx1)}]
      set y1 [expr {min($y1, $cy1)}]
      if {$x0 < $x1 && $y0 < $y1} {
        lappend clipped [list $x0 $y0 $x1 $y1]
        lappend xs $x0 $x1
        lappend ys $y0 $y1
      }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      set xa [lindex $xs $i]
      set xb [lindex $xs [expr {$i + 1}]]
      for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set ya [lindex $ys $j]
        set yb [lindex $ys [expr {$j + 1}]]
        foreach box $clipped {
          lassign $box x0 y0 x1 y1
          if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
            set area [expr {$area + ($xb - $xa) * double($yb - $ya)}]
            break
          }
        }
      }
    }
    return [expr {$area / $::dbu / $::dbu}]
  }

  # SPECIFICATION
  # Sizes from the table in the specification's section Floorplan and power. Each is given to 0.01 um,
  # so a measured size must round to it. The requirements bound the channels at 12 um.
  set rounding 0.005
  set channel_limit 12.0
  set specified {
    egs_partition {core_width 135.38 core_height 133.11 die_width 137.57 die_height 135.46}
    egs_top       {die_width 289.31 die_height 323.56 spine_height 50.34 channel_width 11.92}
  }

  if {![info exists ::env(BLOCK)] || ![info exists ::env(DATABASE)]} {
    fail "BLOCK and DATABASE must be set"
  }
  set block_name $::env(BLOCK)
  if {![dict exists $specified $block_name]} {
    fail "no specified sizes for $block_name"
  }
  set sizes [dict get $specified $block_name]

  # The halo is the flow's row cut around each macro.
  set config flow/$block_name/config.mk
  if {![file readable $config]} {
    fail "no $config"
  }
  set text [read [open $config]]
  if {![regexp -line {^export MACRO_ROWS_HALO_X = ([0-9.]+)\s*$} $text -> halo_x] ||
      ![regexp -line {^export MACRO_ROWS_HALO_Y = ([0-9.]+)\s*$} $text -> halo_y]} {
    fail "no MACRO_ROWS_HALO_X and _Y in $config"
  }

  if {![file readable $::env(DATABASE)]} {
    fail "no database $::env(DATABASE)"
  }
  if {[catch {read_db $::env(DATABASE)} message]} {
    fail "database $::env(DATABASE) unreadable: $message"
  }
  set block [ord::get_db_block]
  if {$block == "NULL" || [$block getName] != $block_name} {
    fail "database $::env(DATABASE) does not hold $block_name"
  }
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set halo_x [expr {round($halo_x * $dbu)}]
  set halo_y [expr {round($halo_y * $dbu)}]

  # AREAS
  # Fill and decaps are left out; taps are placed cells and count.
  set cell_area 0.0
  set cell_count 0
  set macro_boxes {}
  set halo_boxes {}
  set partitions {}
  set memories {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type == "BLOCK"} {
      if {![$inst isPlaced]} {
        fail "macro [$inst getName] is not placed"
      }
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend halo_boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
      if {[$master getName] == "egs_partition"} {
        lappend partitions $inst
      } else {
        lappend memories $inst
      }
    } elseif {[string match CORE* $type] && $type != "CORE_SPACER"} {
      if {![$inst isPlaced]} {
        fail "cell [$inst getName] is not placed"
      }
      incr cell_count
      set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
  }
  if {$cell_count == 0} {
    fail "no placed standard cells in $::env(DATABASE)"
  }

  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set macro_core_area [union_area $macro_boxes $core_box]
  set blocked_area [union_area $halo_boxes $core_box]
  set free_area [expr {$core_area - $blocked_area}]

  # OUTLINE
  set rows {}
  set failures {}
  proc judge {name measured limit passed} {
    lappend ::rows [list $name $measured $limit [expr {$passed ? "pass" : "FAIL"}]]
    if {!$passed} {
      lappend ::failures [format "%s %.3f um (%s)" $name $measured $limit]
    }
  }
  proc judge_size {name measured} {
    set wanted [dict get $::sizes $name]
    judge $name $measured "spec $wanted" [expr {abs($measured - $wanted) <= $::rounding}]
  }

  judge_size die_width [microns [$die dx]]
  judge_size die_height [microns [$die dy]]
  if {$block_name == "egs_partition"} {
    judge_size core_width [microns [$core dx]]
    judge_size core_height [microns [$core dy]]
  }

  # CHANNELS AND SPINE
  # Partitions are told apart by where they stand, not by name: two above the spine and two below it.
  if {$block_name == "egs_top"} {
    if {[llength $partitions] != 4} {
      fail "[llength $partitions] partitions placed, expected 4"
    }
    set places [lmap inst $partitions {list $inst [[$inst getBBox] xMin] [[$inst getBBox] yMin]}]
    set places [lsort -integer -index 2 $places]
    set south [lsort -integer -index 1 [lrange $places 0 1]]
    set north [lsort -integer -index 1 [lrange $places 2 3]]
    foreach row_name {north south} {
      lassign [set $row_name] west east
      set west [lindex $west 0]
      set east [lindex $east 0]
      set width [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
      judge "channel_width $row_name" $width "spec [dict get $sizes channel_width], at most $channel_limit" \
        [expr {abs($width - [dict get $sizes channel_width]) <= $rounding && $width <= $channel_limit}]
    }

    # The spine is measured in both columns, between the facing edges of the partitions.
    set spine_bottom [$core yMin]
    set spine_top [$core yMax]
    foreach column {0 1} {
      set lower [[lindex $south $column 0] getBBox]
      set upper [[lindex $north $column 0] getBBox]
      if {[$upper xMin] >= [$lower xMax] || [$lower xMin] >= [$upper xMax]} {
        fail "partitions [[lindex $south $column 0] getName] and [[lindex $north $column 0] getName] are not in one column"
      }
      set height [microns [expr {[$upper yMin] - [$lower yMax]}]]
      judge "spine_height [expr {$column ? "east" : "west"}]" $height "spec [dict get $sizes spine_height]" \
        [expr {abs($height - [dict get $sizes spine_height]) <= $rounding}]
      set spine_bottom [expr {max($spine_bottom, [$lower yMax])}]
      set spine_top [expr {min($spine_top, [$upper yMin])}]
    }

    # Each memory keeps its own halo and the partitions' halo clear inside the spine.
    if {[llength $memories] == 0} {
      fail "no memories in the spine"
    }
    foreach memory $memories {
      set box [$memory getBBox]
      set clearance [microns [expr {min([$box yMin] - $spine_bottom, $spine_top - [$box yMax])}]]
      set needed [microns [expr {2 * $halo_y}]]
      judge "memory_clearance [$memory getName]" $clearance "at least $needed" [expr {$clearance >= $needed}]
    }
  }

  # TABLE
  puts "$block_name, $::env(DATABASE), halo [microns $halo_x] x [microns $halo_y] um"
  puts [format "%-52s %10s" "area" "um2"]
  puts [format "%-52s %10.1f" "core" $core_area]
  puts [format "%-52s %10.1f" "macros ([llength $macro_boxes]) inside the core" $macro_core_area]
  puts [format "%-52s %10.1f" "macros with halos inside the core" $blocked_area]
  puts [format "%-52s %10.1f" "standard cells ($cell_count, taps included)" $cell_area]
  puts [format "%-52s %9.1f%%" "utilization, cells over core less macros and halos" [expr {100.0 * $cell_area / $free_area}]]
  puts [format "%-52s %9.1f%%" "utilization, cells and macros over core" [expr {100.0 * ($cell_area + $macro_core_area) / $core_area}]]
  puts ""
  puts [format "%-58s %10s  %-28s %s" size um limit result]
  foreach row $rows {
    lassign $row name measured limit result
    puts [format "%-58s %10.3f  %-28s %s" $name $measured $limit $result]
  }

  if {[llength $failures] > 0} {
    fail [join $failures ", "]
  }
  puts "utilization: PASS"
} on error {message} {
  fail "script error: $message"
}
