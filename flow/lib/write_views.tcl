set view $::env(VIEW)
set output $::env(OUTPUT)
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LEF ABSTRACT
if {$view == "lef"} {
  read_db $::env(DATABASE)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set m6 [[ord::get_db_tech] findLayer M6]
  write_abstract_lef -bloat_occupied_layers $output

  # The bloated abstract covers all of M6, but the top routes on the M6 bands over the partition,
  # which lie under the partition's own M6 blockages. M6 is obstructed on each of the other tracks
  # instead, one wire wide, except where a supply pin already covers the track.
  set half_width [expr {[$m6 getWidth] / 2}]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] == $m6} {
      lappend bands [list [$box yMin] [$box yMax]]
    }
  }
  if {[llength $bands] == 0} {
    error "the partition keeps no M6 band for the top"
  }

  set pins {}
  foreach net_name {VDD VSS} {
    foreach pin [[$block findBTerm $net_name] getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] == $m6} {
          lappend pins [list [$box yMin] [$box yMax]]
        }
      }
    }
  }

  set band_tracks 0
  set pin_tracks 0
  set obstructions {}
  foreach y [[$block findTrackGrid $m6] getGridY] {
    set bottom [expr {$y - $half_width}]
    set top [expr {$y + $half_width}]
    set in_band 0
    foreach band $bands {
      if {$bottom >= [lindex $band 0] && $top <= [lindex $band 1]} {
        set in_band 1
      }
    }
    set under_pin 0
    foreach pin $pins {
      if {$bottom >= [lindex $pin 0] && $top <= [lindex $pin 1]} {
        set under_pin 1
      }
    }
    if {$in_band} {
      incr band_tracks
    } elseif {$under_pin} {
      incr pin_tracks
    } else {
      lappend obstructions [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / double($dbu)}] \
        [expr {$bottom / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {$top / double($dbu)}]]
    }
  }

  if {$band_tracks == 0} {
    error "no M6 track of the partition's grid lies inside its bands"
  }

  set file [open $output]
  set lines [split [read $file] "\n"]
  close $file
  set obstruction_section 0
  set replaced 0
  set text {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[string trim $line] == "OBS"} {
      set obstruction_section 1
    }
    lappend text $line
    if {$obstruction_section && [regexp {^\s*LAYER M6 ;} $line]} {
      lappend text {*}$obstructions
      while {[regexp {^\s*RECT} [lindex $lines [expr {$index + 1}]]]} {
        incr index
      }
      incr replaced
    }
  }
  if {$replaced != 1} {
    error "expected one M6 obstruction in $output, found $replaced"
  }
  set file [open $output w]
  puts -nonewline $file [join $text "\n"]
  close $file
  puts "Partition abstract: [llength $obstructions] M6 tracks obstructed, $band_tracks in the top's bands,\
    $pin_tracks under the supply pins"
  exit
}

# ONE CORNER
# Each Liberty view is written in a session that holds only its own corner. With several loaded,
# every view gets the slow corner's clock to output.
set tag [dict get {slow SS typ TT fast FF} $view]
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach library [lsort [glob $libraries/asap7sc7p5t_*VT_${tag}_nldm_2*.lib*]] {
  read_liberty $library
}

# The trajectory memory has a typical view only, which serves every corner.
read_liberty $libraries/fakeram_256x64.lib
read_db $::env(DATABASE)

# CONSTRAINTS
# The top's own cells drive the partition's pins, so the model must count no driver at its ports.
# The clock port's BUFx4 would otherwise add about 25 ps to every arc. The partition's constraints
# are read with set_driving_cell disabled.
proc set_driving_cell {args} {}

# A placed database (placement estimates, for CI) has no tree yet, so its clock stays ideal.
set ::clock_tree_built [expr {$::env(SPEF) != "estimate"}]
source flow/egs_partition/flow.sdc
# The flow's lower minimum input delay on scan_in (flow.sdc) is a repair margin: the view keeps the
# functional SDC's.
set_input_delay {*}$outside -min 0 [get_ports scan_in*]

# As in the flow after the tree (cts_finish.tcl): scan_en is held by case analysis in every mode at
# sign-off, so its paths to the scan enables and clock gates carry no setup arc.
set_false_path -setup -from [get_ports scan_en]

# PARASITICS
# The routed database's extracted parasitics (one set of extraction rules serves every corner).
# A view of the placed database (SPEF set to 'estimate') takes placement estimates.
if {$::env(SPEF) == "estimate"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
} elseif {[file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  error "no parasitics at $::env(SPEF)"
}

# The model takes the source latency into its arcs, and the top gives the partition none.
set_clock_latency -source 0 [all_clocks]

# TIMING MODEL
# The model is written beside the view, and the view itself only once its check arcs are taken.
file delete $output
write_timing_model -library_name egs_partition_$view -cell_name egs_partition $output.model
report_checks -path_delay max -group_path_count 1 -digits 1

# CHECK ARCS
# write_timing_model takes the input setup and hold arcs without the derates and at zero transition
# (runs/partition_views.rst), so they are taken again in this session at a grid of transitions. The
# top presents 96 to 139 ps of clock transition at the partitions' clk_core and up to about 225 ps
# of data transition at SS, and the grid spans both.
source [file join [file dirname [info script]] view_arcs.tcl]
set start [clock seconds]
view_arcs_write $output.model $output [all_inputs -no_clocks] [get_ports clk_core] {5 60 140 240} {5 80 160}
file delete $output.model
puts "View arcs: [expr {[clock seconds] - $start}] s"
