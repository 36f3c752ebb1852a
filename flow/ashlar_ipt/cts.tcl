# Top level clock tree and repair

source $::env(FLOW_DIR)/common/open.tcl
read_db $build_dir/place.odb
source $flow_dir/common/constraints.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/ashlar_ipt/finish_settings.tcl
source $flow_dir/ashlar_ipt/groups.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# Return the mean late arrival, in ps, at the clock pins of a clock's own registers
proc clock_mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$count > 0 ? $total / $count : 0.0}]
}

# Return the clock buffers below a net whose outputs drive register clock pins
proc clock_leaf_drivers {root_net} {
  set leaves {}
  set nets [list $root_net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    set has_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master_name] || [string match INV* $master_name]} {
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[string match SDF* $master_name] || [string match DFF* $master_name]} {
        set has_register 1
      }
    }
    if {$has_register && $driver ne "NULL"} {
      set master_name [[[$driver getInst] getMaster] getName]
      if {[string match BUF* $master_name]} {
        lappend leaves [$driver getInst]
      }
    }
  }
  return $leaves
}

# Upsize the clock gates
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match ICG* $master_name] && $master_name ne $clock_gate_cell} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "cts: $gates clock gates set to $clock_gate_cell"

# Drop the port buffers of the clock pins
# Port buffering put a buffer between each clock pin and its mux, about 30 ps of insertion.
set port_buffers {}
foreach port $clock_ports {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend port_buffers [$inst getName]
    }
  }
}
if {[llength $port_buffers] > 0} {
  remove_buffers {*}$port_buffers
}
puts "cts: [llength $port_buffers] clock port buffers removed"

# Upsize the clock muxes
foreach pattern $clock_mux_nets {
  foreach net [$block getNets] {
    if {![string match $pattern [$net getName]]} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    puts "cts: [$driver getName] ([[$driver getMaster] getName]) drives [$net getName], now $clock_mux_cell"
    $driver swapMaster [[ord::get_db] findMaster $clock_mux_cell]
  }
}

# Take the SRAM clock pins off their nets
# The tree builder would put them on one macro tree with the partitions, clocked well
# before the registers that feed them, so they join the register tree after it is built.
set sram_clock_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  set iterm [$inst findITerm $sram_clock_pin]
  dict set sram_clock_nets [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}
puts "cts: [dict size $sram_clock_nets] SRAM clock pins taken off the tree"

# Build the trees
# The partitions are macro sinks, and the tree builder reads their own insertion from
# their views, so it delivers their clock early by that amount.
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets -apply_ndr none

# Hang each SRAM on the nearest leaf buffer of its register tree
set leaf_cache {}
dict for {sram net_name} $sram_clock_nets {
  if {![dict exists $leaf_cache $net_name]} {
    dict set leaf_cache $net_name [clock_leaf_drivers [$block findNet $net_name]]
  }
  set iterm [[$block findInst $sram] findITerm $sram_clock_pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach leaf [dict get $leaf_cache $net_name] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 20 "no register tree leaf found for $sram on $net_name"
  }
  $iterm connect [[$best getFirstOutput] getNet]
  puts [format "cts: %s clock from %s, %.1f um away" $sram [$best getName] [expr {$best_distance / 1000.0}]]
}

# Balance the clock group
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reference_clock [lindex $clock_group 0]
set target [clock_mean_arrival $reference_clock]
dict for {clock root} $clock_group_roots {
  set driver [[[$block findNet $root] getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
  set location [list [expr {$driver_x / 1000.0}] [expr {$driver_y / 1000.0}]]
  set added 0
  set arrival [clock_mean_arrival $clock]
  while {$target - $arrival > $clock_balance_tolerance && $added < $clock_balance_limit} {
    insert_buffer -buffer_cell $clock_balance_cell -net $root -location $location \
      -buffer_name ${clock}_balance_$added -net_name ${clock}_balance_$added
    estimate_parasitics -placement
    set arrival [clock_mean_arrival $clock]
    incr added
  }
  puts [format "cts: %d buffers at the root of %s, mean arrival %.1f ps against %.1f ps of %s" \
          $added $clock $arrival $target $reference_clock]
  if {$target - $arrival > $clock_balance_tolerance} {
    utl::error FLW 21 "$clock stays [expr {round($target - $arrival)}] ps ahead of $reference_clock"
  }
}

# Legalize the tree buffers
detailed_placement
global_connect
estimate_parasitics -placement

# Read the constraints again against the built tree
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report insertion and skew of each clock
foreach corner $corners {
  report_clock_skew -setup -scenes $corner
  report_clock_latency -scenes $corner
}
foreach clock $clock_group {
  puts [format "cts: %s mean register arrival %.1f ps after the constraints" $clock [clock_mean_arrival $clock]]
}

# Repair slew, capacitance and setup at SS
repair_design
if {$repair_setup_after_tree} {
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
}

# Repair hold at every corner, with the HB delay cells freed for this step alone
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells

# Legalize and connect the added cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Check what the stage hands on
check_supplies {VDD VSS}
check_constrained

write_db $build_dir/cts.odb
report_stage cts $path_groups
foreach corner $corners {
  report_clock_skew -setup -scenes $corner
  report_clock_latency -scenes $corner
}
