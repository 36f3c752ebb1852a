# Placement with scan

source $::env(FLOW_DIR)/common/open.tcl
read_db $build_dir/pdn.odb
source $flow_dir/common/constraints.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/reports.tcl

# Check the incoming grid and macros
check_macros
check_supplies {VDD VSS}

# Swap in scan flops before placement, so that their size is placed
scan_swap scan_en {scan_out*}

# Remove synthesis buffers
remove_buffers

# Place globally, driven by timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1

# Stitch the chains by location
scan_stitch $scan_chains $scan_domains scan_in scan_out $synchronizer_first_stage $scan_cell_vt
global_connect

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports
estimate_parasitics -placement
repair_design

# Repair setup with ideal clocks
repair_timing -setup -setup_margin 20 -skip_last_gasp

# Legalize, and connect the supplies of the cells that repair added
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Check what the stage hands on
check_macros
check_supplies {VDD VSS}
check_constrained

write_db $build_dir/place.odb
write_verilog $build_dir/place.v
report_stage place $path_groups

# Save a picture of the placed level
save_image -resolution 0.12 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/place.png
