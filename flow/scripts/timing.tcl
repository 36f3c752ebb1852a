# Timing of a saved stage in one mode

source $::env(FLOW_DIR)/common/open.tcl
set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
read_db $build_dir/$stage.odb
source $flow_dir/common/constraints.tcl
source $flow_dir/common/reports.tcl
estimate_parasitics -placement

# Report by path group
set report $build_dir/reports/${stage}_$mode.rpt
set out [open $report w]
puts $out "stage $stage, mode $mode, constraints $::env(SDC_FILE)"
close $out
report_timing_groups $report $path_groups
set out [open $report r]
puts [read $out]
close $out
