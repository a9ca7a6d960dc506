source flow/lib/read_slow_corner.tcl
set block [ord::get_db_block]
set failures 0

# CONSTRAINTS
# A constraint that matches nothing shows as an STA warning while the file is read; the make target
# fails on those lines in this log.
puts "Reading $::env(SDC)"
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set report build/$::env(BLOCK)/check_setup_[file rootname [file tail $::env(SDC)]].txt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
set text [string trim [read [open $report]]]
if {$text != ""} {
  puts "FAIL check_setup with $::env(SDC):"
  puts $text
  incr failures
} else {
  puts "PASS check_setup with $::env(SDC): no unconstrained endpoint, unclocked register, loop or clock fault"
}

# SUPPLIES
# Cells are not yet on rows after global placement, so the grid is checked as a floorplan, and each
# cell's supply pins by their nets.
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    puts "FAIL power_grid $net_name: $message"
    incr failures
  } else {
    puts "PASS power_grid $net_name"
  }
}
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != $type} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {[llength $loose] > 0} {
  puts "FAIL supply_pins: [llength $loose] supply pins unconnected [lrange $loose 0 4]"
  incr failures
} else {
  puts "PASS supply_pins: every cell and macro supply pin is on its net"
}

if {$failures > 0} {
  puts "check_constraints: $failures failures"
  exit 1
}
