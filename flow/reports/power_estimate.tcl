proc fail {message} {
  puts "power_estimate: FAIL, $message"
  exit 1
}

# LIBRARIES AND DATABASE
suppress_message STA 1212
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(DATABASE)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The bench must run clk_core at the constraints' period, within 1%
set period_ps [get_property [get_clocks clk_core] period]
set bench_ps [expr {$::env(BENCH_PERIOD_NS) * 1000.0}]
if {abs($bench_ps - $period_ps) > 0.01 * $period_ps} {
  fail "the bench ran clk_core at $bench_ps ps, the constraints give $period_ps ps"
}

# PARASITICS
source flow/lib/set_rc.tcl
if {$::env(PARASITICS) eq "global_routing" && ![grt::have_routes]} {
  fail "$::env(DATABASE) holds no global routes"
}
estimate_parasitics -$::env(PARASITICS)

# ACTIVITY
# The activity file has "." for the "/" in the flattened top's instance names, which its reader rejects
set block [ord::get_db_block]
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[string first / $name] < 0} {
    continue
  }
  set renamed [string map {\\/ . / .} $name]
  if {[$block findInst $renamed] ne "NULL"} {
    fail "instance $name would take the name of $renamed"
  }
  $instance rename $renamed
}
read_saif -scope $::env(SCOPE) $::env(SAIF)

# Every signal pin of a cell counts, clock pins included, as in sign-off's figure. Pins of the
# ungated tree take the clock's own activity, which the bench matches, and are not counted.
set pins 0
set missing {}
array set sources {saif 0}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[get_property $pin direction] in {power ground} || [get_nets -quiet -of_objects $pin] eq ""} {
      continue
    }
    incr pins
    set source [lindex [get_property $pin activity] 2]
    incr sources($source)
    if {$source ni {saif clock} && [llength $missing] < 10} {
      lappend missing [get_full_name $pin]
    }
  }
}
set annotated $sources(saif)
puts "power_estimate: pins by source of activity: [join [lmap {source count} [array get sources] {list $source $count}] {, }]"
if {$pins == 0} {
  fail "no cell pins found"
}
set annotated_pct [expr {100.0 * $annotated / $pins}]
puts [format "power_estimate: %d of %d pins annotated (%.2f%%)" $annotated $pins $annotated_pct]

# Below 90% the figure would be mostly the tool's default activity, so no figure is given
if {$annotated_pct < 90.0} {
  puts "power_estimate: first pins without activity: [join $missing {, }]"
  fail [format "only %.2f%% of the pins have activity from the workload, at least 90%% needed" $annotated_pct]
}

# POWER
report_power -digits 6
set scene [sta::cmd_scene]

# Groups are total, sequential, combinational, clock, macro and pad, each internal, switching, leakage, total
set groups [sta::design_power $scene]
if {[llength $groups] != 24} {
  fail "design_power gave [llength $groups] values, 24 expected"
}
lassign [lrange $groups 0 3] internal switching leakage total
set registers [lindex $groups 7]
set logic [lindex $groups 11]
set clock [lindex $groups 15]
set macros [lindex $groups 19]
set pads [lindex $groups 23]
if {abs($registers + $logic + $clock + $macros + $pads - $total) > 1e-4 * $total} {
  fail "the groups do not add up to the total"
}

# MACROS
# Each memory is charged its allowance beyond its Liberty power, and each partition its own estimate.
# The three parts above leave both out, as sign-off's do.
set memories 0.0
set partitions 0.0
set allowance 0.0
set macros_listed 0.0
set charges {}
foreach {master milliwatts} $::env(MACRO_MW) {
  set instances [get_cells -quiet -hierarchical -filter "ref_name == $master" *]
  if {[llength $instances] == 0} {
    fail "no instance of $master to charge $milliwatts mW"
  }
  set liberty 0.0
  foreach instance $instances {
    set liberty [expr {$liberty + [lindex [sta::instance_power $instance $scene] 3]}]
  }
  set added [expr {[llength $instances] * $milliwatts * 1e-3}]
  set macros_listed [expr {$macros_listed + $liberty}]
  if {$master eq "egs_partition"} {
    set partitions [expr {$partitions + $liberty + $added}]
  } else {
    set memories [expr {$memories + $liberty + $added}]
  }
  set allowance [expr {$allowance + $added}]
  lappend charges "[llength $instances] x $master at $milliwatts mW"
}
if {abs($macros - $macros_listed) > 1e-4 * $total} {
  fail "a macro has no charge in MACRO_MW"
}
set power [expr {$total + $allowance}]

# REPORT
set figures [list power_mw $power internal_power_mw $internal switching_power_mw $switching \
               leakage_power_mw $leakage memories_mw $memories]
if {$partitions > 0.0} {
  lappend figures partitions_mw $partitions
}
lappend figures clock_network_mw $clock registers_mw $registers other_logic_mw $logic

puts "power_estimate: $::env(BLOCK) at $::env(STAGE), parasitics from $::env(PARASITICS), TT"
puts "power_estimate: charged [join $charges {, }]"
puts "| figure | mW | share |"
puts "|---|---|---|"
set summary [open $::env(SUMMARY) w]
foreach {name watts} $figures {
  puts [format "| %s | %.3f | %.1f%% |" $name [expr {$watts * 1e3}] [expr {100.0 * $watts / $power}]]
  puts $summary [format "%s %.6f" $name [expr {$watts * 1e3}]]
}
puts [format "| annotated_pins_pct | %.2f | |" $annotated_pct]
puts $summary [format "annotated_pins_pct %.3f" $annotated_pct]
close $summary
puts [format "power_estimate: %s %s power_mw %.3f" $::env(BLOCK) $::env(STAGE) [expr {$power * 1e3}]]
