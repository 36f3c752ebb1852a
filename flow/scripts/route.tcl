# Routing

source $::env(FLOW_DIR)/common/open.tcl
read_db $build_dir/cts.odb
set ::clock_tree_built 1
source $flow_dir/common/constraints.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/$level/finish_settings.tcl

# Measure the mean clock arrival with wires, then read the constraints again
estimate_parasitics -placement
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Bound the repairs where the level's settings ask for it
set setup_repair_bounds [expr {[info exists setup_repair_passes] ? [list -repair_tns 0 -max_passes $setup_repair_passes] : {}}]
set hold_repair_bounds [expr {[info exists hold_repair_iterations] ? [list -max_iterations $hold_repair_iterations] : {}}]

# Route globally
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
# A level's settings may derate some layers otherwise
if {[info exists global_route_layer_adjustments]} {
  dict for {layer adjustment} $global_route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
# A level's settings may add options, such as resistance-aware layer assignment
set global_route_options [expr {[info exists global_route_options] ? $global_route_options : {}}]
global_route {*}$global_route_options -congestion_iterations 30 \
  -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# Repair with global-route wires, unless the level's settings leave it to the ECO stage
if {![info exists repair_after_global_route] || $repair_after_global_route} {
  global_route -start_incremental
  repair_design
  if {![info exists repair_setup_after_tree] || $repair_setup_after_tree} {
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp {*}$setup_repair_bounds
  }
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_repair_bounds
  set_dont_use $hold_cells
  detailed_placement
  global_connect
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt
  estimate_parasitics -global_routing
}
report_stage global_route $path_groups

# Save the global routing, so that detailed routing can be tried again without it
write_db $build_dir/route_global.odb

# Check antennas before detailed routing
# The ASAP7 technology LEF has no antenna rules and the kit no diode cell, so this only reports.
check_antennas

# Route in detail
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
  -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $build_dir/reports/route_antennas.rpt

# Save the routing before fill, so that a fault in fill costs no routing
write_db $build_dir/route.odb

# Fill every row
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supplies {VDD VSS}

# Save before extraction, which drops the router's patches
write_db $build_dir/route.odb

# Save a picture of the routed level
save_image -resolution 0.05 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/route.png
