# PRE_CTS_TCL
# The tree builder puts macros on a macro tree of their own, balanced apart from the registers. The
# memories' clock pins are taken off their clock net here, and cts_finish.tcl joins each to the
# register tree near it, so that a memory is clocked with the flops around it.
set ::memory_clock_pins {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match fakeram* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] == "clk"} {
      set net [$iterm getNet]
      if {$net == "NULL"} {
        error "memory [$inst getName] has no clock net"
      }

      # A memory behind its own clock gate keeps its pin on the gate's output, and the gate's clock
      # pin is taken off the tree instead. cts_finish.tcl hangs it one buffer above a leaf, so that
      # the gate's delay stands in for the leaf buffer's.
      set gate ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
          set gate [$other getInst]
        }
      }
      if {$gate != ""} {
        if {[llength [$net getITerms]] != 2} {
          error "clock gate [$gate getName] of memory [$inst getName] drives other sinks"
        }
        set gate_pin [$gate findITerm CLK]
        lappend ::memory_clock_pins [list [$gate getName] CLK [[$gate_pin getNet] getName] parent]
        $gate_pin disconnect
      } else {
        lappend ::memory_clock_pins [list [$inst getName] clk [$net getName] leaf]
        $iterm disconnect
      }
    }
  }
}
utl::info FLW 20 "[llength $::memory_clock_pins] memory clock pins taken off the tree."
