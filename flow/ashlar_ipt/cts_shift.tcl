# Top level: delay the scan clock into each partition's pclk mux, measured in shift mode
#
# In shift mode every clock mux passes sclk. The mclk tree brings it to the top's registers at
# about 500 ps, but a pclk mux passes it to its partition after the scan-clock buffers alone, so
# the partition's pclk registers shift well ahead of the top's. The host ports are timed against
# the mean sclk arrival, and the partition's host response outputs then missed hold at FF by up
# to 52 ps. The functional timing that the other stages repair does not see this, since the mux
# selects pclk there. This stage reads the shift constraints at FF, and adds delay cells ahead
# of each mux's scan-clock pin until the partition's host outputs hold by the margin, while its
# host inputs, which its pclk registers capture, keep the same margin. The functional clock path
# through the mux is not touched.

source $::env(FLOW_DIR)/common/open.tcl
read_db $build_dir/cts_setup.odb
set ::clock_tree_built 1
source $flow_dir/common/constraints.tcl
source $flow_dir/ashlar_ipt/finish_settings.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $shift_delay_cell]
if {$delay_master eq "NULL"} {
  utl::error FLW 40 "no master $shift_delay_cell for the scan-clock delay"
}

# Worst hold slack of a partition's host outputs (top ports) and host inputs (its pins)
proc host_hold {p} {
  set outputs 1e9
  foreach port [get_ports "host${p}_rsp_* host${p}_req_ready"] {
    set slack [get_property $port slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $outputs} {
      set outputs $slack
    }
  }
  set inputs 1e9
  foreach pin [get_pins "u_port${p}/host_*"] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $inputs} {
      set inputs $slack
    }
  }
  if {$outputs == 1e9 || $inputs == 1e9} {
    utl::error FLW 41 "partition $p has no timed host output or input in shift mode"
  }
  return [list $outputs $inputs]
}

# The mux's scan-clock pin: the input that is neither the pclk port nor held constant
proc scan_clock_pin {p} {
  set block [ord::get_db_block]
  set net [$block findNet u_pclk${p}_mux.clk_out]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    utl::error FLW 42 "no driver of u_pclk${p}_mux.clk_out"
  }
  set mux [[$net getFirstOutput] getInst]
  set found {}
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$mux getName]/[[$iterm getMTerm] getName]]
    if {[[$iterm getNet] getName] eq "pclk$p" || [sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    lappend found $iterm
  }
  if {[llength $found] != 1} {
    utl::error FLW 43 "mux [$mux getName] has [llength $found] scan-clock pins, not one"
  }
  return [lindex $found 0]
}

# Put one delay cell ahead of a pin, beside its instance
proc add_delay_cell {iterm name} {
  global delay_master
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set cell [odb::dbInst_create $block $delay_master $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  $iterm disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $out
  $iterm connect $out
  lassign [[$iterm getInst] getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

# Take a delay cell out, joining its input net to its load again
proc remove_delay_cell {name} {
  set block [ord::get_db_block]
  set cell [$block findInst $name]
  set in [[$cell findITerm A] getNet]
  set out [[$cell findITerm Y] getNet]
  set loads {}
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] ne $cell} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $cell
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in
  }
  odb::dbNet_destroy $out
}

set added 0
for {set p 0} {$p < 8} {incr p} {
  lassign [host_hold $p] outputs inputs
  puts [format "cts_shift: partition %d at FF, host output hold %.1f ps, host input hold %.1f ps" $p $outputs $inputs]
  set count 0
  while {$outputs < $shift_hold_margin} {
    if {$count >= $shift_delay_limit} {
      utl::warn FLW 44 "partition $p: $count delay cells leave its host output hold at [format %.1f $outputs] ps"
      break
    }
    set iterm [scan_clock_pin $p]
    add_delay_cell $iterm shift_delay_${p}_$count
    incr count
    incr added
    estimate_parasitics -placement
    lassign [host_hold $p] new_outputs new_inputs
    # Take the cell out again where it would cost the inputs their margin
    if {$new_inputs < $shift_hold_margin && $new_inputs < $inputs} {
      remove_delay_cell shift_delay_${p}_[expr {$count - 1}]
      incr count -1
      incr added -1
      estimate_parasitics -placement
      utl::warn FLW 45 [format "partition %d: one more delay cell would take its host input hold to %.1f ps" \
                          $p $new_inputs]
      break
    }
    set outputs $new_outputs
    set inputs $new_inputs
    puts [format "cts_shift: partition %d, %d delay cells, host output hold %.1f ps, host input hold %.1f ps" \
            $p $count $outputs $inputs]
  }
}
puts "cts_shift: $added delay cells ahead of the pclk muxes' scan-clock pins"
global_connect
write_db $build_dir/cts_shift.odb
