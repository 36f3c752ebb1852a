# Partition abstract and timing view

source $::env(FLOW_DIR)/common/open.tcl
read_db $build_dir/$::env(VIEW_STAGE).odb

# Read the constraints without port drivers
# write_timing_model would count the clock port's driving cell into every arc, and the SDC
# skips set_driving_cell while ::timing_view is set.
set ::timing_view 1
source $flow_dir/common/constraints.tcl
estimate_parasitics -placement

# Write this session's corner, and the abstract once
set corner [lindex $corners 0]
write_timing_model -library_name ashlar_port_$corner $build_dir/ashlar_port_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/ashlar_port.lef
}
