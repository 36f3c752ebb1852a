# Clock balance moves of the closing ECO

# Flat timing of both levels (scripts/flat_timing.tcl) judges mclk and fclk skew over every
# register of the top and of the partitions, as the latest late arrival less the earliest early
# arrival, at SS without derates. This session sees each partition as its timing view, so the
# partition's earliest and latest register are measured from its clock pin on its own netlist
# and parasitics, and added to the arrival at that pin. The session runs at SS alone.

# Return the earliest and latest register clock arrival inside the partition from its clock
# pin (ps, SS, no derates) for each of the input slews in close_balance_slews, measured in an
# OpenSTA session of its own
# The constraints are read as for a timing view, without a driving cell, whose delay would
# count into every arrival; the top's own buffer drives the pin, and its slew there sets the
# partition's insertion (flat timing of run 10 read 11.5 ps more than at an ideal edge).
proc partition_insertion {} {
  global port_views platform_dir flow_dir close_balance_slews
  set script [join [list \
    "foreach vt {LVT RVT SLVT} {" \
    "  foreach family {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {" \
    "    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_\[string map \[list % \${vt}_SS_nldm\] \$family\]" \
    "  }" \
    "}" \
    "read_liberty $platform_dir/lib/NLDM/fakeram7_2048x39.lib" \
    "read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib" \
    "read_verilog $port_views/ashlar_port.v" \
    "link_design ashlar_port" \
    "read_spef $port_views/ashlar_port_SS.spef" \
    "set ::clock_tree_built 1" \
    "set ::timing_view 1" \
    "read_sdc [file dirname $flow_dir]/constraints/ashlar_port_func.sdc" \
    "set_propagated_clock \[all_clocks\]" \
    "unset_timing_derate" \
    "set pins \[all_registers -clock_pins -clock mclk\]" \
    "foreach slew {$close_balance_slews} {" \
    "  set_input_transition \$slew \[get_ports mclk\]" \
    "  set low 1e6" \
    "  set high -1e6" \
    "  foreach pin \$pins {" \
    "    set early \[get_property \$pin arrival_min_rise\]" \
    "    set late \[get_property \$pin arrival_max_rise\]" \
    "    if {\$early eq {} || \$late eq {}} continue" \
    "    set low \[expr {min(\$low, \$early)}\]" \
    "    set high \[expr {max(\$high, \$late)}\]" \
    "  }" \
    "  puts \"INSERTION \$slew \$low \$high\"" \
    "}"] "\n"]
  set text [exec sta -no_init -no_splash -exit << $script 2>@ stderr]
  set table {}
  foreach {match slew low high} [regexp -all -inline -line {^INSERTION (\S+) (\S+) (\S+)$} $text] {
    if {$low > $high} {
      utl::error FLW 47 "cannot measure the partition's clock insertion"
    }
    lappend table [list $slew $low $high]
  }
  if {[llength $table] != [llength $close_balance_slews]} {
    utl::error FLW 47 "cannot measure the partition's clock insertion"
  }
  return $table
}

# Return the partition's earliest and latest register from its pin at a slew, interpolated
proc insertion_at {table slew} {
  set previous [lindex $table 0]
  if {$slew <= [lindex $previous 0]} {
    return [lrange $previous 1 2]
  }
  foreach row [lrange $table 1 end] {
    if {$slew <= [lindex $row 0]} {
      set share [expr {($slew - [lindex $previous 0]) / double([lindex $row 0] - [lindex $previous 0])}]
      return [list [expr {[lindex $previous 1] + $share * ([lindex $row 1] - [lindex $previous 1])}] \
                   [expr {[lindex $previous 2] + $share * ([lindex $row 2] - [lindex $previous 2])}]]
    }
    set previous $row
  }
  utl::error FLW 49 [format "slew %.1f ps at a partition clock pin is beyond the measured %s ps" $slew [lindex $previous 0]]
}

# Return the earliest and latest arrival at a pin without the OCV derates
# Every cell and net of a clock path carries the SDC's uniform derates, so each arrival is
# the derated one divided by its derate.
proc plain_arrival {pin} {
  global close_balance_derates
  lassign $close_balance_derates early late
  set minimum [get_property $pin arrival_min_rise]
  set maximum [get_property $pin arrival_max_rise]
  if {$minimum eq "" || $maximum eq ""} {
    return {}
  }
  return [list [expr {$minimum / $early}] [expr {$maximum / $late}]]
}

# Return the top's mclk register clock pins, SRAMs left out
# fclk is left as the tree builder balanced it with mclk: its own skew is 18.5 ps, and its
# registers, 94 of them behind the tree builder's balancing chain, had no setup room to come
# earlier (setup into them fell from 25.7 to 2.2 ps with one buffer of that chain taken out).
proc balanced_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock [get_clocks mclk]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match fakeram* [get_property $cell ref_name]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Return the earliest and latest arrival over the given register clock pins
proc pin_window {pins} {
  set low 1e6
  set high -1e6
  foreach pin $pins {
    set arrival [plain_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    set low [expr {min($low, [lindex $arrival 0])}]
    set high [expr {max($high, [lindex $arrival 1])}]
  }
  return [list $low $high]
}

# Return each partition's earliest and latest register, with its clock pin's arrival added
proc partition_windows {table} {
  set windows {}
  foreach cell [partition_cells] {
    set pin [get_pins [get_full_name $cell]/mclk]
    lassign [plain_arrival $pin] low high
    set slew [get_property $pin slew_max_rise]
    lassign [insertion_at $table $slew] inside_low inside_high
    dict set windows [get_full_name $cell] [list [expr {$low + $inside_low}] [expr {$high + $inside_high}]]
  }
  return $windows
}

# Report the flat window of the top's registers and the partitions
proc report_balance {label pins insertion} {
  lassign [pin_window $pins] low high
  set text [format "balance: %s: top registers %.1f to %.1f ps" $label $low $high]
  dict for {name window} [partition_windows $insertion] {
    append text [format ", %s %.1f to %.1f" $name {*}$window]
    set low [expr {min($low, [lindex $window 0])}]
    set high [expr {max($high, [lindex $window 1])}]
  }
  puts $text
  puts [format "balance: %s: flat window %.1f to %.1f ps, skew %.1f ps" $label $low $high [expr {$high - $low}]]
  return [list $low $high]
}

# Return the registers and other sinks below a clock pin, through buffers and clock gates
proc sinks_below {pin} {
  set sinks {}
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
    set cell [get_cells -of_objects $load]
    set master [get_property $cell ref_name]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      set outputs [get_pins -of_objects $cell -filter "direction==output"]
      lappend sinks {*}[sinks_below $outputs]
      if {[string match ICG* $master]} {
        lappend sinks $cell
      }
    } elseif {![string match clkload* [get_full_name $cell]]} {
      lappend sinks $cell
    }
  }
  return $sinks
}

# Return the register clock pins among the given sinks
proc sink_clock_pins {sinks} {
  set pins {}
  foreach cell $sinks {
    if {[string match ICG* [get_property $cell ref_name]] || [get_property $cell is_macro]} {
      continue
    }
    lappend pins {*}[get_pins -quiet -of_objects $cell -filter "is_clock"]
  }
  return $pins
}

# Put one delay buffer in front of an instance's pin, beside the pin; returns its name
proc delay_pin {inst_name term_name} {
  global close_delay_buffer
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $term_name]
  set feed [$iterm getNet]
  set index 0
  set base [string map {. _ [ _ ] _ \\ {} / _ $ _} $inst_name]_balance
  while {[$block findInst ${base}_$index] ne "NULL"} {
    incr index
  }
  set name ${base}_$index
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $close_delay_buffer] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$delay findITerm A] connect $feed
  [$delay findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  foreach net_name [list [$feed getName] ${name}_net] {
    est::estimate_parasitic_net [get_nets $net_name]
  }
  return $name
}

# Return the cells on a register's clock path that may come earlier, nearest the root first:
# buffers and clock gates up to the first cell that clocks a register which would then leave
# the window at its early end, or that clocks more than the given number of registers
proc early_room_chain {pin low room limit} {
  set chain {}
  set net [get_nets -of_objects $pin]
  while {1} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
      break
    }
    set cell [get_cells -of_objects $drivers]
    set master [get_property $cell ref_name]
    if {![string match BUF* $master] && ![string match ICG* $master]} {
      break
    }
    set below [sink_clock_pins [sinks_below $drivers]]
    if {[llength $below] > $limit || [lindex [pin_window $below] 0] < $low + $room} {
      break
    }
    set chain [linsert $chain 0 $cell]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set net [get_nets -of_objects [get_pins [get_full_name $cell]/$input]]
  }
  return $chain
}

# Balance the flat clock window
# Only threshold swaps are tried and undone, since they keep every wire: a rewiring, or a delay
# buffer in front of a pin, puts its nets on placement estimates, which read the long clock
# nets about 17 ps later than their extracted wires.
# - Late side, for each mclk register later than the window: the cells of its clock path, down
#   from the highest cell whose registers all begin close_balance_room inside the window and
#   number no more than close_balance_group, are swapped to SLVT. The swap is undone unless the
#   register gains at least the least move, every register below stays inside the window's
#   early end, and setup into the sinks below (gate enables too) keeps the margin or its value
#   before, once data-path cells into them have been swapped to SLVT to win the loss back. A
#   group whose swap is undone is not tried again.
# - The window's early end then moves up, so that the window keeps its width from the latest
#   register that the late side left.
# - Early side, partitions: the buffers that feed only partition clock pins are swapped to LVT,
#   then RVT, the nearest first, while a partition below them begins before the window. A swap
#   is undone when a partition below would end after the window or setup out of them would
#   fall under the margin and its value before.
# - Early side, top registers: each top register that still begins before the window gets one
#   delay buffer in front of its clock pin.
proc close_balance {margin} {
  global close_balance_earliest close_balance_latest close_min_move
  global close_balance_room close_balance_group close_balance_data_swaps close_hold_margin
  set block [ord::get_db_block]
  set insertion [partition_insertion]
  foreach row $insertion {
    puts [format "balance: partition registers %.1f to %.1f ps from its clock pin at a slew of %s ps" \
            [lindex $row 1] [lindex $row 2] [lindex $row 0]]
  }
  set pins [balanced_pins]
  report_balance before $pins $insertion
  set low $close_balance_earliest
  set high $close_balance_latest
  lassign $::close_balance_derates early_derate late_derate

  # Late side
  set late {}
  foreach pin $pins {
    set arrival [plain_arrival $pin]
    if {$arrival ne "" && [lindex $arrival 1] > $high} {
      lappend late [get_full_name $pin]
    }
  }
  puts "balance: [llength $late] registers later than $high ps"
  set swapped {}
  set undone {}
  foreach pin_name $late {
    set pin [get_pins $pin_name]
    if {[lindex [plain_arrival $pin] 1] <= $high} {
      continue
    }
    set chain [early_room_chain $pin $low $close_balance_room $close_balance_group]
    if {![llength $chain]} {
      puts "balance: $pin_name has no clock path with room"
      continue
    }
    set top_cell [lindex $chain 0]
    set top_name [get_full_name $top_cell]
    if {[dict exists $undone $top_name]} {
      continue
    }
    set sinks [sinks_below [get_pins -of_objects $top_cell -filter "direction==output"]]
    set below [sink_clock_pins $sinks]

    # Swap the chain to SLVT
    set swaps {}
    foreach cell $chain {
      set name [get_full_name $cell]
      set master [flavour_master $cell SL]
      if {$master ne "" && ![dict exists $swapped $name]} {
        lappend swaps $name [get_property $cell ref_name]
      }
    }
    if {[llength $swaps]} {
      lassign [pin_window $below] before_low before_high
      set pin_before [lindex [plain_arrival [get_pins $pin_name]] 1]
      set setup_before [worst_slack max -to $sinks]
      foreach {name old} $swaps {
        set inst [$block findInst $name]
        $inst swapMaster [flavour_master [get_cells $name] SL]
      }
      lassign [pin_window $below] after_low after_high
      set setup_after [worst_slack max -to $sinks]
      set pin_after [lindex [plain_arrival [get_pins $pin_name]] 1]
      set floor [expr {min($setup_before, $margin)}]
      set moved [expr {$pin_before - $pin_after >= $close_min_move && $after_low >= $low}]

      # Win back the setup that the earlier clock costs by data-path swaps
      set data_swaps {}
      if {$moved && $setup_after < $floor} {
        set data_swaps [setup_swaps $floor $close_hold_margin $close_balance_data_swaps -to $sinks]
        set setup_after [worst_slack max -to $sinks]
      }
      set kept [expr {$moved && $setup_after >= $floor}]
      set summary [format "balance: %d cells from %s down swapped to SLVT: %d registers %.1f to %.1f ps, were %.1f to %.1f; setup into them %.1f ps, was %.1f" \
                     [expr {[llength $swaps] / 2}] $top_name [llength $below] $after_low $after_high \
                     $before_low $before_high $setup_after $setup_before]
      if {$kept} {
        puts $summary
        foreach {name old} $swaps {
          dict set swapped $name $old
        }
      } else {
        puts "$summary; undone"
        foreach {name old} [concat $swaps $data_swaps] {
          [$block findInst $name] swapMaster [[ord::get_db] findMaster $old]
        }
        dict set undone $top_name 1
      }
    }
  }

  # Move the window's early end up by what the late side could not reach
  lassign [report_balance "late side done" [balanced_pins] $insertion] reached_low reached_high
  set low [expr {max($low, $reached_high - ($close_balance_latest - $close_balance_earliest))}]
  puts [format "balance: early side works to %.1f ps" $low]

  # Early side: partitions
  # The buffers that feed only partition clock pins are swapped to slower flavours, the
  # nearest first, which keeps every wire: a delay buffer would put the long feeding net on
  # placement estimates, which read it 17 ps later than its extracted wires.
  set feeders {}
  foreach cell [partition_cells] {
    set net [get_nets -of_objects [get_pins [get_full_name $cell]/mclk]]
    set level 0
    while {1} {
      set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $drivers] != 1} {
        break
      }
      set driver [get_cells -of_objects $drivers]
      if {![string match BUF* [get_property $driver ref_name]]} {
        break
      }
      set only_partitions 1
      foreach sink [sinks_below $drivers] {
        if {[get_property $sink ref_name] ne "ashlar_port"} {
          set only_partitions 0
          break
        }
      }
      if {!$only_partitions} {
        break
      }
      dict set feeders [get_full_name $driver] $level
      incr level
      set net [get_nets -of_objects [get_pins [get_full_name $driver]/A]]
    }
  }
  set order [lsort -integer -index 1 -stride 2 $feeders]
  foreach {name level} $order {
    foreach flavour {L R} {
      set windows [partition_windows $insertion]
      set cell [get_cells $name]
      set fed {}
      foreach sink [sinks_below [get_pins $name/Y]] {
        lappend fed [get_full_name $sink]
      }
      set early 0
      foreach partition $fed {
        if {[lindex [dict get $windows $partition] 0] < $low} {
          set early 1
        }
      }
      set master [flavour_master $cell $flavour]
      if {!$early || $master eq ""} {
        continue
      }
      set old [get_property $cell ref_name]
      set launch [worst_slack max -from [get_cells $fed]]
      [$block findInst $name] swapMaster $master
      set new_windows [partition_windows $insertion]
      set new_launch [worst_slack max -from [get_cells $fed]]
      set kept [expr {$new_launch >= min($launch, $margin)}]
      set text {}
      foreach partition $fed {
        lassign [dict get $new_windows $partition] partition_low partition_high
        append text [format " %s %.1f to %.1f," $partition $partition_low $partition_high]
        if {$partition_high > $high} {
          set kept 0
        }
      }
      set summary [format "balance: %s %s instead of %s:%s setup out of them %.1f ps, was %.1f" \
                     $name [$master getName] $old $text $new_launch $launch]
      if {$kept} {
        puts $summary
      } else {
        puts "$summary; undone"
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $old]
      }
    }
  }
  dict for {name window} [partition_windows $insertion] {
    if {[lindex $window 0] < $low} {
      puts [format "balance: %s still begins at %.1f ps" $name [lindex $window 0]]
    }
  }

  # Early side: top registers
  foreach pin $pins {
    set arrival [plain_arrival $pin]
    if {$arrival eq "" || [lindex $arrival 0] >= $low} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    set term [regsub {.*/} [get_full_name $pin] {}]
    set launch [worst_slack max -from $cell]
    set delay [delay_pin [$inst getName] $term]
    set new_arrival [plain_arrival $pin]
    puts [format "balance: %s: delay buffer %s, %.1f to %.1f ps, was %.1f to %.1f; setup out of it %.1f ps, was %.1f" \
            [get_full_name $cell] $delay {*}$new_arrival {*}$arrival [worst_slack max -from $cell] $launch]
  }
  return [report_balance after [balanced_pins] $insertion]
}
