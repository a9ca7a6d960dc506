proc fail {text} {
  puts "view_error: FAIL $text"
  exit 1
}

proc require {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) == ""} {
      fail "$name is not set"
    }
  }
}

proc readable {names} {
  foreach name $names {
    if {![file readable $::env($name)]} {
      fail "no file $::env($name) ($name)"
    }
  }
}

# SLACK TABLES
# One line a pin and data edge: pin, rise or fall, slack in ps. The first line names the level,
# the session, the corner and the check.
proc read_table {file} {
  set handle [open $file]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  if {![regexp {^# view_error (partition|top) (view|flat) (slow|fast) (setup|hold)$} [lindex $lines 0] -> level session corner check]} {
    fail "$file has no header"
  }
  set slacks [dict create]
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    if {![regexp {^(\S+) (rise|fall) (\S+)$} $line -> pin edge slack] || ![string is double -strict $slack]} {
      fail "line $number of $file is not understood: $line"
    }
    if {[dict exists $slacks [list $pin $edge]]} {
      fail "line $number of $file repeats $pin $edge"
    }
    dict set slacks [list $pin $edge] $slack
  }
  return [list [list $level $corner $check] $slacks]
}

proc group_of {level pin} {
  set port [lindex [split $pin /] end]
  if {[string match scan_in* $port]} {
    return scan_in
  }
  if {$level == "partition"} {
    return top-driven
  }
  if {$port == "rst_core_n"} {
    return rst_core_n
  }
  if {[string match rx_* $port]} {
    return rx
  }
  return ahb
}

require STEP
set step $::env(STEP)

# COMPARISON
# The error of each arc is the view's slack less the flat slack, so a positive error is optimistic.
if {$step == "compare"} {
  require {VIEW_TABLE FLAT_TABLE}
  readable {VIEW_TABLE FLAT_TABLE}
  lassign [read_table $::env(VIEW_TABLE)] view_kind view
  lassign [read_table $::env(FLAT_TABLE)] flat_kind flat
  if {$view_kind != $flat_kind} {
    fail "the tables measure different things: $view_kind and $flat_kind"
  }
  lassign $view_kind level corner check
  foreach key [dict keys $view] {
    if {![dict exists $flat $key]} {
      fail "[join $key { }] has a slack in the view session and none flat"
    }
  }
  foreach key [dict keys $flat] {
    if {![dict exists $view $key]} {
      fail "[join $key { }] has a slack flat and none in the view session"
    }
  }
  if {[dict size $view] == 0} {
    fail "no arc measured"
  }

  set errors [dict create]
  dict for {key slack} $view {
    set error [expr {$slack - [dict get $flat $key]}]
    dict lappend errors [group_of $level [lindex $key 0]] [list $error {*}$key $slack [dict get $flat $key]]
  }
  puts "$level inputs, $check at $corner (error = view slack - flat slack, ps; optimistic above +0.05 ps)"
  puts [format "%-12s %6s %9s %9s %11s" group arcs lowest highest optimistic]
  dict for {group rows} $errors {
    set sorted [lsort -real -index 0 $rows]
    set optimistic 0
    foreach row $rows {
      if {[lindex $row 0] > 0.05} {
        incr optimistic
      }
    }
    puts [format "%-12s %6d %+9.1f %+9.1f %11d" $group [llength $rows] [lindex $sorted 0 0] [lindex $sorted end 0] $optimistic]
  }
  dict for {group rows} $errors {
    puts "most optimistic, $group (error, pin, edge, view slack, flat slack):"
    foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 4] {
      puts [format "  %+7.2f %s %s %.2f %.2f" {*}$row]
    }
  }
  if {[info exists ::env(OUTPUT)] && $::env(OUTPUT) != ""} {
    set handle [open $::env(OUTPUT) w]
    puts $handle "group,pin,edge,view_slack_ps,flat_slack_ps,error_ps"
    dict for {group rows} $errors {
      foreach row [lsort -index 1 $rows] {
        lassign $row error pin edge view_slack flat_slack
        puts $handle [format "%s,%s,%s,%.3f,%.3f,%.3f" $group $pin $edge $view_slack $flat_slack $error]
      }
    }
    close $handle
  }
  puts "view_error: $level $check at $corner, [dict size $view] arcs measured"
  exit 0
}

# SESSION
require {LEVEL CORNER OUTPUT FLOW_HOME TOP_NETLIST RESOLVED_SDC}
set level $::env(LEVEL)
set corner $::env(CORNER)
if {[lsearch -exact {partition top} $level] < 0 || [lsearch -exact {view flat} $step] < 0} {
  fail "LEVEL must be partition or top and STEP view, flat or compare"
}
set check [dict get {slow setup fast hold} $corner]
if {[info exists ::env(CHECK)] && $::env(CHECK) != ""} {
  set check $::env(CHECK)
}
if {[lsearch -exact {setup hold} $check] < 0} {
  fail "CHECK must be setup or hold"
}
set delay [dict get {setup max hold min} $check]
readable {TOP_NETLIST RESOLVED_SDC}

# The top's own ports are timed against its hand-off view, where none of its registers exists, so
# both of their sessions read the constraints with the port budgets counted from the clock edge.
# The reference pins of the resolved constraints are taken out.
set sdc $::env(RESOLVED_SDC)
if {$level == "top"} {
  set handle [open $sdc]
  set lines [split [read $handle] "\n"]
  close $handle
  set text {}
  set number 0
  foreach line $lines {
    incr number
    if {$line == "current_design egs_top"} {
      continue
    }
    if {[string first -reference_pin $line] >= 0} {
      if {![regsub {^(set_(?:input|output)_delay .*) -reference_pin \[get_pins \{[^\}]+\}\] (\[get_ports \{[^\}]+\}\])$} \
        $line {\1 \2} line]} {
        fail "line $number of $sdc is not understood: $line"
      }
    }
    lappend text $line
  }
  set sdc [file rootname $::env(OUTPUT)].sdc
  set handle [open $sdc w]
  puts $handle [join $text "\n"]
  close $handle
}

# LIBRARIES
# As in flow/lib/flat_timing.tcl: the corner's cells in every threshold voltage and both memories.
set tag [dict get {slow SS fast FF} $corner]
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libraries [lsort [glob -nocomplain $libraries/asap7sc7p5t_*VT_${tag}_nldm_2\[12\]*.lib*]]
if {[llength $cell_libraries] != 15} {
  fail "expected 15 cell libraries at $tag, found [llength $cell_libraries]"
}
foreach library [concat $cell_libraries $libraries/fakeram_256x64.lib $libraries/fakeram7_256x32.lib] {
  read_liberty $library
}

# NETLISTS AND PARASITICS
if {$step == "flat"} {
  require {PARTITION_NETLIST TOP_SPEF PARTITION_SPEF}
  readable {PARTITION_NETLIST TOP_SPEF PARTITION_SPEF}
  read_verilog $::env(PARTITION_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design egs_top
  read_spef $::env(TOP_SPEF)
  foreach cell [get_cells -hierarchical -filter "ref_name == egs_partition"] {
    read_spef -path [get_full_name $cell] $::env(PARTITION_SPEF)
  }
} elseif {$level == "partition"} {
  require {PARTITION_VIEW TOP_SPEF}
  readable {PARTITION_VIEW TOP_SPEF}
  read_liberty $::env(PARTITION_VIEW)
  read_verilog $::env(TOP_NETLIST)
  link_design egs_top
  read_spef $::env(TOP_SPEF)
} else {
  # The hand-off view as the one cell of a chip whose ports are the top's own, with ideal wires.
  require TOP_VIEW
  readable TOP_VIEW
  read_liberty $::env(TOP_VIEW)
  set handle [open $::env(TOP_NETLIST)]
  set netlist [read $handle]
  close $handle
  if {![regexp {(?:^|\n)module egs_top\s*\(([^;]*)\);\n((?:\s*(?:input|output|inout)\y[^;]*;\n)+)} $netlist -> ports declarations]} {
    fail "no module egs_top with port declarations in $::env(TOP_NETLIST)"
  }
  set connections {}
  foreach port [split [string map {" " "" "\n" "" "\t" ""} $ports] ,] {
    lappend connections ".$port\($port\)"
  }
  set wrapper [file rootname $::env(OUTPUT)].v
  set handle [open $wrapper w]
  puts $handle "module view_error_chip ($ports);\n$declarations  egs_top u_top ([join $connections {, }]);\nendmodule"
  close $handle
  read_verilog $wrapper
  link_design view_error_chip
}

# CONSTRAINTS
read_sdc $sdc

# PINS
# In the view session each measured pin is a pin of the view's cell. Flat, it is the net that the
# same pin reaches inside its block, and the worst slack over that net's leaf pins stands for it.
proc leaf_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] != "input"} {
      continue
    }
    if {[get_property $pin is_hierarchical]} {
      set inner [get_nets -quiet [get_full_name $pin]]
      if {$inner == ""} {
        fail "no net inside [get_full_name $pin]"
      }
      lappend loads {*}[leaf_loads $inner]
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

set measured {}
if {$level == "partition"} {
  set copies [get_cells -hierarchical -filter "ref_name == egs_partition"]
  if {[llength $copies] != 4} {
    fail "expected 4 partition copies, found [llength $copies]"
  }
  foreach copy $copies {
    foreach pin [get_pins -of_objects $copy -filter "direction == input"] {
      set port [lindex [split [get_full_name $pin] /] end]
      if {[lsearch -exact {clk_core VDD VSS} $port] < 0} {
        lappend measured [get_full_name $pin]
      }
    }
  }
} else {
  # rst_core_n has only its 1000 ps bound with -ignore_clock_latency, which no check arc of a view
  # can carry, since an arc counts from the clock at the pin. It is left out.
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {[lsearch -exact {VDD VSS rst_core_n} $name] < 0} {
      lappend measured $name
    }
  }
  puts "view_error: rst_core_n is not measured"
}
if {[llength $measured] == 0} {
  fail "no input found to measure"
}

set handle [open $::env(OUTPUT).partial w]
puts $handle "# view_error $level $step $corner $check"
set count 0
foreach name $measured {
  if {$step == "view"} {
    set prefix [expr {$level == "top" ? "u_top/" : ""}]
    set loads [get_pins -quiet $prefix$name]
    if {$loads == ""} {
      fail "no pin $prefix$name in the view session"
    }
  } else {
    set net [get_nets -quiet $name]
    if {$net == ""} {
      fail "no net $name flat"
    }
    # An input that reaches no cell (scan_mode in the partition) has no slack in either session,
    # which the comparison holds to.
    set loads [leaf_loads $net]
  }
  foreach edge {rise fall} {
    set worst ""
    foreach load $loads {
      set slack [get_property $load slack_${delay}_$edge]
      if {![string is double -strict $slack]} {
        fail "slack '$slack' at [get_full_name $load] is not a number"
      }
      if {abs($slack) < 1e20 && ($worst == "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst != ""} {
      puts $handle [format "%s %s %.3f" $name $edge $worst]
      incr count
    }
  }
}
close $handle
file rename -force $::env(OUTPUT).partial $::env(OUTPUT)
puts "view_error: $level $step session at $corner, $count $check slacks of [llength $measured] inputs in $::env(OUTPUT)"
exit 0
