# Clock skew moves of the closing ECO

# Return the worst slack of the paths through the given objects, or a large number
proc worst_slack {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

# Return the sinks (cells other than buffers) below a clock pin, through clock buffers
proc clock_sinks {pin} {
  set sinks {}
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
    set cell [get_cells -of_objects $load]
    if {[string match BUF* [get_property $cell ref_name]]} {
      lappend sinks {*}[clock_sinks [get_pins -of_objects $cell -filter "direction==output"]]
    } elseif {![string match clkload* [get_full_name $cell]]} {
      lappend sinks $cell
    }
  }
  return $sinks
}

# Return the latest late arrival at a register's clock pin among the given cells
proc latest_clock {cells} {
  set latest -1e6
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  return $latest
}

# Return the latest register clock arrival of the design, SRAMs and partitions left out
proc register_window {} {
  set latest -1e6
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match fakeram* [get_property $cell ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

# Return the net at the top of a clock net's buffer chain
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Feed a clock buffer from a net, standing beside that net's driver
# Stood at its sink, the buffer would hang its stub on the shared tree net and delay every
# register below it, as cts.tcl found for the gates.
proc feed_buffer {buffer net {location {}}} {
  set old [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  if {$location eq ""} {
    set location [[[$net getFirstOutput] getInst] getLocation]
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set names [list [$net getName] [[[$buffer findITerm Y] getNet] getName]]
  if {$old ne "NULL"} {
    lappend names [$old getName]
  }
  foreach name $names {
    est::estimate_parasitic_net [get_nets $name]
  }
}

# Put delay buffers in front of a clock buffer, one at a time, until the endpoint gains what it
# needs or the next buffer would pass the room; returns the number kept
proc delay_buffer {buffer end_pin need limit} {
  global close_delay_buffer close_delay_limit
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $close_delay_buffer]
  set start [worst_slack max -to $end_pin]
  set added {}
  while {[llength $added] < $close_delay_limit} {
    set feed [[$buffer findITerm A] getNet]
    set index 0
    while {[$block findInst [$buffer getName]_delay_$index] ne "NULL"} {
      incr index
    }
    set name [$buffer getName]_delay_$index
    set delay [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    $delay setLocation {*}[$buffer getLocation]
    $delay setPlacementStatus PLACED
    foreach net_name [list [$feed getName] $name] {
      est::estimate_parasitic_net [get_nets $net_name]
    }
    set gain [expr {[worst_slack max -to $end_pin] - $start}]
    if {$gain > $limit} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $feed
      odb::dbInst_destroy $delay
      odb::dbNet_destroy [$block findNet $name]
      est::estimate_parasitic_net [get_nets [$feed getName]]
      break
    }
    lappend added $name
    if {$gain >= $need} {
      break
    }
  }
  return [llength $added]
}

# Return the point of a clock buffer's sink pin
proc sink_point {buffer} {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [list $x $y]
    }
  }
  utl::error FLW 42 "[$buffer getName] drives no pin"
}

# Return the register tree net within reach whose arrival comes nearest to the need, and no
# later than the room allows, or ""
proc later_feed {buffer need limit} {
  global close_feed_reach
  set block [ord::get_db_block]
  set feed [[$buffer findITerm A] getNet]
  set root [clock_root $feed]
  set feed_arrival [get_property [get_pins [[[$feed getFirstOutput] getInst] getName]/Y] arrival_max_rise]
  lassign [sink_point $buffer] sink_x sink_y
  set target [expr {$feed_arrival + $need}]
  set best ""
  set best_error 1e12
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $feed} {
      continue
    }
    set name [$net getName]
    if {[string match *_clock $name] || [string match *_launch_clock $name]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    if {![string match clkbuf* [$driver_inst getName]]} {
      continue
    }
    set box [$net getTermBBox]
    set distance [expr {max([$box xMin] - $sink_x, $sink_x - [$box xMax], 0) + \
                        max([$box yMin] - $sink_y, $sink_y - [$box yMax], 0)}]
    if {$distance > $close_feed_reach} {
      continue
    }
    set arrival [get_property [get_pins [$driver_inst getName]/Y] arrival_max_rise]
    if {$arrival <= $feed_arrival + 1.0 || $arrival > $feed_arrival + $limit} {
      continue
    }
    if {[clock_root $net] ne $root} {
      continue
    }
    set error [expr {$arrival < $target ? 2.0 * ($target - $arrival) : $arrival - $target}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  return $best
}

# Delay a clock buffer by delay buffers instead, and report it; returns 1 when any was kept
proc delay_clock {buffer end_pin need limit} {
  set count [delay_buffer $buffer $end_pin $need $limit]
  puts [format "skew:   %d delay buffers, endpoint %.1f ps, design %.1f ps" \
          $count [worst_slack max -to $end_pin] [sta::worst_slack -max]]
  return [expr {$count > 0}]
}

# Close setup at clock gates and SRAMs by later clocks
# Each endpoint below the margin at SS whose cell has a clock buffer of its own (cts.tcl) gets
# that buffer fed from a later tree net, or else delay buffers in front of it. A gate may move
# as far as its flops' outgoing setup allows and as long as none of them passes the latest flop;
# an SRAM as far as its outgoing setup and its pins' hold with the repair's allowance allow.
# Each move is timed at once and undone when the endpoint gains too little, a limit breaks or
# the design's worst setup slack falls.
proc close_skew {margin hold_margin} {
  global close_skew_passes close_min_move close_sram_hold_repair
  set block [ord::get_db_block]
  set window [register_window]
  puts [format "skew: latest register clock %.1f ps, the bound for later capture" $window]
  for {set pass 1} {$pass <= $close_skew_passes} {incr pass} {
    # Take the pins out of the paths at once, since every move invalidates the paths
    set ends {}
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
      lappend ends [get_property $path endpoint]
    }
    puts "skew: pass $pass, [llength $ends] endpoints below the margin"
    set moves 0
    set tried {}
    foreach end_pin $ends {
      set end_name [get_full_name $end_pin]
      set slack [worst_slack max -to $end_pin]
      set end_cell [get_cells -of_objects $end_pin]
      set end_inst [sta::sta_to_db_inst $end_cell]
      set buffer_name [string map {. _ [ _ ] _ \\ {}} [$end_inst getName]]_clock_buffer
      set buffer [$block findInst $buffer_name]
      if {$slack >= $margin || $buffer eq "NULL" || [dict exists $tried $buffer_name]} {
        continue
      }
      dict set tried $buffer_name 1

      # Room that the gate's registers or the SRAM leave for a later clock
      set need [expr {$margin - $slack}]
      set is_gate [string match ICG* [[$end_inst getMaster] getName]]
      if {$is_gate} {
        set launchers [clock_sinks [get_pins -of_objects $end_cell -filter "direction==output"]]
        set window_room [expr {$window - [latest_clock $launchers]}]
        set hold_room 1e6
      } else {
        set launchers $end_cell
        set window_room 1e6
        set hold_room [expr {[worst_slack min -to $end_cell] - $hold_margin + $close_sram_hold_repair}]
      }
      set launch_room [expr {[worst_slack max -from $launchers] - $margin}]
      set limit [expr {min($launch_room, $window_room, $hold_room)}]
      puts [format "skew: %s %.1f ps, needs %.1f ps; room %.1f ps by launch, %.1f by window, %.1f by hold" \
              $end_name $slack $need $launch_room $window_room $hold_room]
      if {min($need, $limit) < $close_min_move} {
        continue
      }

      # Feed the buffer from a later net, and keep the move only where it pays within the room
      set design_worst [sta::worst_slack -max]
      set old_feed [[$buffer findITerm A] getNet]
      lassign [$buffer getLocation] old_x old_y
      set new_feed [later_feed $buffer $need [expr {min($limit, $need + 2.0 * $margin)}]]
      if {$new_feed eq ""} {
        puts "skew:   no later tree net within reach and room"
        incr moves [delay_clock $buffer $end_pin $need [expr {min($limit, $need + $margin)}]]
        continue
      }
      feed_buffer $buffer $new_feed
      set new_slack [worst_slack max -to $end_pin]
      set new_launch [worst_slack max -from $launchers]
      set new_worst [sta::worst_slack -max]
      set kept [expr {$new_slack - $slack >= $close_min_move && $new_launch >= $margin &&
                      $new_worst >= min($design_worst, $margin) - 0.5}]
      if {$is_gate} {
        set kept [expr {$kept && [latest_clock $launchers] <= $window}]
      } else {
        set kept [expr {$kept && [worst_slack min -to $end_cell] >= $hold_margin - $close_sram_hold_repair}]
      }
      set summary [format "skew:   fed from %s instead of %s: endpoint %.1f ps, launch %.1f ps, design %.1f ps" \
                     [$new_feed getName] [$old_feed getName] $new_slack $new_launch $new_worst]
      if {$kept} {
        puts $summary
        incr moves
      } else {
        puts "$summary; undone"
        feed_buffer $buffer $old_feed [list $old_x $old_y]
        incr moves [delay_clock $buffer $end_pin $need [expr {min($limit, $need + $margin)}]]
      }
    }
    if {$moves == 0} {
      break
    }
  }
}

# Return the partition instances, and the top's own registers without SRAMs and partitions
proc partition_cells {} {
  return [get_cells -filter "ref_name==ashlar_port" *]
}
proc top_registers {} {
  set registers {}
  foreach cell [all_registers] {
    if {![get_property $cell is_macro]} {
      lappend registers $cell
    }
  }
  return $registers
}

# Put a min-delay exception on the paths between two sets so that hold on the probed path
# falls by the margin: set once at the margin, measured, and corrected once. Returns the probed
# slack before and after, and the value set.
proc min_delay_margin {from to margin probe_from probe_to} {
  set before [worst_slack min -from $probe_from -to $probe_to]
  set_min_delay $margin -from $from -to $to
  set after [worst_slack min -from $probe_from -to $probe_to]
  set value [expr {$margin + $margin - ($before - $after)}]
  set_min_delay $value -from $from -to $to
  return [list $before [worst_slack min -from $probe_from -to $probe_to] $value]
}

# Ask for more hold at the partitions' boundary in this session
# Flat timing of both levels reads hold into a partition worse than the top does through the
# partition's view, and hold out of a partition no worse. The repair gets a min-delay exception
# on the boundary paths of each direction that has a margin, for this session only, so that both
# pass. Its effect is measured on the worst path and its value corrected once.
proc boundary_hold_margin {out_margin in_margin} {
  set partitions [partition_cells]
  set registers [top_registers]
  foreach {from to margin} [list $partitions $registers $out_margin $registers $partitions $in_margin] {
    if {$margin <= 0} {
      continue
    }
    set paths [find_timing_paths -path_delay min -from $from -to $to -group_path_count 1]
    if {[llength $paths] == 0} {
      utl::error FLW 44 "no hold path found at the partitions' boundary"
    }
    set end_pin [get_property [lindex $paths 0] endpoint]
    lassign [min_delay_margin $from $to $margin $from $end_pin] before final value
    puts [format "close: boundary hold at %s %.1f ps, %.1f ps with a min delay of %.1f ps" \
            [get_full_name $end_pin] $before $final $value]
  }
}

# Ask for more shift-mode hold on the paths from the inputs to the top's registers, in this
# session only
# The shift-mode port budgets count from the register nearest the mean scan-clock arrival.
# Sign-off of the top takes that mean over the top's registers, flat timing over the
# partitions' registers as well, and flat timing of run 10 read two input paths 13 ps worse
# than sign-off did (ahb_haddr[2] at SS, scan_in[4] at FF). The margin is measured on the
# worst path and corrected once, as at the boundary.
proc input_hold_margin {margin} {
  set clock_ports [lmap port [get_ports {mclk fclk sclk pclk*}] { get_full_name $port }]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  set registers [top_registers]
  set paths [find_timing_paths -path_delay min -from $inputs -to $registers -group_path_count 1]
  if {[llength $paths] == 0} {
    utl::error FLW 48 "no hold path found from the inputs"
  }
  set end_pin [get_property [lindex $paths 0] endpoint]
  set start_pin [get_property [lindex $paths 0] startpoint]
  lassign [min_delay_margin $inputs $registers $margin $start_pin $end_pin] before final value
  puts [format "close: input hold from %s to %s %.1f ps, %.1f ps with a min delay of %.1f ps" \
          [get_full_name $start_pin] [get_full_name $end_pin] $before $final $value]
}

# Return a cell's master in another threshold flavour, or "" when it has none
proc flavour_master {cell flavour} {
  set name [get_property $cell ref_name]
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $name "_ASAP7_75t_$flavour" other] || $other eq $name} {
    return ""
  }
  set master [[ord::get_db] findMaster $other]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# Swap the cells of the failing setup paths to SLVT, the slowest stage of each path first
# A threshold swap keeps the footprint and every wire, so the extracted parasitics still hold
# after it and nothing is rerouted. A swap is undone unless its endpoint gains at least 0.5 ps
# and hold keeps its margin or its value before. The arguments after the limit narrow the
# paths (-to sinks). Every path is read before the first swap, since a swap leaves the paths
# found before it invalid. Returns the kept swaps as instance names and former masters.
proc setup_swaps {margin hold_margin limit args} {
  set block [ord::get_db_block]
  set hold_floor [expr {min([sta::worst_slack -min], $hold_margin)}]
  set kept {}
  set tried {}
  while {[llength $kept] / 2 < $limit} {
    set work {}
    foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
                    -slack_max $margin -sort_by_slack {*}$args] {
      set stages {}
      set start [get_full_name [get_property $path startpoint]]
      set started 0
      set previous {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_full_name $pin] eq $start} {
          set started 1
        }
        if {$started && $previous ne "" && [get_property $pin direction] eq "output"} {
          lassign $previous previous_cell previous_arrival
          set cell [get_full_name [get_cells -of_objects $pin]]
          if {$previous_cell eq $cell} {
            lappend stages [list $cell [expr {$arrival - $previous_arrival}]]
          }
        }
        set previous [list [get_full_name [get_cells -quiet -of_objects $pin]] $arrival]
      }
      lappend work [list [get_full_name [get_property $path endpoint]] $stages]
    }
    if {![llength $work]} {
      break
    }

    # Swap the slowest stage of each path that has an SLVT twin and was not tried there
    set progress 0
    foreach item $work {
      lassign $item end_name stages
      set end_point [get_pins -quiet $end_name]
      if {$end_point eq ""} {
        set end_point [get_ports $end_name]
      }
      set slack [worst_slack max -to $end_point]
      if {$slack >= $margin} {
        continue
      }
      foreach stage [lsort -real -decreasing -index 1 $stages] {
        set name [lindex $stage 0]
        if {[dict exists $tried "$name $end_name"]} {
          continue
        }
        dict set tried "$name $end_name" 1
        set master [flavour_master [get_cells $name] SL]
        if {$master eq ""} {
          continue
        }
        set inst [$block findInst $name]
        set old [[$inst getMaster] getName]
        $inst swapMaster $master
        set new_slack [worst_slack max -to $end_point]
        if {$new_slack - $slack >= 0.5 && [sta::worst_slack -min] >= $hold_floor} {
          lappend kept $name $old
          set progress 1
          puts [format "swap: %s %s to %s, setup at %s %.1f ps, was %.1f" \
                  $name $old [$master getName] $end_name $new_slack $slack]
          break
        }
        $inst swapMaster [[ord::get_db] findMaster $old]
      }
      if {[llength $kept] / 2 >= $limit} {
        break
      }
    }
    if {!$progress} {
      break
    }
  }
  puts [format "swap: %d cells swapped to SLVT, worst setup %.1f ps, worst hold %.1f ps" \
          [expr {[llength $kept] / 2}] [sta::worst_slack -max] [sta::worst_slack -min]]
  return $kept
}
