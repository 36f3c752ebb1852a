# Partition abstract and timing view

source $::env(FLOW_DIR)/common/open.tcl
read_db $build_dir/$::env(VIEW_STAGE).odb

# Read the constraints without port drivers
# write_timing_model would count the clock port's driving cell into every arc, so the SDC's
# set_driving_cell is skipped while it is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source $flow_dir/common/constraints.tcl
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
estimate_parasitics -placement

# Write this session's corner, and the abstract once
set corner [lindex $corners 0]
write_timing_model -library_name ashlar_port_$corner $build_dir/ashlar_port_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/ashlar_port.lef
}
