# WIDE LEAVES (sourced by flow/egs_top/cts_finish.tcl after the isolated sinks, before the shared tree
# script)
# In run 20 the tree builder gave the leaf net clknet_leaf_56_clk_core_regs 30 registers in two groups
# either side of its buffer, up to 33 um west and 42 um east of it: 76 um in all, against the
# builder's cluster diameter of 60 um. No register was more than 50 um from the buffer, so the shared
# long-leaf split (flow/lib/cts_finish.tcl) left the net alone, and the west group's far registers
# saw 60.66 ps of clock slew at TT against the limit of 60 ps (signoff clocks, 3 pins).
# So a leaf net whose registers lie more than 25 um from its driver on both sides along one axis, and
# span more than 60 um along it, is split at its driver: the registers on the side of the farthest one
# move to a second buffer of the driver's kind, placed at the driver and fed from the driver's input
# net. Both groups then stay one buffer below that net, as before, each on a shorter and lighter leaf.
# Detailed placement then legalizes the new buffers.
# Uses isolated_pin_centre from flow/egs_top/isolated_sinks.tcl.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set wide_side_limit [expr {25 * $dbu}]
set wide_span_limit [expr {60 * $dbu}]

set wide 0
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
  set input [[[$driver getInst] findITerm A] getNet]
  if {$input == "NULL"} {
    continue
  }
  lassign [isolated_pin_centre $driver] dx dy
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master getType] == "BLOCK" || [string match BUF* [$master getName]] ||
        [string match INV* [$master getName]] || ![$master isSequential]} {
      continue
    }
    lappend registers [list $iterm {*}[isolated_pin_centre $iterm]]
  }
  foreach axis {1 2} centre [list $dx $dy] {
    set low 0
    set high 0
    foreach register $registers {
      set offset [expr {[lindex $register $axis] - $centre}]
      set low [expr {max($low, -$offset)}]
      set high [expr {max($high, $offset)}]
    }
    if {$low <= $wide_side_limit || $high <= $wide_side_limit || $low + $high <= $wide_span_limit} {
      continue
    }
    set sign [expr {$high >= $low ? 1 : -1}]
    set moved {}
    foreach register $registers {
      if {$sign * ([lindex $register $axis] - $centre) > 0} {
        lappend moved [lindex $register 0]
      }
    }
    set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] "clkbuf_wide_$wide"]
    set output [odb::dbNet_create $block "clknet_wide_$wide"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    foreach iterm $moved {
      $iterm connect $output
    }
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    utl::info FLW 30 "[$net getName]: registers [format %.1f [expr {double($low) / $dbu}]] and\
      [format %.1f [expr {double($high) / $dbu}]] um either side of [[$driver getInst] getName]\
      ([lindex {- x y} $axis]), [llength $moved] of [llength $registers] moved to [$buffer getName]."
    incr wide
    break
  }
}
utl::info FLW 31 "Wide clock leaves split: $wide."
