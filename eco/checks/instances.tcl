proc fail {reason} {
  puts "instances: FAIL $reason"
  exit 1
}

foreach name {DATABASE OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    fail "$name is not set"
  }
}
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
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# One line an instance: name, master, type, x and y (um), orientation, status, signal pins
set file [open $::env(OUTPUT) w]
puts $file "# [$block getName] $::env(DATABASE)"
set count 0
foreach inst [$block getInsts] {
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  puts $file [join [list [$inst getName] [$master getName] [$master getType] [format %.3f [expr {$x / $dbu}]] \
    [format %.3f [expr {$y / $dbu}]] [$inst getOrient] [$inst getPlacementStatus] [join [lsort $connections] " "]] "\t"]
  incr count
}
close $file
if {$count == 0} {
  fail "no instances in $::env(DATABASE)"
}
puts "instances: $count written to $::env(OUTPUT)"
