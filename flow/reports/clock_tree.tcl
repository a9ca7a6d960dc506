proc fail {reason} {
  puts "clock_tree: FAIL $reason"
  exit 1
}

try {
  foreach name {BLOCK DATABASE CORNER} {
    if {![info exists ::env($name)]} {
      fail "$name must be set"
    }
  }
  set block_name $::env(BLOCK)
  set corner $::env(CORNER)
  if {![dict exists {slow SS fast FF} $corner]} {
    fail "CORNER is $corner, not slow or fast"
  }

  # LIBRARIES
  # The kit's later SIMPLE RVT FF view (250407) is not the flow's, so only the 2021 and 2022 views are read.
  set libraries [lsort [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_[dict get {slow SS fast FF} $corner]_nldm_2\[12\]*.lib*]]
  if {[llength $libraries] == 0} {
    fail "no $corner Liberty files in the kit"
  }
  if {[info exists ::env(MACRO_LIBS)]} {
    lappend libraries {*}$::env(MACRO_LIBS)
  }
  foreach library $libraries {
    if {![file readable $library]} {
      fail "no Liberty file $library"
    }
    read_liberty $library
  }

  if {![file readable $::env(DATABASE)]} {
    fail "no database $::env(DATABASE)"
  }
  if {[catch {read_db $::env(DATABASE)} message]} {
    fail "database $::env(DATABASE) unreadable: $message"
  }
  set block [ord::get_db_block]
  if {$block == "NULL" || [$block getName] != $block_name} {
    fail "database $::env(DATABASE) does not hold $block_name"
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] == "BLOCK" && [llength [get_lib_cells -quiet */$master]] == 0} {
      fail "no Liberty view of $master in MACRO_LIBS"
    }
  }

  # PARASITICS
  # Extracted ones when given, else the placement estimate with the flow's layer values.
  if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  }
  source flow/lib/set_rc.tcl
  if {[info exists ::env(SPEF)]} {
    if {![file readable $::env(SPEF)]} {
      fail "no parasitics $::env(SPEF)"
    }
    read_spef $::env(SPEF)
    set parasitics $::env(SPEF)
  } else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }

  set ::clock_tree_built 1
  read_sdc flow/constraints/$block_name.func.sdc
  if {[llength [all_clocks]] == 0} {
    fail "no clocks in flow/constraints/$block_name.func.sdc"
  }

  # TREE STRUCTURE
  # Each clock is followed from its port through buffers, inverters and clock gates. Anything else on
  # the way is a sink. A net that feeds sinks must be driven by a clock buffer, else the tree is not built.
  set structure {}
  set unbuffered {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set nets {}
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
        fail "clock $clock_name has no net at [get_full_name $source]"
      }
      lappend nets [list [$bterm getNet] port]
    }
    set seen {}
    set buffers 0
    set gates 0
    set sinks 0
    set largest 0
    while {[llength $nets] > 0} {
      lassign [lindex $nets 0] net driver
      set nets [lrange $nets 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      set net_sinks 0
      set memory_sinks 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match fakeram* $master]} {
          incr memory_sinks
        }
        if {[regexp {^(BUF|CLKBUF|CKINV|INV|HB)} $master]} {
          set kind buffer
          incr buffers
        } elseif {[string match ICG* $master]} {
          set kind gate
          incr gates
        } else {
          incr net_sinks
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend nets [list [$output getNet] $kind]
          }
        }
      }
      incr sinks $net_sinks
      set largest [expr {max($largest, $net_sinks)}]
      # A memory's own gate drives its clock pin alone, unbuffered (flow/lib/cts_prepare.tcl)
      set memory_gate [expr {$driver == "gate" && $net_sinks == 1 && $memory_sinks == 1}]
      if {$net_sinks > 0 && $driver != "buffer" && !$memory_gate} {
        lappend unbuffered [format "%s (%d sinks, driven by a %s)" [$net getName] $net_sinks $driver]
      }
    }
    lappend structure [list $clock_name [dict size $seen] $buffers $gates $sinks $largest]
  }

  puts "$block_name, $::env(DATABASE), $corner corner, parasitics: $parasitics"
  puts [format "%-10s %6s %8s %6s %7s %12s" clock nets buffers gates sinks "largest net"]
  foreach row $structure {
    puts [format "%-10s %6d %8d %6d %7d %12d" {*}$row]
  }
  if {[llength $unbuffered] > 0} {
    fail "no tree: [llength $unbuffered] clock nets feed sinks without a clock buffer: [join [lrange $unbuffered 0 3] {, }]"
  }

  # SINK PINS
  # Registers and memories come from the timing graph, partitions by their master as well, in case
  # their timing model has no register arc.
  set pins [all_registers -clock_pins]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == "egs_partition"} {
      lappend pins [get_pins [$inst getName]/clk_core]
    }
  }
  if {[llength $pins] == 0} {
    fail "no register clock pins"
  }

  set arrivals {}
  set unclocked {}
  set counted {}
  foreach pin $pins {
    if {[dict exists $counted [get_full_name $pin]]} {
      continue
    }
    dict set counted [get_full_name $pin] 1
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set cell [[[$pin instance] cell] name]
    if {[string match fakeram* $cell]} {
      set group memories
    } elseif {$cell == "egs_partition"} {
      set group partitions
    } else {
      set group registers
    }
    set arrival [get_property $pin arrival_max_rise]
    foreach clock $clocks {
      dict lappend arrivals [list [get_name $clock] $group] $arrival
    }
  }
  if {[llength $unclocked] > 0} {
    fail "[llength $unclocked] clock pins unclocked: [join [lrange $unclocked 0 4] {, }]"
  }

  # INSERTION DELAY AND SKEW
  # Late arrivals of the rising clock edge at each clock pin, in ps, with the late derate of the SDC.
  puts ""
  puts [format "%-10s %-11s %6s %8s %8s %8s %8s" clock pins count min mean max max-min]
  foreach key [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $key]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-10s %-11s %6d %8.1f %8.1f %8.1f %8.1f" {*}$key [llength $values] $low $mean $high [expr {$high - $low}]]
  }
  puts ""
  report_clock_latency -digits 1
  report_clock_skew -digits 1
  puts "clock_tree: PASS"
} on error {message} {
  fail "script error: $message"
}
