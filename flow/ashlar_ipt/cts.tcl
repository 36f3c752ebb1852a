# Top level clock tree and repair

source $::env(FLOW_DIR)/common/open.tcl
read_db $build_dir/cts_gated.odb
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

# Return the first net above a clock net that a buffer or inverter does not drive
proc clock_top_net {net} {
  global tree_top
  set chain {}
  while {1} {
    set name [$net getName]
    if {[info exists tree_top($name)]} {
      set top $tree_top($name)
      break
    }
    lappend chain $name
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set top $name
      break
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master_name] && ![string match INV* $master_name]} {
      set top $name
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  foreach name $chain {
    set tree_top($name) $top
  }
  return $top
}

# Return the mean of a list
proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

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

# Move each balanced clock's mux beside its pin
# Placement put the mclk mux among its 9,000 sinks at the die centre, 160 um from its pin. The
# port's driver and the mux then drove that wire, about 110 ps with a slew of 150 ps. A buffer
# of the flow's own behind the mux would stop the tree builder (CTS-0105), so the tree's wire
# repair buffers the run from the mux to the root. The tree builder moves a placed root driver
# back among its sinks, so the mux is held FIRM.
set core [$block getCoreArea]
foreach port $clock_group {
  set bterm [$block findBTerm $port]
  set port_box [$bterm getBBox]
  set mux ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set mux [$iterm getInst]
    }
  }
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set mux_x [expr {min(max($port_x, [$core xMin] + 2000), [$core xMax] - 4000)}]
  set mux_y [expr {min(max($port_y, [$core yMin] + 2000), [$core yMax] - 2000)}]
  $mux setLocation $mux_x $mux_y
  $mux setPlacementStatus FIRM
  puts [format "cts: %s mux %s moved to (%.1f, %.1f)" $port [$mux getName] \
          [expr {$mux_x / 1000.0}] [expr {$mux_y / 1000.0}]]
}
detailed_placement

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

# Take the clock gates off as well
# The tree builder treats a clock gate with its subtree as a sink with insertion delay and puts it
# on the partitions' macro tree, which it balances against the registers with the partitions' own
# insertion. With 72 gates on it, that tree reached 4 to 5 levels and the registers were delayed
# to 700 ps to match it. The gates' subtrees were built in a session of their own.
set gate_clock_pins {}
set gate_clock_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm CLK]
    lappend gate_clock_pins $iterm
    dict set gate_clock_nets [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
  }
}
puts "cts: [llength $gate_clock_pins] clock gates taken off the tree"

# Build the trees
# The partitions are macro sinks, and the tree builder reads their own insertion from
# their views, so it delivers their clock early by that amount. With the gates' subtrees built
# beforehand, the builder crashed placing dummy loads (signal 11 in placeDummyCell), so it
# places none.
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size 4 -macro_clustering_max_diameter $macro_cluster_diameter \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load

# Clock each SRAM from a buffer of its own beside its clock pin
# The buffer hangs on the net that feeds the nearest leaf buffer of the register tree, so that the
# SRAM is clocked with that leaf's registers. Hung on the leaf itself, 25 fF and up to 30 um of
# wire came on a net of 40 sinks, and the SRAM was clocked up to 100 ps after its registers,
# which added that much hold at its data pins.
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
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
  set feed [[$best findITerm A] getNet]
  set name [string map {. _ [ _ ] _ \\ {}} $sram]_clock
  set buffer [odb::dbInst_create $block $sram_buffer_master ${name}_buffer]
  set buffer_net [odb::dbNet_create $block $name]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  set sram_box [[$block findInst $sram] getBBox]
  if {$pin_x < ([$sram_box xMin] + [$sram_box xMax]) / 2} {
    set buffer_x [expr {[$sram_box xMin] - [$sram_buffer_master getWidth] - 1000}]
  } else {
    set buffer_x [expr {[$sram_box xMax] + 1000}]
  }
  $buffer setLocation $buffer_x [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clock from %s beside it, fed from %s %.1f um away" $sram [$buffer getName] \
          [$feed getName] [expr {$best_distance / 1000.0}]]
}

# Hang the clock gates on the register tree
# Each gate gets a buffer beside it, fed from the register tree net whose arrival is nearest to
# the registers' mean arrival less the gate's subtree and that buffer. A net that comes late
# counts twice, since the wire to the gate only adds to it. The delays of the buffer with its
# input wire and of the gate with its subtree are nominal, from a traced clock path.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set gate_buffer_master [[ord::get_db] findMaster $clock_gate_buffer]

# Return each clock tree's register arrivals and nets, by the net at the tree's top
proc register_trees {} {
  global tree_top
  array unset tree_top
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match SDF* $master_name] && ![string match DFF* $master_name]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    dict lappend arrivals [clock_top_net $net] $arrival
  }
  set nets {}
  foreach name [array names tree_top] {
    dict lappend nets $tree_top($name) $name
  }
  return [list $arrivals $nets]
}

# Return the net that carries a tree net's gate buffers, from one buffer beside the net's driver
# Hung on the tree nets directly, up to 20 gate buffers put 45 fF on a level-3 net that the tree
# builder never saw, and its registers came up to 45 ps after those of unloaded nets.
proc gate_tap {net} {
  global clock_gate_tap_buffer
  set block [ord::get_db_block]
  set tap_net [$block findNet [$net getName]_gates]
  if {$tap_net ne "NULL"} {
    return $tap_net
  }
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $clock_gate_tap_buffer] [$net getName]_gate_tap]
  set tap_net [odb::dbNet_create $block [$net getName]_gates]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tap_net
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  return $tap_net
}

# Feed a gate's buffer from the tree net nearest to a target arrival
proc feed_gate {buffer top target tree_nets reach} {
  set block [ord::get_db_block]
  lassign [[$buffer getFirstOutput] getAvgXY] found gate_x gate_y
  set feed [[$buffer findITerm A] getNet]
  set best ""
  set best_error 1e12
  foreach name [dict get $tree_nets $top] {
    # Feed from the tree's own nets, never from another gate's or an SRAM's buffer
    if {[string match *_clock $name]} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getFirstOutput] eq "NULL"} {
      continue
    }
    set box [$net getTermBBox]
    set distance [expr {max([$box xMin] - $gate_x, $gate_x - [$box xMax], 0) + \
                        max([$box yMin] - $gate_y, $gate_y - [$box yMax], 0)}]
    if {$distance > $reach} {
      continue
    }
    # Take a net's arrival at its gate tap, or with the tap's nominal delay before it has one
    set driver [[$net getFirstOutput] getInst]
    if {[$block findNet ${name}_gates] ne "NULL"} {
      set arrival [get_property [get_pins ${name}_gate_tap/Y] arrival_max_rise]
    } else {
      set arrival [expr {[get_property [get_pins [$driver getName]/Y] arrival_max_rise] + $::clock_gate_tap_delay}]
    }
    set error [expr {$arrival > $target ? 2.0 * ($arrival - $target) : $target - $arrival}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq ""} {
    utl::error FLW 22 "no register tree net of $top passes near [$buffer getName]"
  }
  if {$feed ne "NULL"} {
    [$buffer findITerm A] disconnect
  }
  set best [gate_tap $best]
  [$buffer findITerm A] connect $best
  # Stand the buffer beside the feeding net's driver, so that the gate tap carries only
  # its input pin, and the buffer drives the wire to the gate. Hung at the gate, each buffer
  # added its stub of up to 60 um to an upper tree net, which delayed every register below it.
  lassign [[[$best getFirstOutput] getInst] getLocation] driver_x driver_y
  $buffer setLocation $driver_x $driver_y
  return $best
}

# Feed a gate's buffer from a given net, beside its driver
proc feed_gate_net {buffer net} {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  $buffer setLocation $driver_x $driver_y
}

lassign [register_trees] register_arrivals tree_nets
set gate_tops {}
foreach iterm $gate_clock_pins {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found gate_x gate_y
  set clock_net [$block findNet [dict get $gate_clock_nets [$inst getName]]]
  set top [clock_top_net $clock_net]
  dict set gate_tops [$inst getName] $top
  set buffer [odb::dbInst_create $block $gate_buffer_master [$inst getName]_clock_buffer]
  set buffer_net [odb::dbNet_create $block [$inst getName]_clock]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  $buffer setLocation [expr {round($gate_x)}] [expr {round($gate_y)}]
  $buffer setPlacementStatus PLACED
  set target [expr {[mean [dict get $register_arrivals $top]] - $clock_gate_subtree_delay - $clock_gate_buffer_delay}]
  set feed [feed_gate $buffer $top $target $tree_nets $clock_gate_reach]
  set feed_arrival [get_property [get_pins [[[$feed getFirstOutput] getInst] getName]/Y] arrival_max_rise]
  puts [format "cts: %s fed from %s at %.1f ps against a target of %.1f ps" [$inst getName] \
          [$feed getName] $feed_arrival $target]
}
puts "cts: [llength $gate_clock_pins] clock gates hung on the register tree"

# Correct each gate's feed by its registers' measured arrival
# The nominal delays hold for a typical gate only: a gate on a long feeding net or with a large
# subtree comes later. Each pass measures the mean arrival of each gate's registers against the
# mean of the registers on its tree without a gate, and moves the gate's buffer to the net whose
# arrival is earlier or later by that error. The gates' loads change the feeding nets' arrivals
# in turn, so the passes repeat until no gate moves. Since one gate's move shifts its neighbours'
# arrivals, the passes can cycle; the feeds of the pass with the smallest worst offset are kept.
# Return the feeding net of every gate's buffer
proc gate_feeds {gate_clock_pins} {
  set block [ord::get_db_block]
  set feeds {}
  foreach iterm $gate_clock_pins {
    set buffer [$block findInst [[$iterm getInst] getName]_clock_buffer]
    dict set feeds [$buffer getName] [[[$buffer findITerm A] getNet] getName]
  }
  return $feeds
}
# Return the worst offset of a gate's registers' mean arrival from its tree's ungated mean
proc worst_gate_offset {gate_clock_pins gate_tops register_arrivals} {
  set worst 0.0
  foreach iterm $gate_clock_pins {
    set inst [$iterm getInst]
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL" || ![dict exists $register_arrivals [$gated getName]]} {
      continue
    }
    set top [dict get $gate_tops [$inst getName]]
    set worst [expr {max($worst, abs([mean [dict get $register_arrivals [$gated getName]]] - \
                                     [mean [dict get $register_arrivals $top]]))}]
  }
  return $worst
}
set best_offset 1e12
set best_feeds {}
set moved 0
for {set pass 1} {$pass <= $clock_gate_passes} {incr pass} {
  estimate_parasitics -placement
  lassign [register_trees] register_arrivals tree_nets
  set feeds [gate_feeds $gate_clock_pins]
  set moved 0
  set worst 0.0
  foreach iterm $gate_clock_pins {
    set inst [$iterm getInst]
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL" || ![dict exists $register_arrivals [$gated getName]]} {
      continue
    }
    set top [dict get $gate_tops [$inst getName]]
    set error [expr {[mean [dict get $register_arrivals [$gated getName]]] - \
                     [mean [dict get $register_arrivals $top]]}]
    set worst [expr {max($worst, abs($error))}]
    if {abs($error) <= $clock_gate_tolerance} {
      continue
    }
    set buffer [$block findInst [$inst getName]_clock_buffer]
    set feed [[$buffer findITerm A] getNet]
    set feed_arrival [get_property [get_pins [[[$feed getFirstOutput] getInst] getName]/Y] arrival_max_rise]
    set new_feed [feed_gate $buffer $top [expr {$feed_arrival - $error}] $tree_nets $clock_gate_reach]
    # Keep the move only where it is expected to bring the registers nearer the mean
    set new_arrival [get_property [get_pins [[[$new_feed getFirstOutput] getInst] getName]/Y] arrival_max_rise]
    set expected [expr {$error + $new_arrival - $feed_arrival}]
    if {[$new_feed getName] eq [$feed getName] || abs($expected) >= abs($error) - $clock_gate_tolerance / 2.0} {
      feed_gate_net $buffer $feed
      continue
    }
    incr moved
  }
  puts [format "cts: gate pass %d, worst gated register offset %.1f ps, %d gates moved" $pass $worst $moved]
  if {$worst < $best_offset} {
    set best_offset $worst
    set best_feeds $feeds
  }
  if {$moved == 0} {
    break
  }
}
# Measure the last pass's moves, and go back to the best feeds where they were better
if {$moved > 0} {
  estimate_parasitics -placement
  lassign [register_trees] register_arrivals tree_nets
  set worst [worst_gate_offset $gate_clock_pins $gate_tops $register_arrivals]
  puts [format "cts: after the last gate pass, worst gated register offset %.1f ps" $worst]
  if {$best_offset < $worst} {
    set restored 0
    dict for {buffer_name feed_name} $best_feeds {
      set buffer [$block findInst $buffer_name]
      if {[[[$buffer findITerm A] getNet] getName] ne $feed_name} {
        feed_gate_net $buffer [$block findNet $feed_name]
        incr restored
      }
    }
    estimate_parasitics -placement
    lassign [register_trees] register_arrivals tree_nets
    puts [format "cts: %d gates fed again as in the best pass, worst gated register offset %.1f ps (%.1f ps then)" \
            $restored [worst_gate_offset $gate_clock_pins $gate_tops $register_arrivals] $best_offset]
  }
}

# Remove the tree buffers left without sinks
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match BUF* $master_name] || [[$inst getMaster] isBlock]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[$net getSigType] ne "CLOCK" && ![string match clk* [$inst getName]] && ![string match delaybuf* [$inst getName]]} {
      continue
    }
    set loads {}
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match clkload* [[$iterm getInst] getName]]} {
        lappend loads [$iterm getInst]
      } else {
        incr sinks
      }
    }
    if {$sinks > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    foreach load $loads {
      odb::dbInst_destroy $load
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set found 1
  }
}
puts "cts: $removed tree buffers without sinks removed"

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
  set step 0.0
  set arrival [clock_mean_arrival $clock]
  while {$target - $arrival > $clock_balance_tolerance && $added < $clock_balance_limit} {
    # Insert buffers for 70% of the gap at the last measured step, then measure again
    # Each buffer in the chain delays a little more than the one before, so the chain is
    # approached from below. The first buffer relieves the mux of the root's wire and adds
    # little (6 ps against 25 ps for the next on one run, whose chain then overshot by 618 ps),
    # so the step is taken from the second.
    set count 1
    if {$step > 0.0 && $added >= 2} {
      set count [expr {min(max(1, int(0.7 * ($target - $arrival) / $step)), $clock_balance_limit - $added)}]
    }
    set before $arrival
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $clock_balance_cell -net $root -location $location \
        -buffer_name ${clock}_balance_$added -net_name ${clock}_balance_$added
      incr added
    }
    estimate_parasitics -placement
    set arrival [clock_mean_arrival $clock]
    set step [expr {($arrival - $before) / $count}]
    puts [format "cts: %d buffers at the root of %s, mean arrival %.1f ps" $added $clock $arrival]
    if {$step <= 0.0} {
      utl::error FLW 23 "a buffer at the root of $clock did not delay it"
    }
  }
  puts [format "cts: %d buffers at the root of %s, mean arrival %.1f ps against %.1f ps of %s" \
          $added $clock $arrival $target $reference_clock]
  if {$target - $arrival > $clock_balance_tolerance} {
    utl::error FLW 21 "$clock stays [expr {round($target - $arrival)}] ps ahead of $reference_clock"
  }
  if {$arrival - $target > 3 * $clock_balance_tolerance} {
    utl::error FLW 24 "$clock comes [expr {round($arrival - $target)}] ps after $reference_clock"
  }
}

# Legalize the tree buffers
# Each clock gate's buffer stands beside the driver of its feeding net, so that up to 21 of
# them shared a few sites beside one tree buffer. Sign-off's static drop on VSS then peaked at
# those buffers (3.06%), so each is legalized with padding on both sides.
set_placement_padding -instances [get_cells *_clock_buffer] \
  -left $clock_gate_buffer_padding -right $clock_gate_buffer_padding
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
# This session loads SS alone. With all three corners loaded, repair_timing had not finished its
# first pass after five minutes; at SS alone a pass takes about six seconds.
repair_design
if {$repair_setup_after_tree} {
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -repair_tns 0 \
    -max_passes $setup_repair_passes
}

# Legalize and hand on to hold repair
detailed_placement
global_connect
write_db $build_dir/cts_setup.odb
