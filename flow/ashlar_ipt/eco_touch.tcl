# Closing ECO touch-up of the top level

source $::env(FLOW_DIR)/common/open.tcl
set start_time [clock seconds]
source $flow_dir/ashlar_ipt/eco_common.tcl

# Extract the rerouted database in a session of its own
file delete -force $build_dir/close_route.spef
exec openroad -no_init -exit >@ stdout 2>@ stderr << [join [list \
  "set_thread_count $::env(NUM_CORES)" \
  "read_db $build_dir/close_route.odb" \
  "define_process_corner -ext_model_index 0 X" \
  "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules" \
  "write_spef $build_dir/close_route.spef"] "\n"]
if {![file exists $build_dir/close_route.spef]} {
  utl::error FLW 45 "extraction of $build_dir/close_route.odb wrote no parasitics"
}

read_db $build_dir/close_route.odb
set ::clock_tree_built 1
source $flow_dir/common/constraints.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/ashlar_ipt/finish_settings.tcl
remove_fillers

# Read the extracted wires
start_incremental_route
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build_dir/close_route.spef
}
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "touch: setup %.1f ps, hold %.1f ps on the extracted wires" $setup_before $hold_before]

# Pass the database through when hold holds its margin (ps)
set close_touch_hold_margin 5
if {$hold_before >= $close_touch_hold_margin} {
  global_route -end_incremental
  file copy -force $build_dir/close_route.odb $build_dir/eco.odb
  puts "touch: nothing to repair, eco.odb is a copy of close_route.odb"
  exit
}

# Repair hold on the extracted wires, with the boundary margin of the hold step
set before [record_cells]
source $flow_dir/ashlar_ipt/eco_skew.tcl
boundary_hold_margin $close_boundary_hold_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $close_touch_hold_margin -max_buffer_percent $hold_buffer_percent \
  -max_iterations $hold_repair_iterations
set_dont_use $hold_cells
puts [format "touch: setup %.1f ps, hold %.1f ps after hold repair" [sta::worst_slack -max] [sta::worst_slack -min]]

# Reroute the changed nets, refill and check
legalize_changed $before
set changed [changed_nets $before {}]
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_close_touch.rpt
eco_reroute $changed $build_dir/reports/close_touch_drc.rpt
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supplies {VDD VSS}
write_db $build_dir/eco.odb

puts "touch: [llength $changed] nets rerouted, took [expr {[clock seconds] - $start_time}] s"
