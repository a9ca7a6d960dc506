# The level's script sets level, macro_libraries, signal_layers, clock_layers, setup_margin and
# hold_margin (ps) before it sources this file.
foreach name {INPUT_DB SPEF_SLOW SPEF_FAST SDC OUTPUT ROUND FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    error "$name is not set"
  }
}
set output $::env(OUTPUT)
set round $::env(ROUND)
file mkdir $output
set move_limit_um 5.0
set start_time [clock seconds]

# LIBRARIES
# Both corners in one session, as the flow repairs them: SS with its extracted parasitics for setup,
# FF for hold. The memories and the partition have their own views.
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set libraries $::env(PLATFORM_DIR)/lib/NLDM
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  set cell_libraries [lsort [glob -nocomplain $libraries/asap7sc7p5t_*VT_${tag}_nldm_2\[12\]*.lib*]]
  if {[llength $cell_libraries] != 15} {
    error "expected 15 cell libraries at $tag, found [llength $cell_libraries]"
  }
  foreach library [concat $cell_libraries [dict get $macro_libraries $corner]] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
if {[$block getName] != $level} {
  error "$::env(INPUT_DB) holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]

# ROUTING LAYERS
# As the flow routes: its layers and the platform's derating of every layer's tracks
set_global_routing_layer_adjustment $signal_layers 0.25
set_routing_layers -signal $signal_layers -clock $clock_layers

# The flow's list of cells that repair may not use
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# PARASITICS
# Extracted parasitics for every net as routed. Nets that the repair changes are estimated from the
# incremental global route, with the flow's layer values.
source flow/lib/set_rc.tcl
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk_core] period]
puts "clk_core period $period ps"

# FROZEN CELLS
# Registers and the clock tree stay as built, so that the tree's cells, places and sinks are unchanged.
# The clock tree's cells are dont_touch; the flag is taken off again before the database is written,
# except where the base had set it. Registers keep their cells through the library instead: every
# sequential master is barred from repair, so that none is sized or swapped, while their data pins can
# still take hold buffers. A dont_touch register takes none: in a trial on run 14's partition, hold
# repair stopped with RSZ-3009 on the net into one.
set sequential_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isSequential]} {
      lappend sequential_masters [$master getName]
    }
  }
}
if {[llength $sequential_masters] == 0} {
  error "no sequential master found to bar from repair"
}
set_dont_use [get_lib_cells $sequential_masters]
puts "dont_use: [llength $sequential_masters] sequential masters"
set frozen {}
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$inst getMaster] getType] == "CORE"} {
      dict set frozen [$inst getName] 1
    }
  }
}
set frozen_here {}
foreach name [dict keys $frozen] {
  set inst [$block findInst $name]
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend frozen_here $inst
  }
}
puts "dont_touch: [dict size $frozen] clock cells, [llength $frozen_here] of them set here"

# TIMING REPORTS
proc report_round {stage} {
  global output
  report_checks -path_delay max -group_path_count 5 -scenes slow -fields {slew cap fanout} -digits 1 \
    > $output/${stage}_setup_paths.rpt
  report_checks -path_delay min -group_path_count 5 -scenes fast -fields {slew cap fanout} -digits 1 \
    > $output/${stage}_hold_paths.rpt
  set setup [sta::worst_slack -scene slow -max]
  set hold_fast [sta::worst_slack -scene fast -min]
  set hold_slow [sta::worst_slack -scene slow -min]
  set tns [sta::total_negative_slack -scene slow -max]
  set failing [sta::endpoint_violation_count max]
  set line [format "%s: setup slack %.1f ps, TNS %.1f ps, %d failing endpoints (SS); hold slack %.1f ps (FF), %.1f ps (SS)" \
    $stage $setup $tns $failing $hold_fast $hold_slow]
  puts $line
  report_checks -path_delay max -group_path_count 5 -scenes slow -format end -digits 1
  return [list $setup $hold_fast $hold_slow $tns $failing $line]
}

# BEFORE
set before [report_round before]

# SNAPSHOT
# Every instance's master, place and connections, and every net's pins, before any change.
proc instance_state {inst} {
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $connections]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc is_physical {inst} {
  set type [[$inst getMaster] getType]
  return [expr {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]}]
}

array set start {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "CORE_SPACER"} {
    set start([$inst getName]) [instance_state $inst]
  }
}
array set start_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set start_pins([$net getName]) [net_pins $net]
  }
}
set logic_instances 0
foreach inst [$block getInsts] {
  if {![is_physical $inst]} {
    incr logic_instances
  }
}
puts "$logic_instances instances without fill and taps"

# REPAIR
# Fill comes out so that sized and added cells have room, and the global router follows every net
# that the repair changes.
remove_fillers
global_route -start_incremental

# Setup at SS with scan_en held, Vt swaps first: a swap keeps the footprint, so its wires stay.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "vt_swap,sizeup,swap,buffer" \
  -skip_buffer_removal -verbose

# Hold at FF with scan_en free, as the flow repairs it, so that shift paths keep their hold too.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
set_case_analysis 0 [get_ports scan_en]
report_round repaired

# LEGALIZE
# Cells that kept their place and footprint (a Vt swap or a pin swap keeps both) are locked, so that
# only sized and added cells move, and no further than the limit.
proc base_master {name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $name {} base
  return $base
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start($name)] || [$inst getPlacementStatus] != "PLACED"} {
    continue
  }
  lassign $start($name) master x y orient
  if {[base_master [[$inst getMaster] getName]] == [base_master $master] && [$inst getLocation] == [list $x $y]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The placer bounds each axis in whole microns, and 3 um across with 2 um up or down keeps every
# move within 5 um Manhattan.
set window_x [expr {3 * $dbu}]
set window_y [expr {2 * $dbu}]
if {[catch {detailed_placement -max_displacement {3 2}} message]} {
  # A grown cell with no room within reach: the unchanged cells in that reach of a changed cell
  # are freed too, so that the placer can shift them aside. Those that move are counted as moved.
  utl::warn FLW 33 "$message: the changed cells' neighbours are freed."
  set tile [expr {10 * $dbu}]
  set reach {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] != "PLACED" || [is_physical $inst]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $window_x}]
    set y0 [expr {[$box yMin] - $window_y}]
    set x1 [expr {[$box xMax] + $window_x}]
    set y1 [expr {[$box yMax] + $window_y}]
    for {set i [expr {$x0 / $tile - 1}]} {$i <= $x1 / $tile} {incr i} {
      for {set j [expr {$y0 / $tile - 1}]} {$j <= $y1 / $tile} {incr j} {
        dict lappend reach $i,$j [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set freed 0
  set still_locked {}
  foreach inst $locked {
    set box [$inst getBBox]
    set key [expr {[$box xMin] / $tile}],[expr {[$box yMin] / $tile}]
    set near 0
    if {[dict exists $reach $key]} {
      foreach area [dict get $reach $key] {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          set near 1
          break
        }
      }
    }
    if {$near} {
      $inst setPlacementStatus PLACED
      incr freed
    } else {
      lappend still_locked $inst
    }
  }
  set locked $still_locked
  utl::info FLW 34 "$freed neighbours freed."
  detailed_placement -max_displacement {3 2}
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 31 "Placement violations [check_placement -verbose]."

# TOUCHED INSTANCES
# Each instance that was added, removed, sized, swapped to another Vt, rewired or moved, with the
# distance of its move (Manhattan).
set log [open $output/touched.tsv w]
puts $log "round\tinstance\tchange\tmaster_before\tmaster_after\tx_before\ty_before\tx_after\ty_after\tmove_um"
set touched 0
set moved_far {}
set reshaped {}
set reroute {}
set counts {added 0 removed 0 resized 0 swapped 0 rewired 0 moved 0}
array set now {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "CORE_SPACER"} {
    continue
  }
  set now([$inst getName]) [instance_state $inst]
}
foreach name [lsort [array names now]] {
  lassign $now($name) master x y orient connections
  if {![info exists start($name)]} {
    set changes added
    lassign {- - - -} master_before x_before y_before move
  } else {
    lassign $start($name) master_before x_before y_before orient_before connections_before
    set changes {}
    if {$master != $master_before} {
      lappend changes [expr {[base_master $master] == [base_master $master_before] ? "swapped" : "resized"}]
    }
    # A swap of like pins moves the same nets between pins. A load that a new buffer now drives is
    # not counted: the buffer is.
    if {$connections != $connections_before &&
        [lsort [dict values $connections]] == [lsort [dict values $connections_before]]} {
      lappend changes rewired
    }
    set move [expr {(abs($x - $x_before) + abs($y - $y_before)) / double($dbu)}]
    if {$move > 0 || $orient != $orient_before} {
      lappend changes moved
    }
    if {[llength $changes] == 0} {
      continue
    }
    if {$move > $move_limit_um} {
      lappend moved_far $name
    }
    set move [format %.3f $move]
    set x_before [format %.3f [expr {$x_before / double($dbu)}]]
    set y_before [format %.3f [expr {$y_before / double($dbu)}]]
  }
  foreach change $changes {
    dict incr counts $change
  }
  if {[lsearch -regexp $changes {^(added|resized|moved)$}] >= 0} {
    lappend reshaped $name
  }
  incr touched
  puts $log [join [list $round $name [join $changes ,] $master_before $master $x_before $y_before \
    [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]] $move] "\t"]

  # A Vt swap in place keeps its footprint and wires; any other change reroutes the nets on the cell.
  if {$changes != "swapped"} {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set reroute [$net getName] 1
      }
    }
  }
}
foreach name [lsort [array names start]] {
  if {![info exists now($name)]} {
    lassign $start($name) master_before x_before y_before
    puts $log [join [list $round $name removed $master_before - [format %.3f [expr {$x_before / double($dbu)}]] \
      [format %.3f [expr {$y_before / double($dbu)}]] - - -] "\t"]
    dict incr counts removed
    incr touched
  }
}
close $log

# Nets whose pins changed lose their wires as well, removed cells' nets among them.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![info exists start_pins($name)] || [net_pins $net] != $start_pins($name)} {
    dict set reroute $name 1
  }
}
# A full route can stop on a pin without access point (DRT-1231) on a net that the round did not
# touch. eco/eco.mk then runs the full route again with those pins in ECO_UNWIRE_PINS, and their
# nets lose their wires too, so that the global and detailed routers start them afresh.
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) == "full" && [info exists ::env(ECO_UNWIRE_PINS)]} {
  foreach pin [regexp -all -inline {\S+} $::env(ECO_UNWIRE_PINS)] {
    set cut [string last / $pin]
    set inst_name [string range $pin 0 [expr {$cut - 1}]]
    set term_name [string range $pin [expr {$cut + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst == "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst == "NULL" || [set iterm [$inst findITerm $term_name]] == "NULL" || [$iterm getNet] == "NULL"} {
      error "ECO_UNWIRE_PINS names $pin, which is no connected pin of the block"
    }
    set net_name [[$iterm getNet] getName]
    puts "pin $pin without access point: net $net_name is routed afresh"
    dict set reroute $net_name 1
  }
}

set touched_pct [expr {100.0 * $touched / $logic_instances}]
puts [format "round %d touched %d of %d instances (%.2f%%): %s" $round $touched $logic_instances $touched_pct $counts]
if {[llength $moved_far] > 0} {
  error "[llength $moved_far] instances moved more than $move_limit_um um: [lrange $moved_far 0 4]"
}

# REROUTE
# The touched nets lose their wires and are routed again from the incremental global route.
set rerouted 0
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    continue
  }
  if {[$net getSigType] == "CLOCK"} {
    utl::warn FLW 32 "Clock net $name changed."
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "[dict size $reroute] nets to route again, $rerouted of them still with wires"
global_route -end_incremental -congestion_report_file $output/congestion.rpt

# A net can also lose its wires where the repair tried a change and took it back: the top's round on
# the release 1.1 base touched no instance, yet left a net without wires. Every signal net with two
# or more pins and no wires is routed, whatever the reason.
set unwired {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] != "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unwired [$net getName]
  }
}
set unlisted {}
foreach name $unwired {
  if {![dict exists $reroute $name]} {
    lappend unlisted $name
  }
}
puts "[llength $unwired] nets without wires, [llength $unlisted] of them not among the changed nets\
  [lrange $unlisted 0 9]"

source flow/lib/held_wires.tcl

# DETAILED ROUTE
# A round whose only changes are Vt swaps in place leaves the wires as they are. Otherwise the nets
# without wires are routed with every other net held, unless ECO_ROUTE is full, which routes the whole
# block with every net free. The router can leave a corner spacing marker against held wiring without
# counting it, and its state is stale once the wiring is released, so it cannot repair its own result.
# A held route that the router or its checker finds not clean stops the round, and eco/eco.mk then
# repeats the round in full.
set route_mode held
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) != ""} {
  set route_mode $::env(ECO_ROUTE)
}
if {$route_mode ni {held full}} {
  error "ECO_ROUTE is $route_mode, not held or full"
}
set routed_nets {}
if {[llength $unwired] > 0} {
  set route_start [clock seconds]
  if {$route_mode == "held"} {
    set hold {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
      }
      if {[$net getWire] == "NULL"} {
        lappend routed_nets [$net getName]
      } else {
        lappend hold [$net getName]
      }
    }
    set held [hold_wires $block $hold]
    puts "[llength $routed_nets] nets to route, [llength $hold] held"
    detailed_route -output_drc $output/route_drc.rpt -output_maze $output/maze.log -verbose 1
    set violations [detailed_route_num_drvs]
    release_wires $held
    if {$violations > 0} {
      utl::error FLW 35 "$violations violations with the other nets held."
    }

    # HELD ROUTE CHECK
    # The router's checker runs with every net back in place, in a session of its own on a copy of the
    # database. In this session it found no marker in a 20 um box of run 26's top where a fresh session
    # found nine, the uncounted corner spacing marker among them. Its memory grows with the area it
    # checks (over the whole partition it reached 39 GB and was killed), so it checks only the 40 um
    # tiles that hold a routed wire or a changed cell. The same tiles of the round's input database
    # are checked too, since the checker reports markers that the base's routing already had (477 on
    # run 26's top, where the router ended with none, and four by run 27's partition hold buffer).
    set check_start [clock seconds]
    set margin [expr {1 * $dbu}]
    set changed_cells {}
    foreach name $reshaped {
      set box [[$block findInst $name] getBBox]
      lappend changed_cells [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set tiles [checker_tiles $block [concat [wire_areas $block $routed_nets] $changed_cells]]
    set folder $output/held_route_check
    file delete -force $folder
    file mkdir $folder
    write_db $folder/held_route.odb
    set base_markers [checker_markers $folder/base $::env(INPUT_DB) $tiles]
    set markers [checker_markers $folder/held $folder/held_route.odb $tiles]
    file delete $folder/held_route.odb

    # A marker counts against the held route when the input database has no such marker, and it names
    # a net that was just routed or lies within 1 um of a cell that was added, resized or moved, since
    # the held wiring beside such a cell was never checked against it.
    set routed {}
    foreach name $routed_nets {
      dict set routed $name 1
    }
    set counted {}
    set old 0
    dict for {marker place} $markers {
      if {[dict exists $base_markers $marker]} {
        incr old
        continue
      }
      lassign $place sources x0 y0 x1 y1
      set near 0
      foreach source $sources {
        if {[dict exists $routed $source]} {
          set near 1
        }
      }
      foreach area $changed_cells {
        lassign $area cx0 cy0 cx1 cy1
        if {$x1 >= $cx0 && $x0 <= $cx1 && $y1 >= $cy0 && $y0 <= $cy1} {
          set near 1
        }
      }
      if {$near} {
        lappend counted $marker
      }
    }
    puts [format "held route check: %d tiles of 40 um, %d markers, %d of them in the input database, %d new on routed nets or changed cells, %d s" \
      [dict size $tiles] [dict size $markers] $old [llength $counted] [expr {[clock seconds] - $check_start}]]
    foreach marker [lrange $counted 0 9] {
      puts "  $marker"
    }
    if {[llength $counted] > 0} {
      utl::error FLW 35 "[llength $counted] markers from the router's checker with the held nets back in place."
    }
  } else {
    detailed_route -output_drc $output/route_drc.rpt -output_maze $output/maze.log -verbose 1
  }
  puts [format "detailed route, %s: %.1f min" $route_mode [expr {([clock seconds] - $route_start) / 60.0}]]
}

check_antennas -report_file $output/antennas.log
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

# FILL AND SUPPLIES
# The platform's fill cells in the flow's three Vt flavours, as the flow's fill step places them
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement
global_connect

# OUTPUTS
foreach inst $frozen_here {
  $inst setDoNotTouch 0
}
write_db $output/6_final.odb
write_sdc -no_timestamp $output/6_final.sdc
# The netlist leaves out fill and taps, as the flow's final step does with its own procedure.
set ::env(REPORTS_DIR) $output
source $::env(FLOW_HOME)/scripts/util.tcl
write_verilog -remove_cells [find_physical_only_masters] $output/6_final.v

# The GDS is streamed from the DEF, which, as in the flow's final step, has no routing obstructions.
source $::env(FLOW_HOME)/scripts/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $output/6_final.def

# EXTRACTION AND TIMING AFTER
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $output/6_final.spef
read_spef -corner slow $output/6_final.spef
read_spef -corner fast $output/6_final.spef
set after [report_round after]

# SUMMARY
set closed [expr {[lindex $after 0] >= 0 && [lindex $after 1] >= 0 && [lindex $after 2] >= 0}]
set summary [open $output/summary.txt w]
puts $summary [lindex $before end]
puts $summary [lindex $after end]
puts $summary [format "touched %d of %d instances (%.2f%%): %s" $touched $logic_instances $touched_pct $counts]
puts $summary "routed again [dict size $reroute] nets"
puts $summary [format "run time %.1f min" [expr {([clock seconds] - $start_time) / 60.0}]]
close $summary
puts "eco round $round: [expr {$closed ? "closed" : "open"}]"
