source flow/lib/scan_stitch.tcl

# RESET SYNCHRONIZERS
# rst_core_n is bounded by set_max_delay 1000 ps from its input delay of 500 ps, which counts from the
# top registers' mean clock arrival (about 420 to 470 ps at SS), so its wire to the two synchronizers
# must be short. In run 14's top the pin stood on the south edge and the path ran 140 um up the channel
# between partitions 2 and 3 to the spine: 107 ps from the pin, and -83 ps of slack after the tree. The
# pin is now on the west edge (floorplan.tcl), and both synchronizers' cells are put at it here, for
# the detailed placement to legalize. That comes before the port buffers and the design repair, so
# that their buffers on rst_core_n's net stand at the pin too (in a trial with the order reversed, a
# repair buffer stayed 75 um into the spine). A placement region for the cells made the global
# placer diverge (GPL-0304).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm rst_core_n] getBPins] 0] getBBox]
set reset_x [expr {[[$block getCoreArea] xMin] + 2 * $dbu}]
set reset_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set reset_cells 0
foreach inst [$block getInsts] {
  if {[string match u_core_reset/* [$inst getName]] || [string match u_access_handshake/u_core_reset_release/* [$inst getName]]} {
    $inst setLocation $reset_x $reset_y
    $inst setPlacementStatus PLACED
    incr reset_cells
  }
}
if {$reset_cells < 4} {
  error "expected the cells of two reset synchronizers, found $reset_cells"
}
# The timing-driven global placement keeps the buffers of its repair, and in a trial one of them on
# rst_core_n's net stayed 76 um into the spine: buffers between the pin and the synchronizers go there too.
set nets [list [[$block findBTerm rst_core_n] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      $inst setLocation $reset_x $reset_y
      $inst setPlacementStatus PLACED
      incr reset_cells
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
puts "Top: $reset_cells reset synchronizer cells and buffers put at rst_core_n"

# PORT BUFFERS
# The ports are buffered only once the chains are stitched, since the stitch moves scan_out[k] from the
# partitions' chains to the end of the top's segment. The stitch edits the netlist under the resizer,
# so the parasitics are estimated again first.
# scan_mode is held at 0 by the functional constraints, and buffer_ports skips an input under case
# analysis. In run 7 the port was left driving the partitions and the reset bypasses across the die
# with no buffer, and the later repair did not mend the net (a 0.59 ns slew at the slow corner). It
# is freed here for the port buffer and a design repair, and held again for the rest of the flow.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_mode]


# RESET PATH
# Once the tree is built, rst_core_n's bound leaves only about 40 ps from the pin to the synchronizers.
# The timing-driven placement leaves a BUFx2 after the port buffer, and the port buffer is a
# BUFx16f_R: 74.3 ps at SS from the pin to the synchronizers' NAND2 in a trial on the 52% outline.
# With the port buffer alone as a BUFx6f_L, the fastest LVT or RVT buffer for the six loads beside the
# pin, it is 29.6 ps, and repair_design then adds nothing.
set reset_loads [[[$block findBTerm rst_core_n] getNet] getITerms]
set port_buffer [[lindex $reset_loads 0] getInst]
if {[llength $reset_loads] != 1 || ![string match BUF* [[$port_buffer getMaster] getName]]} {
  error "rst_core_n should drive one port buffer, it drives [llength $reset_loads] pins"
}
set extra_buffers {}
set nets [list [[$port_buffer findITerm Y] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend extra_buffers [$inst getName]
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
# remove_buffers with no argument would remove every buffer
if {[llength $extra_buffers] > 0} {
  remove_buffers {*}$extra_buffers
}
replace_cell [$port_buffer getName] BUFx6f_ASAP7_75t_L
estimate_parasitics -placement
puts "Top: rst_core_n's port buffer [$port_buffer getName] is a BUFx6f_ASAP7_75t_L,\
  [llength $extra_buffers] buffers after it removed"
