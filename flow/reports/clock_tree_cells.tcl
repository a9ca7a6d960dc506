proc fail {reason} {
  puts "clock_tree_cells: FAIL $reason"
  exit 1
}

if {![info exists ::env(DATABASE)]} {
  fail "DATABASE must be set"
}
if {![file readable $::env(DATABASE)]} {
  fail "no database $::env(DATABASE)"
}
if {[catch {read_db $::env(DATABASE)} message]} {
  fail "database $::env(DATABASE) unreadable: $message"
}
set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  if {$net != "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# WALK FROM THE CLOCK PORTS
# Buffers and inverters with loads are tree cells, those without are the tree builder's dummy
# loads. A clock gate starts a subtree of its own. Everything else on a clock net is a sink.
set queue {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact {clk_core hclk} [$bterm getName]] >= 0 && [$bterm getNet] != "NULL"} {
    lappend queue [list [$bterm getNet] 0 [$bterm getName]]
  }
}
if {[llength $queue] == 0} {
  fail "no clk_core or hclk port with a net"
}

set seen [dict create]
set cells [dict create]
set origins [dict create]
set leaf_nets 0
set leaf_sinks 0
set largest_leaf 0
set nets_with_load 0
set depth 0
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net level origin
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set depth [expr {max($depth, $level)}]
  set sinks 0
  set loads 0
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set out [output_net $inst]
      if {[llength [net_loads $out]] == 0} {
        dict incr cells [list "dummy load" $master]
        incr loads
        continue
      }
      dict incr cells [list "tree buffer" $master]
      lappend queue [list $out [expr {$level + 1}] $origin]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] == "CLK"} {
      dict incr cells [list "clock gate" $master]
      lappend queue [list [output_net $inst] [expr {$level + 1}] [$inst getName]]
    } elseif {[[$inst getMaster] getType] == "BLOCK"} {
      dict incr cells [list "macro sink" $master]
      dict incr origins [list $origin macros]
      incr sinks
    } else {
      dict incr cells [list "register sink" $master]
      dict incr origins [list $origin registers]
      incr sinks
    }
  }
  if {$sinks > 0} {
    incr leaf_nets
    incr leaf_sinks $sinks
    set largest_leaf [expr {max($largest_leaf, $sinks)}]
  }
  if {$loads > 0} {
    incr nets_with_load
  }
}

# TABLES
puts "[$block getName], $::env(DATABASE)"
puts [format "%-14s %-28s %-5s %6s" kind master Vt count]
foreach key [lsort [dict keys $cells]] {
  lassign $key kind master
  set vt -
  regexp {_(SL|L|R)$} $master -> vt
  set vt [string map {SL SLVT L LVT R RVT} $vt]
  puts [format "%-14s %-28s %-5s %6d" $kind $master $vt [dict get $cells $key]]
}
puts ""
puts [format "clock nets %d, cell levels %d, leaf nets %d with %.1f sinks on average and %d at most, %d nets with a dummy load" \
  [dict size $seen] $depth $leaf_nets [expr {double($leaf_sinks) / max($leaf_nets, 1)}] $largest_leaf $nets_with_load]
puts ""
puts [format "%-60s %-10s %6s" "clock source" sinks count]
foreach key [lsort [dict keys $origins]] {
  lassign $key origin kind
  puts [format "%-60s %-10s %6d" $origin $kind [dict get $origins $key]]
}
if {$leaf_nets == 0} {
  fail "no clock sinks found"
}
