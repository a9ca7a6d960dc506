# Setup repair after detailed placement, so that the placed netlist is judged with its fan-out
# buffered and its critical cells sized, as the tree stage would leave them. The flow's SDC leaves
# scan_en free for hold repair, so it is held at 0 here: shift paths at the functional period are
# no setup target.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_wns -digits 1

# The top's rst_core_n net, from the pin through its port buffer to the reset synchronizers that
# global_place.tcl puts beside the pin, is held out of this repair. Its bound (1000 ps from an input
# delay of 500 ps, flow/constraints/egs_top.func.sdc) fails here before the tree is built, and in
# the first build of the 52% partition outline the repair answered with a BUFx12f between the port
# buffer and the six synchronizer loads, about 17 ps more on the bound. The tree stage's repair and
# the clock balance (flow/egs_top/clock_balance.tcl) still see the net. The partition has no such port.
set held_nets {}
set block [ord::get_db_block]
set reset_port [$block findBTerm rst_core_n]
if {$reset_port != "NULL"} {
  set nets [list [$reset_port getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend held_nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
  puts "Placement repair: [llength $held_nets] nets of rst_core_n held:\
    [lmap net $held_nets {$net getName}]"
}

repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
foreach net $held_nets {
  $net setDoNotTouch 0
}
unset_case_analysis [get_ports scan_en]

# LEGALIZE AND CONNECT
detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."
global_connect
estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1
