# Routed-database ECO

source $::env(FLOW_DIR)/common/open.tcl
set start_time [clock seconds]

# Take the routed database, or a level's earlier repair of it
# A level may repair the routed database in a stage of its own first (ECO_INPUT), which lists
# the nets whose pins it changed. Those nets have old wires or none, so they are rerouted here.
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "route"}]
set input_nets {}
if {$input ne "route"} {
  set in [open $build_dir/$input.nets r]
  set input_nets [split [string trim [read $in]] "\n"]
  close $in
}

# Extract the routed database in a session of its own
# Extraction rewrites the wires of every net in the database it reads and drops the router's
# patches, so a database that is rerouted afterwards must never have been extracted.
set input_spef $build_dir/${input}_eco.spef
file delete -force $input_spef
exec openroad -no_init -exit >@ stdout 2>@ stderr << [join [list \
  "set_thread_count $::env(NUM_CORES)" \
  "read_db $build_dir/$input.odb" \
  "define_process_corner -ext_model_index 0 X" \
  "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules" \
  "write_spef $input_spef"] "\n"]
if {![file exists $input_spef]} {
  utl::error FLW 30 "extraction of $build_dir/$input.odb wrote no parasitics"
}

# Read the routed database without fill
read_db $build_dir/$input.odb
set ::clock_tree_built 1
source $flow_dir/common/constraints.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/$level/finish_settings.tcl
remove_fillers

# Start incremental global routing, then read the parasitics
# Nets that the repair adds or changes get placement estimates, and the others keep their
# extracted values. The estimate must come after -start_incremental, which otherwise stops
# with EST-0104. The kit has one set of extraction rules, so each corner reads the same file.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $global_route_adjustment
# A level's settings may derate some layers otherwise
if {[info exists global_route_layer_adjustments]} {
  dict for {layer adjustment} $global_route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -start_incremental
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $input_spef
}

# Measure the mean clock arrival on these wires, then report the routed database
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage eco_before $path_groups

# Take the margins from the environment when given
# A higher margin forces a patch on a database that meets timing, to exercise the stage.
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set eco_setup_margin $::env(ECO_SETUP_MARGIN)
}
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set drv_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: worst setup %.1f ps (margin %s), worst hold %.1f ps (margin %s), %d slew or capacitance violations" \
        $setup_before $eco_setup_margin $hold_before $hold_margin $drv_before]

# Write the patch summary
proc write_eco_summary {lines} {
  global build_dir
  set out [open $build_dir/reports/eco_patch.rpt w]
  puts $out [join $lines "\n"]
  close $out
  puts [join $lines "\n"]
}

# Pass the routed database through when nothing is to be repaired
# A level whose settings leave setup unrepaired passes on its hold and slew alone.
set repair_setup [expr {![info exists repair_setup_after_tree] || $repair_setup_after_tree}]
if {(!$repair_setup || $setup_before >= $eco_setup_margin) && $hold_before >= $hold_margin && $drv_before == 0 &&
    [llength $input_nets] == 0} {
  file copy -force $build_dir/route.odb $build_dir/eco.odb
  write_eco_summary [list \
    "eco: nothing to repair, eco.odb is a copy of route.odb" \
    [format "eco: setup %.1f ps, hold %.1f ps, hold margin %s ps" $setup_before $hold_before $hold_margin] \
    "eco: took [expr {[clock seconds] - $start_time}] s"]
  exit
}

# Record every cell with its master, place and nets
# A cell that differs afterwards is new, resized, moved or has other nets on its pins.
set block [ord::get_db_block]
proc cell_record {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_record $inst]
}

# Bound the repairs where the level's settings ask for it
# A level may also ask for the share of failing endpoints that setup repair works on (percent).
set setup_repair_share [expr {[info exists ::env(ECO_SETUP_TNS)] ? $::env(ECO_SETUP_TNS) : 0}]
set setup_repair_bounds [expr {[info exists setup_repair_passes] ? [list -repair_tns $setup_repair_share -max_passes $setup_repair_passes] : {}}]
set hold_repair_bounds [expr {[info exists hold_repair_iterations] ? [list -max_iterations $hold_repair_iterations] : {}}]

# Repair setup where it fails and hold below the margin, at every corner
# Setup is repaired by sizing, threshold and pin swaps alone. Rebuffering reads the routed
# nets' guides and stopped with RSZ-0074 on a net whose guide reached one pin of two.
# A level's settings may ask for margins on the slew and capacitance limits, since nets that
# the repair leaves alone keep their extracted values while the new ones are estimated.
set design_repair_margins [expr {[info exists eco_design_margins] ? $eco_design_margins : {}}]
repair_design {*}$design_repair_margins
if {$repair_setup} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal {*}$setup_repair_bounds
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$hold_repair_bounds
set_dont_use $hold_cells

# Legalize with the unchanged cells locked
# Locked cells stay where they are, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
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

# Find the changed cells and the nets on their pins
set added 0
set resized 0
set moved 0
set rewired 0
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set record [cell_record $inst]
  if {[dict exists $before $name]} {
    set old [dict get $before $name]
    dict unset before $name
    if {$old eq $record} {
      continue
    }
    if {[lindex $old 0] ne [lindex $record 0]} {
      incr resized
    } elseif {[lrange $old 1 2] ne [lrange $record 1 2]} {
      incr moved
    } else {
      # Only the pins whose net changed need new wires
      incr rewired
      foreach old_net [lindex $old 3] net [lindex $record 3] {
        if {$old_net ne $net} {
          dict set changed_nets $old_net 1
          dict set changed_nets $net 1
        }
      }
      continue
    }
    foreach net [lindex $old 3] {
      dict set changed_nets $net 1
    }
  } else {
    incr added
  }
  foreach net [lindex $record 3] {
    dict set changed_nets $net 1
  }
}
set removed [dict size $before]
foreach name [dict keys $before] {
  foreach net [lindex [dict get $before $name] 3] {
    dict set changed_nets $net 1
  }
}
set changed_cells [expr {$added + $resized + $moved + $rewired + $removed}]

# Drop supply nets and nets that the repair removed
set reroute {}
foreach name $input_nets {
  dict set changed_nets $name 1
}
dict unset changed_nets ""
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    lappend reroute $net
  }
}
puts "eco: $added cells added, $resized resized, $moved moved, $rewired rewired, $removed removed;\
  [llength $reroute] nets to reroute"

# Pass the routed database through when the repair changed nothing
if {$changed_cells == 0 && [llength $input_nets] == 0} {
  global_route -end_incremental
  file copy -force $build_dir/route.odb $build_dir/eco.odb
  write_eco_summary [list \
    "eco: repair changed no cell, eco.odb is a copy of route.odb" \
    [format "eco: setup %.1f ps, hold %.1f ps, hold margin %s ps" $setup_before $hold_before $hold_margin] \
    "eco: took [expr {[clock seconds] - $start_time}] s"]
  exit
}

# Reroute the changed nets
# Their old wires are destroyed first, because the router keeps a routed net's wires as they are.
# A level whose settings ask for it reroutes every signal net on its global routing guides.
set reroute_all [expr {[info exists eco_reroute_all] && $eco_reroute_all}]
if {$reroute_all} {
  set reroute {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend reroute $net
    }
  }
  puts "eco: every signal net is rerouted ([llength $reroute] nets), as the level's settings ask"
}
foreach net $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco.rpt
set drc_report $build_dir/reports/eco_drc.rpt
file delete -force $drc_report
# Count the router's markers and the nets that they name
proc route_markers {drc_report} {
  set markers 0
  set nets {}
  if {[file exists $drc_report] && [file size $drc_report] > 0} {
    set in [open $drc_report r]
    set text [read $in]
    close $in
    set markers [expr {max(1, [regexp -all -line {^\s*bbox = } $text])}]
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      dict set nets $name 1
    }
  }
  return [list $markers [dict keys $nets]]
}
detailed_route -output_drc $drc_report -verbose 1
lassign [route_markers $drc_report] markers marker_nets

# Route the nets at the markers again, from their guides
# On one run the router kept a single M2 spacing marker, between a net and a partition's edge,
# through all its rounds. Destroying that net's wires and routing again lets the router take
# another way for it while every other net keeps its wires.
set route_retries [expr {[info exists eco_route_retries] ? $eco_route_retries : 2}]
for {set retry 1} {$markers > 0 && $retry <= $route_retries} {incr retry} {
  set destroyed 0
  foreach name $marker_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  if {$destroyed == 0} {
    break
  }
  puts "eco: $markers router violations left, routing $destroyed nets again ([join $marker_nets { }]), try $retry"
  file delete -force $drc_report
  detailed_route -output_drc $drc_report -verbose 1
  lassign [route_markers $drc_report] markers marker_nets
}
if {$markers > 0} {
  utl::error FLW 31 "detailed route left $markers violations, see $drc_report"
}

# Report antennas
# The ASAP7 technology LEF has no antenna rules, so this cannot find a violation.
check_antennas -report_file $build_dir/reports/eco_antennas.rpt

# Fill again and check the patched database
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supplies {VDD VSS}
if {![info exists signoff_checks_constraints]} {
  check_constrained
}

# Save before extraction
write_db $build_dir/eco.odb

# Report the repaired database on fresh parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/eco.spef
}
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage eco $path_groups
write_eco_summary [list \
  "eco: [expr {$added + $resized + $moved + $removed}] cells changed:\
    $added added, $resized resized, $moved moved, $removed removed, and $rewired on other nets" \
  "eco: [llength $reroute] nets rerouted, $markers router violations" \
  [format "eco: setup %.1f ps before, %.1f ps after (margin %s ps)" $setup_before [sta::worst_slack -max] $eco_setup_margin] \
  [format "eco: hold %.1f ps before, %.1f ps after (margin %s ps)" $hold_before [sta::worst_slack -min] $hold_margin] \
  "eco: took [expr {[clock seconds] - $start_time}] s"]
