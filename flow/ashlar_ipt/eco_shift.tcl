# Top level shift-mode hold repair on the routed database
#
# The hold repair in shift mode after the tree (cts_shift_hold.tcl) timed placement estimates.
# On the last routed top, sign-off's extracted wires read six AHB-Lite inputs 15 ps short of
# hold at SS in shift mode, against +10 ps at the tree, because those inputs reach the fclk
# registers, whose shift-mode arrival is 160 ps after the mean sclk arrival that the port
# budgets use. The functional ECO that follows cannot see these paths, so this step repairs
# them first on the extracted routed wires and hands its new cells to the ECO, which reroutes
# their nets. Shift setup has 10 ns, and the functional setup of the AHB-Lite inputs has more
# than 1 ns, so the delay cells cost nothing that sign-off judges.

source $::env(FLOW_DIR)/common/open.tcl
set start_time [clock seconds]

# Extract the routed database in a session of its own
file delete -force $build_dir/route.spef
exec openroad -no_init -exit >@ stdout 2>@ stderr << [join [list \
  "set_thread_count $::env(NUM_CORES)" \
  "read_db $build_dir/route.odb" \
  "define_process_corner -ext_model_index 0 X" \
  "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules" \
  "write_spef $build_dir/route.spef"] "\n"]
if {![file exists $build_dir/route.spef]} {
  utl::error FLW 32 "extraction of $build_dir/route.odb wrote no parasitics"
}

# Read the routed database with the shift constraints
read_db $build_dir/route.odb
set ::clock_tree_built 1
source $flow_dir/common/constraints.tcl
source $flow_dir/ashlar_ipt/finish_settings.tcl
remove_fillers

# Read the extracted wires, then measure the mean clock arrival on them
# New cells' nets get placement estimates, and every other net keeps its extracted values.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build_dir/route.spef
}
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts [format "eco_shift: worst shift hold %.1f ps before repair (margin %s ps)" [sta::worst_slack -min] $hold_margin]

# Record every cell's nets
set block [ord::get_db_block]
proc cell_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_nets $inst]
}

# Repair hold with the HB delay cells
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent \
  -max_iterations $hold_repair_iterations
set_dont_use $hold_cells

# Legalize the new cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supplies {VDD VSS}

# List the nets whose pins changed, for the ECO to reroute
set changed {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set nets [cell_nets $inst]
  if {![dict exists $before $name]} {
    incr added
    foreach net $nets {
      dict set changed $net 1
    }
  } elseif {[dict get $before $name] ne $nets} {
    foreach net [concat $nets [dict get $before $name]] {
      dict set changed $net 1
    }
  }
}
dict unset changed ""
dict unset changed VDD
dict unset changed VSS
set out [open $build_dir/route_shift.nets w]
puts $out [join [dict keys $changed] "\n"]
close $out

puts [format "eco_shift: %d delay cells added, %d nets to reroute, worst shift hold %.1f ps after repair" \
  $added [dict size $changed] [sta::worst_slack -min]]
write_db $build_dir/route_shift.odb
puts "eco_shift: took [expr {[clock seconds] - $start_time}] s"
