# CLOCK BALANCE (sourced by flow/egs_top/cts_finish.tcl once the constraints are read with the tree built)
# The tree builder balances the top's register tree against the partitions' insertion delay with a
# chain of delay buffers at the register tree's root. In run 14's top it overshot: the top registers'
# mean clock arrival at SS was 474 ps, where the partitions' registers are clocked by about 436 ps
# (172 ps to the partition pins, and at most 264 ps inside, the rising max_clock_tree_path of the slow
# view). The port budgets count from the top registers' mean arrival, and rst_core_n's 1000 ps bound
# leaves its wire only what its 500 ps input delay and that arrival do not take.
# Delay buffers come off the root chain one at a time, the one next to the register tree first, while
# the top registers' mean arrival at SS is later than the partitions' latest register arrival. The
# shared tree script then reads the constraints again, so that the port budgets count from the new mean.

proc partition_insertion_ps {} {
  # The rising max_clock_tree_path of clk_core in the partition's slow view (time unit 1 ps).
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
  if {![regexp {pin\("clk_core"\).*?timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
    error "no max_clock_tree_path for clk_core in $view"
  }
  return $value
}

proc partition_register_arrival_ps {insertion} {
  # The latest partition pin arrival of clk_core at SS (midway between early and late, as the port
  # budgets count), plus the insertion inside.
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
  return [expr {$latest + $insertion}]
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

set insertion [partition_insertion_ps]
set removed 0
while 1 {
  set top_mean [mean_clock_arrival clk_core slow]
  set partition_arrival [partition_register_arrival_ps $insertion]
  utl::info FLW 26 "Clock balance: top registers' mean arrival [format %.1f $top_mean] ps at SS,\
    partitions' registers by [format %.1f $partition_arrival] ps, $removed delay buffers removed."
  if {$top_mean <= $partition_arrival} {
    break
  }
  set buffer [root_delay_buffer]
  if {$buffer == "NULL"} {
    utl::info FLW 27 "Clock balance: no delay buffer left at the register tree's root."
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
