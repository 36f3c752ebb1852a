# Closing ECO touch-up of the top level

source $::env(FLOW_DIR)/common/open.tcl
set start_time [clock seconds]
source $flow_dir/ashlar_ipt/eco_common.tcl

# Extract a database in a session of its own
proc extract_session {database spef} {
  global platform_dir
  file delete -force $spef
  exec openroad -no_init -exit >@ stdout 2>@ stderr << [join [list \
    "set_thread_count $::env(NUM_CORES)" \
    "read_db $database" \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules" \
    "write_spef $spef"] "\n"]
  if {![file exists $spef]} {
    utl::error FLW 45 "extraction of $database wrote no parasitics"
  }
}
extract_session $build_dir/close_route.odb $build_dir/close_route.spef

read_db $build_dir/close_route.odb
set ::clock_tree_built 1
source $flow_dir/common/constraints.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/ashlar_ipt/finish_settings.tcl
source $flow_dir/ashlar_ipt/eco_skew.tcl
remove_fillers

# Read the extracted wires
start_incremental_route
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build_dir/close_route.spef
}
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "touch: setup %.1f ps, hold %.1f ps on the extracted wires" $setup_before $hold_before]

# Repair slew on the extracted wires, then hold where it is short of its margin, with the
# boundary margin of the hold step
# The functional ECO repairs slew on placement estimates of the nets that it changes and then
# reroutes every net, so a long net can come out over the limit.
set close_touch_design_margins {-slew_margin 5}
set before [record_cells]
repair_design {*}$close_touch_design_margins
if {[sta::worst_slack -min] < $close_touch_hold_margin} {
  boundary_hold_margin $close_boundary_hold_margin_out $close_boundary_hold_margin_in
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $close_touch_hold_margin -max_buffer_percent $hold_buffer_percent \
    -max_iterations $hold_repair_iterations
  set_dont_use $hold_cells
  puts [format "touch: setup %.1f ps, hold %.1f ps after hold repair" [sta::worst_slack -max] [sta::worst_slack -min]]
}

# Reroute the changed nets and read their extracted wires
set changed {}
if {[record_cells] ne $before} {
  legalize_changed $before
  set changed [changed_nets $before {}]
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_close_touch.rpt
  eco_reroute $changed $build_dir/reports/close_touch_drc.rpt
  filler_placement $filler_cells
  write_db $build_dir/eco.odb

  extract_session $build_dir/eco.odb $build_dir/close_touch.spef
  foreach corner $corners {
    read_spef -corner $corner $build_dir/close_touch.spef
  }
  puts [format "touch: setup %.1f ps, hold %.1f ps on the extracted wires after rerouting" \
          [sta::worst_slack -max] [sta::worst_slack -min]]
} else {
  global_route -end_incremental
  filler_placement $filler_cells
}

# Swap the cells of the paths short of the setup margin to SLVT, which keeps every wire
if {[sta::worst_slack -max] < $close_touch_setup_margin} {
  setup_swaps $close_touch_setup_margin $close_touch_hold_margin $close_touch_swaps
}

check_placement -verbose
global_connect
check_supplies {VDD VSS}
write_db $build_dir/eco.odb
puts [format "touch: %d nets rerouted, setup %.1f ps, hold %.1f ps, took %d s" [llength $changed] \
        [sta::worst_slack -max] [sta::worst_slack -min] [expr {[clock seconds] - $start_time}]]
