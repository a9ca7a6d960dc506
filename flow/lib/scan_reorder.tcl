# SCAN REORDER BY CLOCK LEAF
# The stitch orders a chain by location before the tree exists, so about half of the partition's shift
# paths ran between flops on different leaf nets, and all of its shift paths that missed hold before
# repair did (run 11). With the tree built, each chain keeps its flops, its first and its last, and
# the flops between are taken leaf by leaf: the nearest flop left on the current leaf net, else the
# nearest flop left on any other leaf, whose leaf then becomes the current one.
set block [ord::get_db_block]

proc scan_successor {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net == "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] != "NULL" && [[$iterm getMTerm] getName] == "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Chain heads are the scan flops whose scan input no scan flop drives.
set heads {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr flop_count
  set head 1
  foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set head 0
    }
  }
  if {$head} {
    lappend heads $inst
  }
}

set chained 0
set crossings_before 0
set crossings_after 0
foreach head $heads {
  set members [list $head]
  set next [scan_successor $head]
  while {$next != "NULL"} {
    lappend members $next
    set next [scan_successor $next]
  }
  incr chained [llength $members]
  if {[llength $members] < 4} {
    continue
  }
  foreach earlier [lrange $members 0 end-1] later [lrange $members 1 end] {
    if {[[$earlier findITerm CLK] getNet] != [[$later findITerm CLK] getNet]} {
      incr crossings_before
    }
  }

  # Interior flops by leaf net, with their locations
  set left {}
  foreach inst [lrange $members 1 end-1] {
    lassign [$inst getLocation] x y
    dict lappend left [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
  }
  set order [list $head]
  lassign [$head getLocation] cx cy
  set leaf [[[$head findITerm CLK] getNet] getName]
  while {[dict size $left] > 0} {
    set pool [expr {[dict exists $left $leaf] ? [list $leaf] : [dict keys $left]}]
    set best ""
    set best_distance 0
    foreach name $pool {
      foreach entry [dict get $left $name] {
        lassign $entry inst x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best == "" || $distance < $best_distance} {
          set best [list $name $entry]
          set best_distance $distance
        }
      }
    }
    lassign $best leaf entry
    lassign $entry inst cx cy
    lappend order $inst
    set remaining [lsearch -all -inline -not -exact [dict get $left $leaf] $entry]
    if {[llength $remaining] == 0} {
      dict unset left $leaf
    } else {
      dict set left $leaf $remaining
    }
  }
  lappend order [lindex $members end]

  # Each scan input moves to its new predecessor's QN net.
  foreach earlier [lrange $order 0 end-1] later [lrange $order 1 end] {
    [$later findITerm SI] disconnect
  }
  foreach earlier [lrange $order 0 end-1] later [lrange $order 1 end] {
    [$later findITerm SI] connect [[$earlier findITerm QN] getNet]
    if {[[$earlier findITerm CLK] getNet] != [[$later findITerm CLK] getNet]} {
      incr crossings_after
    }
  }
}
if {$chained != $flop_count} {
  error "scan reorder: [llength $heads] chains hold $chained of $flop_count scan flops"
}
utl::info FLW 25 "Scan reorder: [llength $heads] chains, $chained flops, shift paths between leaf nets $crossings_before before and $crossings_after after."
