# Top level hold repair after the clock tree

source $::env(FLOW_DIR)/common/open.tcl
read_db $build_dir/cts_shift.odb
set ::clock_tree_built 1
source $flow_dir/common/constraints.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/ashlar_ipt/finish_settings.tcl
source $flow_dir/ashlar_ipt/groups.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair hold at SS and FF, with the HB delay cells freed for this step alone
# The session loads the two corners that sign-off judges, and the number of endpoints that
# one run repairs is bounded.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent \
  -max_iterations $hold_repair_iterations
set_dont_use $hold_cells

# Legalize and connect the added cells
# The clock muxes were held FIRM beside their pins while the tree was built, off the site grid.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Check what the stage hands on
# Constraint coverage is judged by sign-off's early run at this level, which counts the resets'
# max-delay bounds and the scan clock pin as constrained.
check_supplies {VDD VSS}

write_db $build_dir/cts_hold.odb
report_stage cts $path_groups
foreach corner $corners {
  report_clock_skew -setup -scenes $corner
  report_clock_latency -scenes $corner
}
