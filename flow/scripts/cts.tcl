# Clock tree and repair

source $::env(FLOW_DIR)/common/open.tcl
read_db $build_dir/place.odb
source $flow_dir/common/constraints.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/$level/finish_settings.tcl
estimate_parasitics -placement

# Upsize the clock gates
# Synthesis maps each gate to ICGx1, which drives up to 48 flops. Left weak, it put about
# 70 ps between gated and free registers at SS, so every gate becomes the stronger LVT cell.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "cts: $gates clock gates set to $clock_gate_cell"

# Build the trees
# No non-default rules on the tree: repair_timing after the tree stops with ODB-0445 on them.
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets -apply_ndr none

# Legalize the tree buffers
detailed_placement
global_connect
estimate_parasitics -placement

# Read the constraints again against the built tree
# Port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report insertion and skew of each clock
foreach corner $corners {
  report_clock_skew -setup -scenes $corner
  report_clock_latency -scenes $corner
}

# Repair slew, capacitance and setup at SS
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

# Repair hold at every corner, with the HB delay cells freed for this step alone
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells

# Legalize and connect the added cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Check what the stage hands on
check_supplies {VDD VSS}
check_constrained

write_db $build_dir/cts.odb
report_stage cts $path_groups
foreach corner $corners {
  report_clock_skew -setup -scenes $corner
  report_clock_latency -scenes $corner
}
