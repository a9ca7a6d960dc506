# POST_CTS_TCL
# 1. Each memory clock pin joins the leaf net of the clock buffer nearest to it, on the tree of the
#    clock net that it left (cts_prepare.tcl).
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

foreach entry $::memory_clock_pins {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm clk]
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
      set best_distance $distance
    }
  }
  if {$best == ""} {
    error "no leaf of $net_name's tree for $inst_name"
  }
  $iterm connect $best
  utl::info FLW 21 "$inst_name/clk on [$best getName], [format %.1f [expr {double($best_distance) / $dbu}]] um from its driver."
}

# LONG LEAVES
# The tree builder's H-tree gave hclk, whose 91 sinks lie in a strip 5 um wide and 125 um tall, a leaf
# net that ran 106 um from its buffer, and the far sinks broke the clock slew limit (85.7 ps at TT in
# run 7); in run 8 leaves of 74 and 76 um still gave 68.7 ps. A leaf net whose farthest register is
# more than 50 um from its driver gets a buffer of the tree's kind at the centre of its registers more
# than 25 um away, which then drive those registers.
# Macros are left where the tree put them: the partitions' clock pins hang on long wires of the top's
# macro tree, whose delay balances the partitions' own insertion against the top's registers.
set far_limit [expr {50 * $dbu}]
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
        [string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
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

# REPAIR
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]
repair_timing_helper -hold
detailed_placement
optimize_mirroring
utl::info FLW 22 "Placement violations [check_placement -verbose]."
global_connect
estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
