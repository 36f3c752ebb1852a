# Top level clock gate subtrees

source $::env(FLOW_DIR)/common/open.tcl
read_db $build_dir/place.odb
source $flow_dir/common/constraints.tcl
source $flow_dir/ashlar_ipt/finish_settings.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# Upsize the clock gates
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "cts: [llength $gated_nets] clock gates set to $clock_gate_cell"

# Build the tree below each clock gate
# The main tree is built in the next session with the gates taken off, since a second tree
# build in one session stopped with CTS-0065.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr none -clk_nets $gated_nets

write_db $build_dir/cts_gated.odb
