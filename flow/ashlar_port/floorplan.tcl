# Port partition floorplan

source $::env(FLOW_DIR)/common/open.tcl

# Read technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Read the netlist
read_verilog $build_dir/synth.v
link_design ashlar_port
source $flow_dir/common/constraints.tcl

# Size the core from the trial synthesis
# With 48 victim entries synthesis gives 2,660 um2 of cells and 4,481 flops. Each DFFHQNx1
# grows by 0.073 um2 as an SDFHx1 (327 um2 in all), and the clock tree and repair add about
# 15%, so 3,435 um2 at 58% needs 5,920 um2 of core. The core keeps the plan's aspect of about
# 0.72 (65.34 x 90.72 um, 1,210 sites by 336 rows), with four rows of margin for the pins.
set core_width 65.340
set core_height 90.720
set margin 1.080
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Report the projected utilization of this netlist
set cell_area 0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}
set projected [expr {($cell_area + $flops * 0.0729) * 1.15 / ($core_width * $core_height)}]
puts [format "floorplan: %.0f um2 of cells, %d flops, %.1f%% projected utilization" $cell_area $flops [expr {100 * $projected}]]

# Put host-side pins on the outer (north) edge and core-side pins on the inner edge
# Chains start among the pclk flops beside the host link and end among the mclk flops,
# so scan inputs sit with the host pins and scan outputs with the core pins.
set host_pins [get_ports {pclk host_rst_n host_req_* host_rsp_* scan_in*}]
set core_pins [get_ports {mclk mrst_n port_id* scan_en scan_out* lkp_* lrsp_* inv_* core_ready}]
set_io_pin_constraint -pin_names $host_pins -region top:*
set_io_pin_constraint -pin_names $core_pins -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Insert well taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

# Spread the tie cell fanout
foreach {tie_cell tie_port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set tie_library [get_name [get_property [lindex [get_lib_cells */$tie_cell] 0] library]]
  repair_tie_fanout -separation 5 $tie_library/$tie_cell/$tie_port
}

# Check the floorplan
check_macros
check_constrained
write_db $build_dir/floorplan.odb
