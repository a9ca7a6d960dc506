# PRE_CTS_TCL
# The tree builder puts macros on a macro tree of their own, balanced apart from the registers. The
# memories' clock pins are taken off their clock net here, and cts_finish.tcl joins each to the
# register tree's nearest leaf net, so that a memory is clocked with the flops around it.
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
      lappend ::memory_clock_pins [list [$inst getName] [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 20 "[llength $::memory_clock_pins] memory clock pins taken off the tree."
