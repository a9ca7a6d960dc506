# HELD WIRES
# The detailed router reads every wire and passes over the whole block, however few nets lack wires,
# and it moves neighbouring wires too. Every other net is held for its run instead: its shapes become
# special wiring, which the router keeps clear of and leaves alone, and its guides and pins are set
# aside meanwhile. The pins go because the router writes an access point for each pin of a special
# net and crashes on them. A dont_touch cell or net refuses to let go of a pin, so the flag is lifted
# for the run.
proc hold_wires {block names} {
  set nets {}
  set lifted {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  foreach name $names {
    set net [$block findNet $name]
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend lifted $net
    }
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via == "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via $x $y NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    set pins [$net getITerms]
    foreach pin $pins {
      set inst [$pin getInst]
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend lifted $inst
      }
      $pin disconnect
    }
    $wire detach
    $net setSpecial
    lappend nets $net $wire $guides $pins
  }
  return [list $nets $lifted]
}

proc release_wires {held} {
  lassign $held nets lifted
  foreach {net wire guides pins} $nets {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    if {[$net getWire] != "NULL"} {
      error "[$net getName] was routed while held"
    }
    foreach pin $pins {
      $pin connect $net
    }
    $wire attach $net
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested jumper at_term
      set copy [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $copy setIsJumper $jumper
      $copy setIsConnectedToTerm $at_term
    }
  }
  foreach object $lifted {
    $object setDoNotTouch 1
  }
}


# ROUTER'S CHECKER
# The router can leave a marker against held or finished wiring that it does not count, and its
# checker finds it. The checker runs in a session of its own, since in the router's session it missed
# markers, and on 40 um tiles grown by 1 um, many times the reach of any rule on the routing layers,
# since its memory grows with the area it checks.

# Boxes around every shape of the named nets' wires, grown by 1 um
proc wire_areas {block names} {
  set margin [expr {[$block getDbUnitsPerMicron]}]
  set areas {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  foreach name $names {
    # Nets of one pin have no wires (htrans[0] at the top).
    set wire [[$block findNet $name] getWire]
    if {$wire == "NULL"} {
      continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        lappend areas [list [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
          [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
      }
    }
  }
  return $areas
}

# The tiles that the areas touch, by name, each as its box (dbu)
proc checker_tiles {block areas} {
  set dbu [$block getDbUnitsPerMicron]
  set tile [expr {40 * $dbu}]
  set margin $dbu
  set die [$block getDieArea]
  set tiles {}
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    for {set i [expr {max($x0, 0) / $tile}]} {$i <= $x1 / $tile} {incr i} {
      for {set j [expr {max($y0, 0) / $tile}]} {$j <= $y1 / $tile} {incr j} {
        dict set tiles ${i}_$j [list [expr {max($i * $tile - $margin, [$die xMin])}] [expr {max($j * $tile - $margin, [$die yMin])}] \
          [expr {min(($i + 1) * $tile + $margin, [$die xMax])}] [expr {min(($j + 1) * $tile + $margin, [$die yMax])}]]
      }
    }
  }
  return $tiles
}

# Runs the checker on the tiles of a database and returns its markers, each as its text with the
# nets it names and its box (dbu). Tiles overlap by their margins, so a marker reported twice counts
# once. A checker that fails, a missing report or a line that is not understood stops the session.
proc checker_markers {prefix database tiles} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set script [open $prefix.tcl w]
  puts $script "read_db $database"
  dict for {name box} $tiles {
    puts $script "drt::check_drc -box {$box} -output_file ${prefix}_$name.rpt"
  }
  close $script
  if {[catch {exec [ord::get_exe_path] -no_init -no_splash -threads [ord::thread_count] -exit \
        $prefix.tcl >& $prefix.log} message]} {
    utl::error FLW 36 "The router's checker failed on $database: $message"
  }
  set markers {}
  foreach name [dict keys $tiles] {
    set report ${prefix}_$name.rpt
    if {![file exists $report]} {
      utl::error FLW 36 "The router's checker wrote no $report."
    }
    set file [open $report]
    set type ""
    set sources ""
    while {[gets $file line] >= 0} {
      if {[regexp {^violation type: (.+)$} $line -> next]} {
        if {$type != ""} {
          break
        }
        set type $next
        set sources ""
      } elseif {[regexp {^\s+srcs: (.*)$} $line -> sources]} {
        continue
      } elseif {$type != "" && [regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
          $line -> x0 y0 x1 y1 layer]} {
        set nets {}
        foreach source [split $sources] {
          if {[string match net:* $source]} {
            lappend nets [string range $source 4 end]
          }
        }
        dict set markers "$type on $layer at ($x0, $y0) - ($x1, $y1) ($sources)" \
          [list $nets [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
        set type ""
      } else {
        close $file
        utl::error FLW 36 "$report: line not understood: $line"
      }
    }
    close $file
    if {$type != ""} {
      utl::error FLW 36 "$report: marker without a box."
    }
  }
  return $markers
}
