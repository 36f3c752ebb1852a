# Top routing congestion map

# Usage: FLOW_DIR=$PWD/flow FLOW_HOME=/opt/orfs/flow LEVEL=ashlar_ipt BUILD_DIR=DIR SDC_FILE=constraints/ashlar_ipt_flow.sdc CORNERS=SS NUM_CORES=4 PORT_VIEWS=build/ashlar_port/views xvfb-run -a openroad -gui -no_init -exit scripts/congestion_map.tcl
# DIR holds a copy of build/ashlar_ipt/cts.odb and gets the reports, and IMAGE may name another
# picture. The heat maps are drawn only by the GUI, so it runs under a virtual X server (xvfb).

# Load the libraries and the clock-tree database
source $::env(FLOW_DIR)/common/open.tcl
read_db $build_dir/cts.odb
set ::clock_tree_built 1
source $flow_dir/common/constraints.tcl
source $flow_dir/$level/finish_settings.tcl
puts "congestion: read $build_dir/cts.odb"

# Time with propagated clocks, as the routing stage does
estimate_parasitics -placement
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Route globally with the routing stage's settings
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
dict for {layer adjustment} $global_route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
puts "congestion: global routing started [clock format [clock seconds] -format %H:%M:%S]"
global_route {*}$global_route_options -congestion_iterations 30 \
  -congestion_report_file $build_dir/reports/congestion_map.rpt -verbose
puts "congestion: global routing ended [clock format [clock seconds] -format %H:%M:%S]"

# Show macros and partitions as outlines only
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Labels" visible true

# Show usage over capacity per GCell, the larger of the two directions, on every layer
gui::set_heatmap Routing Layer All
gui::set_heatmap Routing Direction All
gui::set_heatmap Routing Type Congestion
gui::set_heatmap Routing ShowLegend 1
gui::set_display_controls "Heat Maps/Routing Congestion" visible true

# Title the picture below the die
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
gui::add_label [expr {$die_width / 2}] -7 \
  "ashlar_ipt global routing, usage / capacity per GCell (%), $min_routing_layer-$max_routing_layer" \
  center white 12 title
gui::add_label [expr {$die_width / 2}] -15 \
  "Layers summed per direction, larger direction shown. Blocked and derated tracks count as used, so macros read 100%." \
  center white 10 metric
gui::add_label [expr {$die_width / 2}] -22 \
  "Routed globally from cts.odb with the routing stage's settings. Outlines: partitions and SRAMs." \
  center white 10 source

# Save the picture
set image [expr {[info exists ::env(IMAGE)] ? $::env(IMAGE) : "runs/ashlar_ipt_congestion.png"}]
save_image -area [list -5 -28 [expr {$die_width + 5}] [expr {$die_height + 5}]] -width 800 $image
puts "congestion: wrote $image"

# Keep the GCell values for the figures
gui::dump_heatmap Routing $build_dir/reports/congestion_map.csv
puts "congestion: GCell values in $build_dir/reports/congestion_map.csv"
