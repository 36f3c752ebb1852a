# Partition timing view

source $::env(FLOW_DIR)/common/open.tcl
read_db $build_dir/final.odb
set corner [lindex $corners 0]
set view $build_dir/views/${level}_$corner.lib

# Read the constraints on ideal clocks, then the handed-off parasitics
# With the clocks still ideal, at_mean_arrival gives port delays that count from the clock
# edge, so the slacks below measure the partition from its pins. The SDC leaves out
# set_driving_cell while ::timing_view is set.
set ::timing_view 1
source $flow_dir/common/constraints.tcl
read_spef $build_dir/views/${level}_$corner.spef
set_propagated_clock [all_clocks]

# Characterize over clock-pin slew, data-pin slew (ps) and output load (fF)
# On the extracted wires write_timing_model puts every clock-to-output arc 12 to 29 ps late,
# writes the late delay for hold as well, times the pins at an ideal edge and leaves the
# derates out of its checks. Its checks are therefore derated here, and the outputs are timed
# directly.
set clock_slews {0 20 40 80 160}
set data_slews {0 20 40 80}
set loads {0.5 1 2 4 8 16 32 64}
# The top's view names its own clock ports before it sources this script
if {![info exists clock_port_names]} {
  set clock_port_names {mclk pclk}
}
set clock_ports [get_ports $clock_port_names]
set data_ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_port_names} {
    lappend data_ports $port
  }
}

# Return the checks of a written model as {pin related type} -> {rise value fall value}
proc model_checks {file} {
  set channel [open $file r]
  set lines [split [read $channel] \n]
  close $channel
  set checks {}
  set table ""
  foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {related_pin : "([^"]+)"} $line -> related
    regexp {timing_type : (\w+);} $line -> type
    if {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
      set table $edge
    } elseif {$table ne "" && [regexp {values\("([^"]+)"\)} $line -> value]} {
      dict set checks [list $pin $related $type] $table $value
      set table ""
    }
  }
  return $checks
}

# Return the worst slack of each check at its data port, as {pin related type edge} -> slack
proc check_slacks {checks} {
  set slacks {}
  foreach key [dict keys $checks] {
    lassign $key pin related type
    set delay [expr {[string match hold_* $type] ? "min" : "max"}]
    foreach edge {rise fall} {
      set slack [get_property [get_ports $pin] slack_${delay}_$edge]
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        dict set slacks [list $pin $related $type $edge] $slack
      }
    }
  }
  return $slacks
}

# Write models over the grid of slews, and take the derated slack of every check
set pass 0
foreach clock_slew $clock_slews {
  foreach data_slew $data_slews {
    set_input_transition $clock_slew $clock_ports
    set_input_transition $data_slew $data_ports
    set model $build_dir/views/${level}_${corner}_[pid].model
    write_timing_model -library_name ${level}_$corner $model
    if {$pass == 0} {
      file copy -force $model $model.first
    }
    set checks [model_checks $model]
    file delete $model
    dict set written $clock_slew $data_slew $checks
    dict set derated $clock_slew $data_slew [check_slacks $checks]
    incr pass
    puts "views: $corner model at clock slew $clock_slew ps and data slew $data_slew ps, [dict size $checks] checks"
  }
}

# Record each clock's mean insertion behind its pin over clock-pin slew
# A top that reads this view sees no register behind the pin, so it counts the host budgets
# from the pin and adds this table's insertion (constraints/ashlar_ipt_func.sdc).
if {$level eq "ashlar_port"} {
  set insertion {}
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach name $clock_port_names {
      dict lappend insertion $name $clock_slew [format %.3f [mean_clock_arrival $name]]
    }
  }
  set channel [open $build_dir/views/${level}_${corner}_insertion.tcl w]
  puts $channel "# Mean clock insertion of $level at $corner, ps over clock-pin slew in ps (flow/scripts/views_port.tcl)"
  dict for {name values} $insertion {
    puts $channel [list dict set ::clock_insertion $level $corner $name $values]
  }
  close $channel
  puts "views: $corner insertion [dict get $insertion pclk] (pclk)"
}

# Take the same slacks without derates, and each output's early and late delay at every load
unset_timing_derate
set outputs {}
set output_pins {}
foreach port [all_outputs] {
  set paths [find_timing_paths -path_delay max -to $port -group_path_count 1]
  if {[llength $paths]} {
    dict set output_pins [get_full_name $port] [get_property [lindex [get_property [lindex $paths 0] points] end] pin]
  }
}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_ports
  foreach data_slew $data_slews {
    set_input_transition $data_slew $data_ports
    dict set plain $clock_slew $data_slew [check_slacks [dict get $written $clock_slew $data_slew]]
  }
  foreach load $loads {
    set_load $load [all_outputs]
    foreach name [dict keys $output_pins] {
      set pin [dict get $output_pins $name]
      foreach edge {rise fall} {
        foreach delay {min max} {
          set arrival [get_property $pin arrival_${delay}_$edge]
          if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
          dict set outputs [list $name $edge $delay] $clock_slew $load \
            [list $arrival [get_property $pin slew_${delay}_$edge]]
        }
      }
    }
  }
  puts "views: $corner outputs at clock slew $clock_slew ps"
}

# Take the spread of each input's pin capacitance
# write_timing_model gives an input only its largest capacitance, so early paths at the top
# would drive a heavier pin than in flat timing.
set spreads {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  sta::redirect_string_begin
  catch {report_net -digits 5 $name}
  set report [sta::redirect_string_end]
  if {[regexp {Pin capacitance: ([0-9.]+)-([0-9.]+)} $report -> low high]} {
    dict set spreads $name [expr {$high - $low}]
  }
}

# Format one two-dimensional table
proc table {kind template rows columns values} {
  set text "        $kind\($template\) \{\n"
  append text "          index_1(\"[join $rows {, }]\");\n"
  append text "          index_2(\"[join $columns {, }]\");\n"
  set lines {}
  foreach row $values {
    lappend lines [join [lmap value $row { format %.5f $value }] {, }]
  }
  append text "          values(\"[join $lines "\", \\\n                 \""]\");\n"
  append text "        \}\n"
  return $text
}

# Format an output's early or late timing group over clock slew and load
proc output_group {key related condition} {
  global outputs clock_slews loads
  set text "      timing() \{\n        related_pin : \"$related\";\n"
  append text "        timing_type : rising_edge;\n        when : \"$condition\";\n"
  foreach edge {rise fall} {
    set delays {}
    set slews {}
    foreach clock_slew $clock_slews {
      set delay_row {}
      set slew_row {}
      foreach load $loads {
        lassign [dict get $outputs [list [lindex $key 0] $edge [lindex $key 1]] $clock_slew $load] arrival slew
        lappend delay_row $arrival
        lappend slew_row $slew
      }
      lappend delays $delay_row
      lappend slews $slew_row
    }
    append text [table cell_$edge view_delay $clock_slews $loads $delays]
    append text [table ${edge}_transition view_delay $clock_slews $loads $slews]
  }
  append text "      \}\n"
  return $text
}

# Format a check over clock slew and data slew, with the derates added
proc check_group {pin related type} {
  global written derated plain clock_slews data_slews
  set text "      timing() \{\n        related_pin : \"$related\";\n        timing_type : $type;\n"
  foreach edge {rise fall} {
    set values {}
    foreach clock_slew $clock_slews {
      set row {}
      foreach data_slew $data_slews {
        set value [dict get $written $clock_slew $data_slew [list $pin $related $type] $edge]
        set key [list $pin $related $type $edge]
        if {[dict exists $derated $clock_slew $data_slew $key] && [dict exists $plain $clock_slew $data_slew $key]} {
          set value [expr {$value + [dict get $plain $clock_slew $data_slew $key] \
                             - [dict get $derated $clock_slew $data_slew $key]}]
        }
        lappend row $value
      }
      lappend values $row
    }
    append text [table ${edge}_constraint view_check $clock_slews $data_slews $values]
  }
  append text "      \}\n"
  return $text
}

# Rewrite the first model with the new tables
set channel [open $model.first r]
set lines [split [read $channel] \n]
close $channel
file delete $model.first
set text ""
set block {}
set depth 0
set current ""
foreach line $lines {
  if {$depth == 0 && [regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set current $pin
  }
  if {$depth == 0 && [regexp {^\s*bus\(} $line]} {
    set current ""
  }
  if {$depth == 0 && [dict exists $spreads $current] \
        && [regexp {^(\s*)capacitance : ([0-9.]+);} $line -> indent high]} {
    set low [format %.4f [expr {max(0.0, $high - [dict get $spreads $current])}]]
    append text $line\n
    append text "${indent}rise_capacitance : $high;\n${indent}fall_capacitance : $high;\n"
    append text "${indent}rise_capacitance_range ($low, $high);\n${indent}fall_capacitance_range ($low, $high);\n"
    continue
  }
  if {$depth == 0 && ![regexp {^\s*timing\(\) \{} $line]} {
    append text $line\n
    if {[regexp {^\s*lu_table_template\(template_1\)} $line]} {
      set templates 1
    }
    if {[info exists templates] && [regexp {^\s*\}\s*$} $line]} {
      unset templates
      append text "  lu_table_template(view_delay) \{\n    variable_1 : input_net_transition;\n"
      append text "    variable_2 : total_output_net_capacitance;\n  \}\n"
      append text "  lu_table_template(view_check) \{\n    variable_1 : related_pin_transition;\n"
      append text "    variable_2 : constrained_pin_transition;\n  \}\n"
    }
    continue
  }
  lappend block $line
  incr depth [regexp -all {\{} $line]
  incr depth -[regexp -all {\}} $line]
  if {$depth > 0} continue
  set body [join $block \n]
  set block {}
  regexp {related_pin : "([^"]+)"} $body -> related
  regexp {timing_type : (\w+);} $body -> type
  if {$type eq "rising_edge" && [dict exists $outputs [list $current rise max]] \
        && [dict exists $outputs [list $current fall min]]} {
    # Write the late and the early delay as two groups with opposite conditions, because a
    # Liberty arc has one table. OpenSTA keeps both and takes the early one for hold.
    append text [output_group [list $current max] $related $related]
    append text [output_group [list $current min] $related "!$related"]
  } elseif {$type in {setup_rising hold_rising}} {
    append text [check_group $current $related $type]
  } else {
    append text $body\n
  }
}
set channel [open $view w]
puts -nonewline $channel $text
close $channel
puts "views: $corner written to $view"
