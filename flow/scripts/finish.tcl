# Final database and hand-off views

source $::env(FLOW_DIR)/common/open.tcl
set step $::env(FINISH_STEP)
read_db $build_dir/eco.odb
set ::clock_tree_built 1

# Read the constraints without port drivers for a timing view
# write_timing_model would count the clock port's driving cell into every arc (about 25 ps),
# and the top would then see hold inside the partition as that much better than it is.
if {$step eq "liberty"} {
  set ::timing_view 1
}
source $flow_dir/common/constraints.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/$level/finish_settings.tcl

# Write the final database, DEF, netlist and abstract before extraction
if {$step eq "final"} {
  write_db $build_dir/final.odb
  write_def $build_dir/final.def
  # Leave fill out of the netlist by master name, since fill cells have no Liberty view
  write_verilog -remove_cells $filler_cells $build_dir/views/$level.v
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$level.lef
}

# Extract the wires
# The kit has one set of extraction rules, so every corner gets the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/final_[pid].spef
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}

# Measure the mean clock arrival on the extracted wires
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

switch $step {
  final {
    # Write one parasitics file per corner
    foreach corner $corners {
      file copy -force $spef $build_dir/views/${level}_$corner.spef
    }
    report_stage final $path_groups
  }
  mode {
    # Write this mode's constraints with the arrivals resolved, and its timing at every corner
    set mode $::env(FINISH_MODE)
    write_sdc -no_timestamp $build_dir/views/${level}_$mode.sdc
    set report $build_dir/reports/final_$mode.rpt
    set out [open $report w]
    puts $out "final, mode $mode, constraints $::env(SDC_FILE)"
    close $out
    report_timing_groups $report $path_groups
    foreach corner $corners {
      report_clock_skew -setup -scenes $corner
      report_clock_latency -scenes $corner
    }
    set out [open $report r]
    puts [read $out]
    close $out
  }
  liberty {
    # Write this session's one corner
    set corner [lindex $corners 0]
    write_timing_model -library_name ${level}_$corner $build_dir/views/${level}_$corner.lib
  }
}
file delete $spef
