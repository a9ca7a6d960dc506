proc fail {reason} {
  puts "vt_share: FAIL $reason"
  exit 1
}

try {
  # SLVT cap in percent of the standard cells at each level, LIMIT_PCT: the specification's 22% for the
  # base revision and 28% for the 1.0 GHz ECO revision. There is no default.
  if {![info exists ::env(BLOCK)] || ![info exists ::env(DATABASE)] || ![info exists ::env(LIMIT_PCT)]} {
    fail "BLOCK, DATABASE and LIMIT_PCT must be set"
  }
  if {![string is double -strict $::env(LIMIT_PCT)] || $::env(LIMIT_PCT) <= 0 || $::env(LIMIT_PCT) >= 100} {
    fail "LIMIT_PCT '$::env(LIMIT_PCT)' is not a percentage"
  }
  set limit_pct $::env(LIMIT_PCT)
  if {![file readable $::env(DATABASE)]} {
    fail "no database $::env(DATABASE)"
  }
  if {[catch {read_db $::env(DATABASE)} message]} {
    fail "database $::env(DATABASE) unreadable: $message"
  }
  set block [ord::get_db_block]
  if {$block == "NULL"} {
    fail "database $::env(DATABASE) holds no block"
  }
  if {[$block getName] != $::env(BLOCK)} {
    fail "database holds [$block getName], not $::env(BLOCK)"
  }
  set dbu [$block getDbUnitsPerMicron]

  # COUNT BY THRESHOLD VOLTAGE
  # Taps, fill and decaps are physical cells and stay out of the share. Tie cells count.
  set counts {L 0 R 0 SL 0}
  set areas {L 0.0 R 0.0 SL 0.0}
  set physical 0
  set unparsed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      incr physical
      continue
    }
    if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_FEEDTHRU}} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      lappend unparsed [$master getName]
      continue
    }
    dict incr counts $vt
    dict set areas $vt [expr {[dict get $areas $vt] + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }

  if {[llength $unparsed] > 0} {
    fail "[llength $unparsed] standard cells of no known Vt: [lrange [lsort -unique $unparsed] 0 4]"
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set total_area [tcl::mathop::+ {*}[dict values $areas]]
  if {$total == 0} {
    fail "no standard cells in $::env(DATABASE)"
  }

  # TABLE
  puts "$::env(BLOCK), $::env(DATABASE), $physical physical cells left out"
  puts [format "%-4s %8s %7s %12s %7s" Vt cells share "area um2" share]
  foreach vt {L R SL} {
    puts [format "%-4s %8d %6.2f%% %12.1f %6.2f%%" $vt [dict get $counts $vt] \
      [expr {100.0 * [dict get $counts $vt] / $total}] [dict get $areas $vt] \
      [expr {100.0 * [dict get $areas $vt] / $total_area}]]
  }
  puts [format "%-4s %8d %7s %12.1f" all $total "" $total_area]

  set share [expr {100.0 * [dict get $counts SL] / $total}]
  if {$share > $limit_pct} {
    fail [format "SLVT %.2f%% of cells, limit %.0f%%" $share $limit_pct]
  }
  puts [format "SLVT %.2f%% of cells, limit %.0f%%" $share $limit_pct]
  puts "vt_share: PASS"
} on error {message} {
  fail "script error: $message"
}
