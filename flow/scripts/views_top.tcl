# Top level timing view

source $::env(FLOW_DIR)/common/open.tcl
read_db $build_dir/final.odb
set corner [lindex $corners 0]

# Read the final stage's parasitics of this session's corner
read_spef -corner $corner $build_dir/views/${level}_$corner.spef

# Read the constraints without port drivers
# The top's SDC sets a driving cell on every input, and write_timing_model would count the clock
# port's into every arc. set_driving_cell is therefore a no-op while the SDC is read.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source $flow_dir/common/constraints.tcl
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Write this session's corner
set started [clock seconds]
write_timing_model -library_name ${level}_$corner $build_dir/views/${level}_$corner.lib
puts "views: ${level}_$corner.lib written in [expr {[clock seconds] - $started}] s"
