# Routed-database ECO

source $::env(FLOW_DIR)/common/open.tcl
read_db $build_dir/route.odb
set ::clock_tree_built 1
source $flow_dir/common/constraints.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/$level/finish_settings.tcl

# Extract the routed wires for every corner
# The kit has one set of extraction rules, so each corner reads the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/route.spef
}

# Measure the mean clock arrival on these wires, then report the routed database
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage route $path_groups

# Record every cell, so that the nets of new, resized and moved cells can be rerouted
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Hold the routed cells in place while the repair runs
# Locked cells stay where they are, so only new and resized cells move when legalized.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Repair the last violations
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Find the nets whose pins changed
set changed_nets {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
puts "eco: $changed_cells cells new, resized or moved, [dict size $changed_nets] nets to reroute"

# Reroute the changed nets
# Their old wires are destroyed first, because the router keeps a routed net's wires as they are.
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt
if {$changed_cells > 0} {
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
}
check_antennas -report_file $build_dir/reports/eco_antennas.rpt

# Fill again and save before extraction
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supplies {VDD VSS}
check_constrained
write_db $build_dir/eco.odb

# Report the repaired database on fresh parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco.spef
}
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage eco $path_groups
