# Top level placement with scan

source $::env(FLOW_DIR)/common/open.tcl
read_db $build_dir/pdn.odb
source $flow_dir/common/constraints.tcl
source $flow_dir/common/scan.tcl

# Check the incoming grid and macros
check_macros
check_supplies {VDD VSS}

# Define the path groups
source $flow_dir/ashlar_ipt/groups.tcl

# Swap in scan flops before placement, so that their size is placed
# Only the top's own chains end at scan_out[7:0]; the others come from the partitions' pins.
scan_swap scan_en {scan_out\[[0-7]\]}

# Give the inferred clock gates scan_en as their test enable
source $flow_dir/ashlar_ipt/clock_gates.tcl

# Remove synthesis buffers
remove_buffers

# Spread the tie cell fanout
# The ties are split here rather than in the floorplan, so that the grid check there
# sees no unplaced cell off the rows.
foreach {tie_cell tie_port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set tie_library [get_name [get_property [lindex [get_lib_cells */$tie_cell] 0] library]]
  repair_tie_fanout -separation 5 $tie_library/$tie_cell/$tie_port
}
estimate_parasitics -placement

# Keep global placement out of the channels between neighbouring partitions
# Each row of four partitions leaves three channels of about 11.5 by 93 um, which no pin of the
# top needs: each host link's pins lie on the die edge beside its own partition. At a density
# of 0.45 the placer spread 7,682 cells (13% of the top's) into them, far down from the band,
# and their nets could leave only through the channel's mouth: on the routed top, nets of the
# crossbar's grant logic there ran 252 to 278 um for a box of 90 um, and setup at SS read
# -345 ps before the ECO. Soft blockages keep global placement out, while legalization and the
# later repairs may still put a buffer there.
set block [ord::get_db_block]
set channel_blockages 0
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ashlar_port"} {
    lappend partition_boxes [$inst getBBox]
  }
}
foreach box $partition_boxes {
  set nearest ""
  foreach other $partition_boxes {
    if {[$other yMin] != [$box yMin] || [$other xMin] <= [$box xMax]} {
      continue
    }
    if {$nearest eq "" || [$other xMin] < [$nearest xMin]} {
      set nearest $other
    }
  }
  if {$nearest ne ""} {
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [$nearest xMin] [$box yMax]]
    $blockage setSoft
    incr channel_blockages
  }
}
if {$channel_blockages != 6} {
  utl::error FLW 50 "found $channel_blockages channels between partitions, not 6"
}
puts "place: soft placement blockages over the $channel_blockages channels between partitions"

# Hold each pclk mux beside its partition's pclk pin for global placement
# The edge strips are blocked below, and the muxes belong in them.
set core [$block getCoreArea]
set held_muxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ashlar_port"} {
    continue
  }
  set pin [$inst findITerm pclk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set mux [[[$pin getNet] getFirstOutput] getInst]
  if {$pin_y < ([$core yMin] + [$core yMax]) / 2} {
    set mux_y [expr {[$core yMin] + 3000}]
  } else {
    set mux_y [expr {[$core yMax] - 4000}]
  }
  $mux setLocation [expr {round($pin_x)}] $mux_y
  $mux setPlacementStatus FIRM
  lappend held_muxes $mux
}

# Keep global placement out of the strips between the partition rows and the die edge
# Global placement put 1,297 cells below the south row, among them the input queues and arrival
# registers of ports 5 and 6 (342 flops), up to 100 um from their partitions' core pins and about
# 280 um from the request router. Port buffering and legalization still put the port buffers there.
set south_top [$core yMax]
set north_bottom [$core yMin]
foreach box $partition_boxes {
  if {[$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
    set south_top [expr {min($south_top, [$box yMin])}]
  } else {
    set north_bottom [expr {max($north_bottom, [$box yMax])}]
  }
}
foreach {y_min y_max} [list [$core yMin] $south_top $north_bottom [$core yMax]] {
  set blockage [odb::dbBlockage_create $block [$core xMin] $y_min [$core xMax] $y_max]
  $blockage setSoft
}
puts "place: soft placement blockages over both edge strips, [llength $held_muxes] pclk muxes held"

# Place globally, driven by timing
# Routability mode is left off: with the partitions open only on M7, its estimate counted
# over a third of all tiles as overflowed and its five rounds changed nothing.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
write_db $build_dir/global_place.odb
foreach mux $held_muxes {
  $mux setPlacementStatus PLACED
}

# Stitch the chains by location
scan_stitch $scan_chains $scan_domains scan_in scan_out $synchronizer_first_stage $scan_cell_vt
global_connect

# Buffer the ports and repair slew, capacitance and fanout, with the test controls free
buffer_ports
estimate_parasitics -placement
foreach port $design_repair_free_ports {
  unset_case_analysis [get_ports $port]
}
repair_design
foreach port $design_repair_free_ports {
  set_case_analysis 0 [get_ports $port]
}

# Repair setup with ideal clocks
repair_timing -setup -setup_margin 20 -skip_last_gasp

# Legalize, and connect the supplies of the cells that repair added
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
check_macros
check_supplies {VDD VSS}

write_db $build_dir/place.odb
write_verilog $build_dir/place.v
source $flow_dir/ashlar_ipt/report.tcl
