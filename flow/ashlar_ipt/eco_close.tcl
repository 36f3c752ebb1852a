# Closing ECO of the top level

source $::env(FLOW_DIR)/common/open.tcl
set start_time [clock seconds]
set step $::env(CLOSE_STEP)
source $flow_dir/ashlar_ipt/eco_common.tcl

# Take the previous step's database
# Each step is a session of its own: setup repairs setup on the extracted wires of the
# functional ECO's database, skew closes setup at clock gates and SRAMs by later clocks, balance
# brings every register of both levels into the flat skew window, shift repairs shift-mode hold
# after them, hold repairs functional hold at SS and FF, and route reroutes the changed nets and
# writes eco.odb.
switch $step {
  setup {
    set input eco_repair
    set output close_setup
  }
  skew {
    set input close_setup
    set output close_skew
  }
  balance {
    set input close_skew
    set output close_balance
  }
  shift {
    set input close_balance
    set output close_shift
  }
  hold {
    set input close_shift
    set output close_hold
  }
  route {
    set input close_hold
    set output eco
  }
  default {
    utl::error FLW 40 "unknown CLOSE_STEP $step"
  }
}

# Extract the routed database that the step starts from in a session of its own
# The setup step starts from the functional ECO's result and reroutes its own changes, and the
# later steps all read the wires of that rerouted result. Extraction rewrites the wires of every
# net in the database it reads, so the database that is rerouted later must never have been
# extracted.
set routed [expr {$step eq "setup" ? "eco_repair" : "close_setup"}]
if {$step in {setup skew}} {
  file delete -force $build_dir/$routed.spef
  exec openroad -no_init -exit >@ stdout 2>@ stderr << [join [list \
    "set_thread_count $::env(NUM_CORES)" \
    "read_db $build_dir/$routed.odb" \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules" \
    "write_spef $build_dir/$routed.spef"] "\n"]
  if {![file exists $build_dir/$routed.spef]} {
    utl::error FLW 43 "extraction of $build_dir/$routed.odb wrote no parasitics"
  }
}

read_db $build_dir/$input.odb
set ::clock_tree_built 1
source $flow_dir/common/constraints.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/ashlar_ipt/finish_settings.tcl
remove_fillers
set block [ord::get_db_block]

# Nets that earlier steps changed, to be rerouted in the last step
set changed_before {}
if {$step ni {setup skew}} {
  set changed_before [read_net_list $build_dir/$input.nets]
}

if {$step eq "route"} {
  eco_reroute $changed_before $build_dir/reports/close_drc.rpt
  filler_placement $filler_cells
  check_placement -verbose
  global_connect
  check_supplies {VDD VSS}
  write_db $build_dir/eco.odb

  # Report the closed database on fresh parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco.spef
  foreach corner $corners {
    read_spef -corner $corner $build_dir/eco.spef
  }
  read_checked_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  report_stage close $path_groups
  puts [format "close: %d nets rerouted, setup %.1f ps, hold %.1f ps on the extracted wires, took %d s" \
          [llength $changed_before] [sta::worst_slack -max] [sta::worst_slack -min] \
          [expr {[clock seconds] - $start_time}]]
  exit
}

# Read the extracted wires of the repaired database
# Global routing starts in increments first, so that the nets changed here get guides for the
# route step, and the estimate must follow it (EST-0104 otherwise). Nets that the earlier steps
# changed keep placement estimates: estimate first, then the extracted values overwrite the nets
# that they name, and the changed nets are estimated again.
start_incremental_route
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build_dir/$routed.spef
}
reestimate_nets $changed_before
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set before [record_cells]

if {$step eq "shift"} {
  puts [format "close: worst shift hold %.1f ps before repair (margin %s ps)" [sta::worst_slack -min] $close_shift_hold_margin]
  source $flow_dir/ashlar_ipt/eco_skew.tcl
  input_hold_margin $close_shift_input_hold_margin
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $close_shift_hold_margin -max_buffer_percent $hold_buffer_percent \
    -max_iterations $hold_repair_iterations
  set_dont_use $hold_cells
  puts [format "close: worst shift hold %.1f ps after repair" [sta::worst_slack -min]]
} elseif {$step eq "setup"} {
  puts [format "close: worst setup %.1f ps, worst hold %.1f ps before setup repair (margin %s ps)" \
          [sta::worst_slack -max] [sta::worst_slack -min] $close_setup_repair_margin]
  # Rebuffering stops with RSZ-0074 on a net whose global route reaches only some of its
  # pins. Such a net is set dont_touch, so that it keeps its buffers, and the repair starts
  # again from where it stopped; the nets are freed once it ends. The repair's output is held
  # and then logged with that one error marked as handled, since the stage fails on any other.
  set untouchable {}
  while 1 {
    utl::redirectStringBegin
    set failed [catch {repair_timing -setup -setup_margin $close_setup_repair_margin -skip_last_gasp \
                         -skip_gate_cloning -skip_buffer_removal -max_passes $close_setup_repair_passes} message]
    set repair_log [utl::redirectStringEnd]
    puts -nonewline [regsub -all -line {^\[ERROR RSZ-0074\]} $repair_log {close: handled RSZ-0074:}]
    if {!$failed} {
      break
    }
    if {![regexp {RSZ-0074\] [^\n]* net '([^']+)'} $repair_log -> net_name] || [llength $untouchable] >= 50} {
      utl::error FLW 44 "setup repair stopped: $message"
    }
    set net [$block findNet [string map {\\ {}} $net_name]]
    if {$net eq "NULL"} {
      set net [$block findNet $net_name]
    }
    if {$net eq "NULL" || [$net isDoNotTouch]} {
      utl::error FLW 45 "setup repair stopped again on net $net_name: $message"
    }
    $net setDoNotTouch 1
    lappend untouchable $net
    puts "close: setup repair stopped at net [$net getName], which is left to sizing; starting again"
  }
  foreach net $untouchable {
    $net setDoNotTouch 0
  }
  puts [format "close: worst setup %.1f ps, worst hold %.1f ps after setup repair" \
          [sta::worst_slack -max] [sta::worst_slack -min]]
} elseif {$step eq "skew"} {
  puts [format "close: worst setup %.1f ps, worst hold %.1f ps before the skew moves (margin %s ps)" \
          [sta::worst_slack -max] [sta::worst_slack -min] $close_setup_margin]
  source $flow_dir/ashlar_ipt/eco_skew.tcl
  close_skew $close_setup_margin $close_hold_margin
  puts [format "close: worst setup %.1f ps, worst hold %.1f ps after the skew moves" \
          [sta::worst_slack -max] [sta::worst_slack -min]]
} elseif {$step eq "balance"} {
  puts [format "close: worst setup %.1f ps, worst hold %.1f ps before the balance moves" \
          [sta::worst_slack -max] [sta::worst_slack -min]]
  source $flow_dir/ashlar_ipt/eco_skew.tcl
  source $flow_dir/ashlar_ipt/eco_balance.tcl
  close_balance $close_setup_margin
  puts [format "close: worst setup %.1f ps, worst hold %.1f ps after the balance moves" \
          [sta::worst_slack -max] [sta::worst_slack -min]]
} else {
  # Repair hold in a session of its own, since repair_timing stopped with EST-0104 in the
  # session that had moved the clock buffers
  puts [format "close: worst setup %.1f ps, worst hold %.1f ps before hold repair (margin %s ps)" \
          [sta::worst_slack -max] [sta::worst_slack -min] $close_hold_margin]
  source $flow_dir/ashlar_ipt/eco_skew.tcl
  boundary_hold_margin $close_boundary_hold_margin_out $close_boundary_hold_margin_in
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $close_hold_margin -max_buffer_percent $hold_buffer_percent \
    -max_iterations $hold_repair_iterations
  set_dont_use $hold_cells
  puts [format "close: worst setup %.1f ps, worst hold %.1f ps after hold repair" \
          [sta::worst_slack -max] [sta::worst_slack -min]]
}

# Legalize new and moved cells with every other cell locked, route the changed nets globally
# and list them
legalize_changed $before
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_close_$step.rpt
set changed [changed_nets $before $changed_before]

# The setup step reroutes its changes at once, since placement estimates read the long nets
# that it touches up to 33 ps slower than their routed wires, which misled the skew moves
if {$step eq "setup"} {
  eco_reroute $changed $build_dir/reports/close_setup_drc.rpt
  filler_placement $filler_cells
  check_placement -verbose
  global_connect
  check_supplies {VDD VSS}
  write_net_list $build_dir/$output.nets {}
  write_db $build_dir/$output.odb
  puts "close: setup step wrote $output.odb, [llength $changed] nets rerouted, took [expr {[clock seconds] - $start_time}] s"
  exit
}
write_net_list $build_dir/$output.nets $changed
write_db $build_dir/$output.odb
puts "close: $step step wrote $output.odb, [llength $changed] nets to reroute, took [expr {[clock seconds] - $start_time}] s"
