# MODEL ARCS
# Returns the model's lines, its check arcs (one list {pin clock type edge value} an edge) and the
# lines of their groups. Every line of a check arc's group must be known, and every timing type
# too, or the view fails.
proc view_arcs_read {model} {
  set file [open $model]
  set lines [split [read $file] "\n"]
  close $file

  set known_types {rising_edge min_clock_tree_path max_clock_tree_path hold_rising setup_rising}
  set arcs {}
  set groups {}
  set pin ""
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{$} $line -> name]} {
      set pin $name
      continue
    }
    if {![regexp {^\s*timing\(\)\s*\{$} $line]} {
      if {[regexp {constraint|timing_type|related_pin} $line]} {
        error "view arcs: line [expr {$index + 1}] of $model is outside a timing group: [string trim $line]"
      }
      continue
    }

    # one timing group, to its closing brace
    set first $index
    set depth 0
    set body {}
    while {$index < [llength $lines]} {
      set line [lindex $lines $index]
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      lappend body $line
      if {$depth == 0} {
        break
      }
      incr index
    }
    if {$depth != 0} {
      error "view arcs: timing group at line [expr {$first + 1}] of $model is not closed"
    }
    set clock ""
    set type ""
    foreach line $body {
      regexp {^\s*related_pin\s*:\s*"([^"]+)";$} $line -> clock
      regexp {^\s*timing_type\s*:\s*(\S+);$} $line -> type
    }
    if {[lsearch -exact $known_types $type] < 0} {
      error "view arcs: timing type '$type' of pin $pin at line [expr {$first + 1}] of $model is not handled"
    }
    if {$type != "hold_rising" && $type != "setup_rising"} {
      continue
    }

    # A check arc holds exactly its related pin, its type and one scalar a data edge.
    set edges {}
    for {set line_index 1} {$line_index < [llength $body] - 1} {incr line_index} {
      set line [lindex $body $line_index]
      if {[regexp {^\s*(related_pin|timing_type)\s*:} $line]} {
        continue
      }
      if {[regexp {^\s*(rise|fall)_constraint\(scalar\)\s*\{$} $line -> edge] \
          && [regexp {^\s*values\("([^"]+)"\);$} [lindex $body [expr {$line_index + 1}]] -> value] \
          && [string is double -strict $value] \
          && [regexp {^\s*\}$} [lindex $body [expr {$line_index + 2}]]]} {
        if {[lsearch -exact $edges $edge] >= 0} {
          error "view arcs: two ${edge}_constraint groups in the $type arc of $pin in $model"
        }
        lappend edges $edge
        lappend arcs [list $pin $clock $type $edge $value]
        incr line_index 2
        continue
      }
      error "view arcs: line [expr {$first + $line_index + 1}] of $model is not understood: [string trim $line]"
    }
    if {$clock == "" || [llength $edges] == 0} {
      error "view arcs: the $type arc of $pin at line [expr {$first + 1}] of $model has no clock or no value"
    }
    lappend groups [list $first $index $pin $clock $type]
  }
  return [list $lines $arcs $groups]
}

# QUERIES
# Ports that share an endpoint are taken one at a time, since a query from all of them reports
# only the worst startpoint at each endpoint.
proc view_arcs_queries {data_ports} {
  set ports_by_name [dict create]
  foreach port $data_ports {
    dict set ports_by_name [get_full_name $port] $port
  }
  set owners [dict create]
  foreach port $data_ports {
    foreach pin [sta::get_fanout -from $port -endpoints_only -flat] {
      dict lappend owners [get_full_name $pin] [get_full_name $port]
    }
  }
  set alone {}
  dict for {pin names} $owners {
    set names [lsort -unique $names]
    if {[llength $names] > 1} {
      lappend alone {*}$names
    }
  }
  set alone [lsort -unique $alone]
  set ::view_arcs_alone [llength $alone]
  set together {}
  dict for {name port} $ports_by_name {
    if {[lsearch -exact $alone $name] < 0} {
      lappend together $port
    }
  }
  set queries {}
  if {[llength $together] > 0} {
    lappend queries $together
  }
  foreach name $alone {
    lappend queries [dict get $ports_by_name $name]
  }
  return $queries
}

# REQUIREMENTS
# The requirement of each input, data edge, capture clock and check, at the transitions set now.
# Returns a dict {port clock type edge} -> value in ps.
proc view_arcs_take {queries} {
  # A path end lives only until the next query, so each is read at once. A requirement is counted
  # from the clock at the related pin: the capture clock's insertion and the library's check against
  # the data path from the port, the largest over the endpoints. This holds for the bounds with
  # -ignore_clock_latency too, which the model writes as ordinary checks. Path ends with no capture
  # clock can have no arc.
  set values [dict create]
  set unclocked 0
  foreach edge {rise fall} {
    foreach {delay type} {min hold_rising max setup_rising} {
      foreach query $queries {
        foreach end [find_timing_paths -${edge}_from $query -path_delay $delay -group_path_count 1000000 \
          -endpoint_path_count 1] {
          if {[$end is_unconstrained]} {
            continue
          }
          set clock [get_property $end endpoint_clock]
          if {$clock == "NULL"} {
            incr unclocked
            continue
          }
          set key [list [get_full_name [get_property $end startpoint]] [get_name $clock] $type $edge]
          set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
          if {$type == "hold_rising"} {
            set value [expr {[$end target_clk_delay] + [$end margin] - $data}]
          } else {
            set value [expr {$data + [$end margin] - [$end target_clk_delay]}]
          }
          set value [expr {$value * 1e12}]
          if {![dict exists $values $key] || $value > [dict get $values $key]} {
            dict set values $key $value
          }
        }
      }
    }
  }
  set ::view_arcs_unclocked $unclocked
  return $values
}

# GRID AND REWRITE
# Takes every arc at each grid point (data transitions by clock transitions, ps), checks that the
# model's arcs and the constrained paths match one to one, and writes the model with its check arcs
# as tables to output. The delay arcs stay as the model wrote them. With the derates cleared, the
# requirements at zero transition must reproduce the model's own scalars, which shows that the arcs
# are taken as the model takes them.
proc view_arcs_write {model output data_ports clock_ports data_grid clock_grid} {
  lassign [view_arcs_read $model] lines arcs groups
  if {[llength $arcs] == 0} {
    error "view arcs: $model has no check arcs"
  }
  set queries [view_arcs_queries $data_ports]

  # The port's own arrival is taken out of each path, so with clock reconvergence pessimism removal
  # switched off the reference pins of the port budgets drop out. As in the model, every input is
  # launched by every clock too, so that the constraints between clocks hide no arc. Clock
  # uncertainty is left to the reading session.
  sta::set_crpr_enabled 0
  foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock -add_delay $data_ports
  }
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]

  set tables [dict create]
  foreach clock_transition $clock_grid {
    set_input_transition $clock_transition $clock_ports
    foreach data_transition $data_grid {
      set_input_transition $data_transition $data_ports
      set values [view_arcs_take $queries]
      if {![info exists expected]} {
        set expected [lsort [dict keys $values]]
      } elseif {[lsort [dict keys $values]] != $expected} {
        error "view arcs: the constrained inputs change with transition at $data_transition ps, $clock_transition ps"
      }
      dict for {key value} $values {
        dict lappend tables $key $value
      }
    }
  }

  # one arc a constrained path, one path an arc
  set model_keys {}
  foreach arc $arcs {
    lappend model_keys [lrange $arc 0 3]
  }
  foreach key $expected {
    if {[lsearch -exact $model_keys $key] < 0} {
      error "view arcs: the model has no arc for [join $key { }], which the constraints check"
    }
  }
  foreach key $model_keys {
    if {[lsearch -exact $expected $key] < 0} {
      error "view arcs: no requirement found for the model's arc [join $key { }]"
    }
  }

  # the model's own scalars
  set_input_transition 0 [concat $clock_ports $data_ports]
  unset_timing_derate
  set values [view_arcs_take $queries]
  set worst_difference 0.0
  foreach arc $arcs {
    set difference [expr {abs([dict get $values [lrange $arc 0 3]] - [lindex $arc 4])}]
    if {$difference > 0.01} {
      error "view arcs: [join [lrange $arc 0 3] { }] reads [format %.3f [dict get $values [lrange $arc 0 3]]] ps\
        without derates at zero transition, the model [lindex $arc 4] ps"
    }
    set worst_difference [expr {max($worst_difference, $difference)}]
  }

  # tables over the scalar arcs
  set index_1 [join [lmap value $data_grid {format %.5f $value}] ", "]
  set index_2 [join [lmap value $clock_grid {format %.5f $value}] ", "]
  set replacements [dict create]
  foreach group $groups {
    lassign $group first last pin clock type
    set text [list "      timing() \{" "        related_pin : \"$clock\";" "        timing_type : $type;"]
    foreach edge {rise fall} {
      if {![dict exists $tables [list $pin $clock $type $edge]]} {
        continue
      }
      set table [dict get $tables [list $pin $clock $type $edge]]
      set rows {}
      for {set row 0} {$row < [llength $data_grid]} {incr row} {
        set row_values {}
        for {set column 0} {$column < [llength $clock_grid]} {incr column} {
          lappend row_values [format %.5f [lindex $table [expr {$column * [llength $data_grid] + $row}]]]
        }
        lappend rows "\"[join $row_values {, }]\""
      }
      lappend text "        ${edge}_constraint(check_template) \{" "          index_1(\"$index_1\");" \
        "          index_2(\"$index_2\");" "          values([join $rows ", \\\n                 "]);" "        \}"
    }
    lappend text "      \}"
    dict set replacements $first [list $last [join $text "\n"]]
  }

  set text {}
  set templates 0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {[dict exists $replacements $index]} {
      lassign [dict get $replacements $index] last replacement
      lappend text $replacement
      set index $last
      continue
    }
    set line [lindex $lines $index]
    if {!$templates && [regexp {^\s*cell\s*\(} $line]} {
      lappend text "  lu_table_template(check_template) \{" "    variable_1 : constrained_pin_transition;" \
        "    variable_2 : related_pin_transition;" "    index_1(\"$index_1\");" "    index_2(\"$index_2\");" "  \}"
      set templates 1
    }
    lappend text $line
  }
  if {!$templates} {
    error "view arcs: no cell in $model"
  }
  set file [open $output w]
  puts -nonewline $file [join $text "\n"]
  close $file
  puts [format "View arcs: %d check arcs taken at %d x %d transitions, model reproduced within %.4f ps" \
    [llength $arcs] [llength $data_grid] [llength $clock_grid] $worst_difference]
  puts "View arcs: $::view_arcs_unclocked path ends from the inputs have no capture clock and no arc,\
    $::view_arcs_alone inputs share an endpoint and were taken alone"
}
