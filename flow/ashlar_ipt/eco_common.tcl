# Closing ECO procedures

source $flow_dir/ashlar_ipt/close_settings.tcl

# Read and write a list of net names, one a line
proc read_net_list {file} {
  set in [open $file r]
  set names [split [string trim [read $in]] "\n"]
  close $in
  return [lsearch -all -inline -not -exact $names ""]
}
proc write_net_list {file names} {
  set out [open $file w]
  puts $out [join $names "\n"]
  close $out
}

# Estimate the named nets again from placement, over the extracted values read before
proc reestimate_nets {names} {
  set count 0
  foreach name $names {
    set net [get_nets -quiet $name]
    if {[llength $net] == 1} {
      est::estimate_parasitic_net $net
      incr count
    }
  }
  puts "close: $count changed nets estimated from placement"
}

# Return each cell with its master, place, orientation and the nets on its pins
proc cell_record {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}
proc flavourless_record {record} {
  return [lreplace $record 0 0 [regsub {_ASAP7_75t_(L|R|SL)$} [lindex $record 0] {}]]
}
proc record_cells {} {
  set records {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set records [$inst getName] [cell_record $inst]
  }
  return $records
}

# Legalize new, resized and moved cells with every unchanged cell locked
# A cell swapped to another threshold flavour counts as unchanged, since the placer would
# otherwise flip or move it and its wires would have to be rerouted. Clock buffers of gates,
# SRAMs and launch registers get padding, as in the clock-tree stage.
proc legalize_changed {before} {
  global clock_gate_buffer_padding
  set block [ord::get_db_block]
  set locked {}
  set padded {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set unchanged [expr {[dict exists $before $name] &&
                         [flavourless_record [dict get $before $name]] eq [flavourless_record [cell_record $inst]]}]
    if {[$inst getPlacementStatus] eq "PLACED" && $unchanged} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {!$unchanged && ([string match *_clock_buffer $name] || [string match *_launch_buffer $name])} {
      lappend padded $name
    }
  }
  # Only changed buffers are padded, since the unchanged ones were legalized without it
  if {[llength $padded] > 0} {
    set_placement_padding -instances [get_cells $padded] \
      -left $clock_gate_buffer_padding -right $clock_gate_buffer_padding
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  check_supplies {VDD VSS}
}

# Return the nets on the pins of every new, resized, moved, rewired or removed cell, with the
# nets given, without supplies; a cell swapped to another threshold flavour in place keeps its
# wires
proc changed_nets {before given} {
  set block [ord::get_db_block]
  set changed {}
  foreach name $given {
    dict set changed $name 1
  }
  set counts {added 0 resized 0 swapped 0 moved 0 rewired 0 removed 0}
  set remaining $before
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set record [cell_record $inst]
    if {[dict exists $remaining $name]} {
      set old [dict get $remaining $name]
      dict unset remaining $name
      if {$old eq $record} {
        continue
      }
      if {[flavourless_record $old] eq [flavourless_record $record]} {
        # Another threshold flavour of the same cell has the same layout of pins: the wires stay
        dict incr counts swapped
        continue
      } elseif {[lindex $old 0] ne [lindex $record 0]} {
        dict incr counts resized
      } elseif {[lrange $old 1 2] ne [lrange $record 1 2]} {
        dict incr counts moved
      } else {
        dict incr counts rewired
        foreach old_net [lindex $old 3] net [lindex $record 3] {
          if {$old_net ne $net} {
            dict set changed $old_net 1
            dict set changed $net 1
          }
        }
        continue
      }
      foreach net [lindex $old 3] {
        dict set changed $net 1
      }
    } else {
      dict incr counts added
    }
    foreach net [lindex $record 3] {
      dict set changed $net 1
    }
  }
  dict for {name record} $remaining {
    dict incr counts removed
    foreach net [lindex $record 3] {
      dict set changed $net 1
    }
  }
  puts "close: cells [join [lmap {key value} $counts {format {%d %s} $value $key}] {, }]"
  set names {}
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$name ne "" && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend names $name
    }
  }
  return $names
}

# Global routing in increments, with the route stage's layers and adjustments
proc start_incremental_route {} {
  global min_routing_layer max_routing_layer global_route_adjustment global_route_layer_adjustments
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
  if {[info exists global_route_layer_adjustments]} {
    dict for {layer adjustment} $global_route_layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  global_route -start_incremental
}

# Count the router's markers and the nets that they name
proc route_markers {drc_report} {
  set markers 0
  set nets {}
  if {[file exists $drc_report] && [file size $drc_report] > 0} {
    set in [open $drc_report r]
    set text [read $in]
    close $in
    set markers [expr {max(1, [regexp -all -line {^\s*bbox = } $text])}]
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      dict set nets $name 1
    }
  }
  return [list $markers [dict keys $nets]]
}

# Reroute the named nets on their global routing guides
# Their old wires are destroyed first, since the router keeps a routed net's wires. The nets at
# any marker left are routed again from their guides, up to close_route_retries times.
proc eco_reroute {names drc_report} {
  global close_route_retries
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "close: wires of $destroyed of [llength $names] changed nets destroyed"
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -verbose 1
  lassign [route_markers $drc_report] markers marker_nets
  for {set retry 1} {$markers > 0 && $retry <= $close_route_retries} {incr retry} {
    set destroyed 0
    foreach name $marker_nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    if {$destroyed == 0} {
      break
    }
    puts "close: $markers router violations left, routing $destroyed nets again, try $retry"
    file delete -force $drc_report
    detailed_route -output_drc $drc_report -verbose 1
    lassign [route_markers $drc_report] markers marker_nets
  }
  if {$markers > 0} {
    utl::error FLW 41 "detailed route left $markers violations, see $drc_report"
  }
}
