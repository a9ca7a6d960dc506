# POST_CTS_TCL
# 1. Each memory clock pin joins the leaf net of the clock buffer nearest to it, on the tree of the
#    clock net that it left (cts_prepare.tcl). A memory's clock gate joins that buffer's input net.
# 2. The constraints are read again with the tree built, so that port budgets count from the mean
#    clock arrival at the registers, and timing is repaired: setup with scan_en held at 0 (shift
#    paths at the functional period are no setup target), hold with scan_en free, so that the shift
#    paths get hold repair too.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc leaf_nets_of {root_name} {
  # Nets that clock buffers drive, below the given root net.
  set block [ord::get_db_block]
  set pending [list [$block findNet $root_name]]
  set leaves {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match CLKBUF* $master]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          set child [$out getNet]
          if {$child != "NULL"} {
            lappend leaves [list $child $inst]
            lappend pending $child
          }
        }
      }
    }
  }
  return $leaves
}

set memory_gates {}
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name net_name level
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets_of $net_name] {
    lassign $leaf net buffer
    # Only a buffer that drives flops directly is a leaf of the register tree.
    set drives_flops 0
    foreach sink [$net getITerms] {
      if {[string match {*DFF*} [[[$sink getInst] getMaster] getName]] ||
          [string match {SDF*} [[[$sink getInst] getMaster] getName]]} {
        set drives_flops 1
        break
      }
    }
    if {!$drives_flops} {
      continue
    }
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $px) + abs($by - $py)}]
    if {$best == "" || $distance < $best_distance} {
      set best $net
      set best_buffer $buffer
      set best_distance $distance
    }
  }
  if {$best == ""} {
    error "no leaf of $net_name's tree for $inst_name"
  }
  if {$level == "parent"} {
    set best [[$best_buffer findITerm A] getNet]
    lappend memory_gates $inst_name
  }
  $iterm connect $best
  utl::info FLW 21 "$inst_name/$pin_name on [$best getName] ($level), [format %.1f [expr {double($best_distance) / $dbu}]] um from the leaf's driver."
}

# LONG LEAVES
# The tree builder's H-tree gave hclk, whose 91 sinks lie in a strip 5 um wide and 125 um tall, a leaf
# net that ran 106 um from its buffer, and the far sinks broke the clock slew limit (85.7 ps at TT in
# run 7); in run 8 leaves of 74 and 76 um still gave 68.7 ps. A leaf net whose farthest register is
# more than 50 um from its driver gets a buffer of the tree's kind at the centre of its registers more
# than 25 um away, which then drive those registers. A level may set a shorter limit
# (LEAF_FAR_LIMIT, um).
# Macros are left where the tree put them: the partitions' clock pins hang on long wires of the top's
# macro tree, whose delay balances the partitions' own insertion against the top's registers. So are
# the memories' gates, which sit beside a leaf buffer on its input net, a trunk wire.
set far_limit [expr {50 * $dbu}]
if {[info exists ::env(LEAF_FAR_LIMIT)]} {
  set far_limit [expr {round($::env(LEAF_FAR_LIMIT) * $dbu)}]
}
set near_limit [expr {25 * $dbu}]
set split 0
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
  lassign [[$driver getInst] getLocation] dx dy
  set sinks {}
  set farthest 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master getType] == "BLOCK" ||
        [string match BUF* [$master getName]] || [string match INV* [$master getName]] ||
        [lsearch -exact $memory_gates [[$iterm getInst] getName]] >= 0} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    lappend sinks [list $iterm $x $y $distance]
    set farthest [expr {max($farthest, $distance)}]
  }
  if {$farthest <= $far_limit} {
    continue
  }
  set far {}
  foreach sink $sinks {
    if {[lindex $sink 3] > $near_limit} {
      lappend far $sink
    }
  }
  set sx 0
  set sy 0
  foreach sink $far {
    set sx [expr {$sx + [lindex $sink 1]}]
    set sy [expr {$sy + [lindex $sink 2]}]
  }
  set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] "clkbuf_far_$split"]
  set far_net [odb::dbNet_create $block "clknet_far_$split"]
  $far_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far_net
  foreach sink $far {
    [lindex $sink 0] connect $far_net
  }
  $buffer setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 23 "[$net getName]: [llength $far] sinks up to [format %.1f [expr {double($farthest) / $dbu}]] um away moved to [$buffer getName]."
  incr split
}
global_connect
source flow/lib/scan_reorder.tcl

# CONSTRAINTS WITH THE TREE BUILT
set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
# The flow leaves scan_en free, so that hold repair sees the shift paths. Its setup paths to the scan
# enables are no target: sign-off holds scan_en by case analysis in every mode.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew -digits 1
report_wns -digits 1
report_tns -digits 1

# HOLD CENSUS
# Hold slack at the fast corner of every scan input (the shift paths) and every other register data
# pin, in bins. A shift path is counted apart when its launching flop hangs on another leaf net of the
# tree than the capturing one.
proc hold_census {label} {
  set bins {-1000000 0 8 20 50}
  foreach kind {shift_same_leaf shift_other_leaf data} {
    set counts($kind) [lrepeat [llength $bins] 0]
  }
  foreach pin [get_pins -hierarchical */SI] {
    set slack [get_property $pin slack_min]
    if {$slack == "INF"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set driver_leaf ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set clock_pin [[$other getInst] findITerm CLK]
        if {$clock_pin != "NULL"} {
          set driver_leaf [$clock_pin getNet]
        }
      }
    }
    set kind [expr {$driver_leaf == [[$inst findITerm CLK] getNet] ? "shift_same_leaf" : "shift_other_leaf"}]
    set bin [expr {[llength $bins] - 1}]
    while {$bin > 0 && $slack < [lindex $bins $bin]} {
      incr bin -1
    }
    lset counts($kind) $bin [expr {[lindex $counts($kind) $bin] + 1}]
  }
  foreach pin [get_pins -hierarchical */D] {
    set slack [get_property $pin slack_min]
    if {$slack == "INF"} {
      continue
    }
    set bin [expr {[llength $bins] - 1}]
    while {$bin > 0 && $slack < [lindex $bins $bin]} {
      incr bin -1
    }
    lset counts(data) $bin [expr {[lindex $counts(data) $bin] + 1}]
  }
  foreach kind {shift_same_leaf shift_other_leaf data} {
    utl::info FLW 24 "Hold census $label, $kind: [join [lmap count $counts($kind) bound {{below 0} 0-8 8-20 20-50 50+} {format "%s ps %d" $bound $count}] {, }]."
  }
}

# REPAIR
# Setup with scan_en held at 0. Hold first on the functional paths alone, at the margin that flat
# timing and the routed parasitics need, with the scan flops' SI checks disabled (the kit's SDFH
# checks SI whatever SE holds). Then hold with scan_en free at the flow's smaller margin, which only
# the shift paths still miss; the partition's flow SDC gives its scan_in ports the difference as a
# lower minimum input delay, so that the paths from those ports get the functional margin.
# (A hold false path from the registers to the SI pins in place of the disabled checks kept the paths
# from the ports in the first pass, but unset_path_exceptions on it ran for over 17 minutes.) The kit's two smaller hold buffers (HB1xp67 and HB2xp67), which the
# platform's list bars with every other xp cell, are free for both. HB4xp67 adds about 37 ps at FF
# and 75 ps at SS, and in run 11 two of them on a partition input overshot its hold need and broke
# its setup by 18.7 ps.
hold_census "before repair"
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*}]
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
repair_timing -hold -hold_margin $::env(FUNCTIONAL_HOLD_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
unset_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]
unset_case_analysis [get_ports scan_en]
repair_timing_helper -hold
set_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*}]
hold_census "after repair"
detailed_placement
optimize_mirroring
utl::info FLW 22 "Placement violations [check_placement -verbose]."
global_connect
estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
