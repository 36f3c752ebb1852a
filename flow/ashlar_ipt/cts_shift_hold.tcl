# Top level hold repair in shift mode, after the functional one
#
# cts_shift.tcl moves each partition's shift clock as far as its host inputs allow, but where a
# partition's host output and input paths are both short, no clock arrival holds both: on one
# run partitions 2 and 3 missed by up to 27 ps on the outputs and 36 ps on the inputs at FF
# before any repair. The functional repair does not see these paths, since the host ports are
# timed against each partition's pclk there and against the mean sclk arrival in shift mode.
# This stage reads the shift constraints, with scan_en held at 1 as sign-off holds it, at SS
# and FF, and repairs hold with the HB delay cells. Shift setup has 10 ns and guards nothing,
# so the repair is bounded by the functional setup slack of the paths that it delays: the host
# output paths had 105 ps at SS on the last routed top and the host inputs 167 ps, while a
# delay cell adds about 20 ps at SS. The route stage reports functional setup again.

source $::env(FLOW_DIR)/common/open.tcl
read_db $build_dir/cts_hold.odb
set ::clock_tree_built 1
source $flow_dir/common/constraints.tcl
source $flow_dir/ashlar_ipt/finish_settings.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc shift_hold_summary {when} {
  puts [format "cts_shift_hold: %s repair, worst shift hold %.1f ps at SS and FF" $when [sta::worst_slack -min]]
}
shift_hold_summary before

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent \
  -max_iterations $hold_repair_iterations
set_dont_use $hold_cells
puts "cts_shift_hold: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

# Legalize and connect the added cells
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
shift_hold_summary after
check_supplies {VDD VSS}

write_db $build_dir/cts.odb
