# CLOCK BALANCE (sourced by flow/egs_top/cts_finish.tcl once the constraints are read with the tree built)
# The tree builder balances the top's register tree against the partitions' insertion delay with a
# chain of delay buffers at the register tree's root. The port budgets count from the top registers'
# mean clock arrival, and rst_core_n's 1000 ps bound (set_max_delay -ignore_clock_latency) counts from
# its 500 ps input delay at that arrival, so the later the top's registers are clocked, the less is
# left for the wire from the pin to the synchronizers and its buffer: about 45 ps with both at the
# pin. In run 14's top the top registers' mean arrival at SS was 474 ps; in a trial of the present
# floorplan it was 439 ps after the tree (mid of early and late), and the bound was missed.
# Delay buffers come off the root chain one at a time, the one next to the register tree first:
#  - while the top registers' mean arrival at SS is later than the partitions' latest register
#    arrival (pin arrival plus the slow view's rising max_clock_tree_path), and
#  - while rst_core_n's worst slack is below the setup repair margin, as long as the top's mean
#    arrival stays no earlier than the partitions' earliest register arrival (pin arrival plus the
#    min_clock_tree_path), which bounds the skew between the top's registers and the partitions'.
# The shared tree script then reads the constraints again, so that the port budgets count from the
# new mean.

proc partition_insertion_ps {kind} {
  # The rising min_ or max_clock_tree_path of clk_core in the partition's slow view (time unit 1 ps).
  set view ""
  foreach library $::env(SLOW_MACRO_LIBS) {
    if {[string match *egs_partition_slow.lib $library]} {
      set view $library
    }
  }
  if {$view == ""} {
    error "no slow view of egs_partition in SLOW_MACRO_LIBS"
  }
  set file [open $view]
  set text [read $file]
  close $file
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "$view is not in ps"
  }
  set pattern {pin\("clk_core"\).*?timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
  if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
    error "no ${kind}_clock_tree_path for clk_core in $view"
  }
  return $value
}

proc partition_pin_arrival_ps {} {
  # The latest partition pin arrival of clk_core at SS, midway between early and late, as the port
  # budgets count.
  set latest ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] != "egs_partition"} {
      continue
    }
    set pin [get_pins [$inst getName]/clk_core]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set arrival [sta::time_sta_ui [dict get $times clk_core slow]]
    if {$latest == "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  if {$latest == ""} {
    error "no partition clock pin with an arrival"
  }
  return $latest
}

proc clock_arrival_ps {pin} {
  # The rising clock arrival at an instance pin at SS, midway between early and late.
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk_core slow]]
}

proc reset_slack_ps {} {
  # The worst slack of rst_core_n's bounded paths.
  set worst ""
  foreach path [find_timing_paths -from [get_ports rst_core_n] -path_delay max -group_path_count 10] {
    set slack [get_property $path slack]
    if {$worst == "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst == ""} {
    error "no timed path from rst_core_n"
  }
  return $worst
}

proc root_delay_buffer {} {
  # The delay buffer that drives the register tree's root buffer, or NULL.
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]
      }
    }
    if {[llength $loads] == 1 && [string match clkbuf_regs_* [lindex $loads 0]]} {
      return $inst
    }
  }
  return NULL
}

set earliest_inside [partition_insertion_ps min]
set latest_inside [partition_insertion_ps max]
set margin $::env(SETUP_SLACK_MARGIN)
set removed 0
while 1 {
  set top_mean [mean_clock_arrival clk_core slow]
  set pin_arrival [partition_pin_arrival_ps]
  set reset_slack [reset_slack_ps]
  utl::info FLW 26 "Clock balance: top registers' mean arrival [format %.1f $top_mean] ps at SS, partitions'\
    registers [format %.1f [expr {$pin_arrival + $earliest_inside}]] to [format %.1f [expr {$pin_arrival + $latest_inside}]] ps,\
    rst_core_n slack [format %.1f $reset_slack] ps, $removed delay buffers removed."
  set buffer [root_delay_buffer]
  if {$buffer == "NULL"} {
    utl::info FLW 27 "Clock balance: no delay buffer left at the register tree's root."
    break
  }
  set step [expr {[clock_arrival_ps [$buffer getName]/Y] - [clock_arrival_ps [$buffer getName]/A]}]
  set late [expr {$top_mean > $pin_arrival + $latest_inside}]
  set reset_short [expr {$reset_slack < $margin && $top_mean - $step >= $pin_arrival + $earliest_inside}]
  if {!$late && !$reset_short} {
    break
  }
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] != $buffer} {
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  incr removed
  estimate_parasitics -placement
}
