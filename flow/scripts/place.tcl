# Placement with scan

source $::env(FLOW_DIR)/common/open.tcl
read_db $build_dir/pdn.odb
source $flow_dir/common/constraints.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/reports.tcl

# Swap in scan flops before placement, so that their size is placed
scan_swap scan_en {scan_out*}

# Remove synthesis buffers
remove_buffers
estimate_parasitics -placement

# Place globally, driven by timing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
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

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/place.odb
write_verilog $build_dir/place.v
report_stage place $path_groups

# Save a picture of the placed level
save_image -resolution 0.05 -display_option {Nets false} $build_dir/place.png
