# Top level floorplan

source $::env(FLOW_DIR)/common/open.tcl

# Read technology, cells and macros
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

# Read the netlist
read_verilog $build_dir/synth.v
link_design ashlar_ipt
source $flow_dir/common/constraints.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Snap a length in um to the placement grid
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Return the width and height in um of a master
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Return a level's instances of one master, ordered by their index
proc instances_of {master_name index_pattern} {
  set keyed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    regexp $index_pattern [$inst getName] -> index
    lappend keyed [list $index $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# Place and fix a macro at a lower-left corner in um
proc fix_macro {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-44s %-4s at (%7.2f, %7.2f)" [$inst getName] $orientation $x $y]
}

# Measure the macros
lassign [master_size ashlar_port] port_width port_height
lassign [master_size fakeram7_2048x39] bank_width bank_height
lassign [master_size fakeram_256x64] anchor_width anchor_height
set ports [instances_of ashlar_port {u_port(\d+)}]
set inverted [instances_of fakeram7_2048x39 {g_inverted\\?\[(\d+)}]
set anchors [instances_of fakeram_256x64 {g_anchor\\?\[(\d+)}]

# Derive the outline
# The band holds four pairs of inverted banks and the anchor group, 12 um apart, with a logic
# strip on each side. Each pair and the anchor group have a 12 um channel between pin edges.
# The die height is the band, two partition rows 12 um from it, and a strip at each edge
# for the host pins' buffers and the pclk muxes.
set row_height 0.270
set site_width 0.054
# Channels sit a little under 12 um, because each macro's position snaps to the nearest site
# and the gaps came out up to 0.05 um wider than the nominal 12 um.
set channel 11.9
set side_strip 10.5
set edge_strip 11.0
set band_height 180.0
set pair_width [expr {2 * $bank_width + $channel}]
set anchor_group_width [expr {2 * $anchor_width + $channel}]
set band_width [expr {4 * $pair_width + $anchor_group_width + 4 * $channel}]
set die_width [snap [expr {$band_width + 2 * $side_strip}] $site_width]
set die_height [snap [expr {2 * ($edge_strip + $port_height + $channel) + $band_height}] $row_height]
set row_width [expr {4 * $port_width + 3 * $channel}]
if {$row_width > $die_width} {
  error "floorplan: partition row of $row_width um is wider than the die ($die_width um)"
}
puts [format "floorplan: die %.2f x %.2f um, band %.2f x %.2f um, partition %.2f x %.2f um" \
        $die_width $die_height $band_width $band_height $port_width $port_height]

# Keep the core on the die, with one site row of margin for the pins
set margin 1.080
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the partition rows
# The north row stands upright with host pins on its north edge. The south row is mirrored
# about the x axis, so its host pins face the south edge and its core pins the band.
# Each partition's x origin is a multiple of the site width and of the M5 pitch, so that the
# pins, which the partition's own flow put on its M5 tracks, fall on the top's M5 tracks as
# well. Placed on the site grid alone, three of the four columns stood 12 to 30 nm off the
# tracks, and detailed routing found no access point for six partitions' core_ready pins
# (DRT-0073). The column pitch is the largest multiple of that grid that keeps the channel
# within the nominal one.
set m5_pitch [[[$db getTech] findLayer M5] getPitch]
set site_dbu [expr {round($site_width * $dbu)}]
set macro_grid_dbu $site_dbu
while {$macro_grid_dbu % $m5_pitch != 0} {
  incr macro_grid_dbu $site_dbu
}
set macro_grid [expr {double($macro_grid_dbu) / $dbu}]
set column_pitch [expr {floor(($port_width + $channel) / $macro_grid) * $macro_grid}]
set row_width [expr {4 * $port_width + 3 * ($column_pitch - $port_width)}]
set row_x [expr {floor(($die_width - $row_width) / 2 / $macro_grid) * $macro_grid}]
set north_y [snap [expr {$die_height - $edge_strip - $port_height}] $row_height]
set south_y [snap $edge_strip $row_height]
puts [format "floorplan: partitions on a %.3f um grid, column pitch %.3f um, channel %.3f um" \
        $macro_grid $column_pitch [expr {$column_pitch - $port_width}]]
for {set index 0} {$index < 8} {incr index} {
  set column [expr {$index % 4}]
  set x [expr {$row_x + $column * $column_pitch}]
  if {$index < 4} {
    fix_macro [lindex $ports $index] $x $north_y R0
  } else {
    fix_macro [lindex $ports $index] $x $south_y MX
  }
}

# Place the band, west to east
# Bank 2m is mirrored (MY, pins east) and bank 2m+1 upright (R0, pins west), so both pin edges
# face the channel between them. The west anchor column is mirrored, the east column upright,
# both facing the hub of the request router and the credit pool.
set band_y [expr {$south_y + $port_height + $channel}]

# Each SRAM's y origin is on the row grid and puts its pins' centres on M4 tracks
# The pins are 24 nm squares on M4 at the pin edge, inside the macro's M4 obstruction. With the
# origin on the row grid alone, the M4 tracks passed 6 to 24 nm off the pins' centres (DRT-0419
# on every bank, DRT-0418 where no track crossed a pin at all), and detailed routing stopped in
# its first round on pins of inverted banks 1 and 3 and anchor banks 0 to 3 (DRT-0255).
set m4_layer [[$db getTech] findLayer M4]
lassign [[$block findTrackGrid $m4_layer] getGridPatternY 0] m4_origin m4_count m4_pitch
set row_dbu [expr {round($row_height * $dbu)}]
# Return the offset, modulo the M4 pitch, of every signal pin centre of a master from its origin
proc pin_track_offset {master_name} {
  global m4_pitch
  set master [[ord::get_db] findMaster $master_name]
  set offsets {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$mterm getBBox]
    dict set offsets [expr {(([$box yMin] + [$box yMax]) / 2) % $m4_pitch}] 1
  }
  if {[dict size $offsets] != 1} {
    utl::error FLW 40 "pins of $master_name lie at [dict size $offsets] offsets from the M4 pitch"
  }
  return [lindex [dict keys $offsets] 0]
}
# Return the y (um) nearest to a given one, or the first at or above it, on the row grid with the
# master's pin centres on M4 tracks
proc y_on_tracks {y master_name {mode nearest}} {
  global dbu row_dbu m4_origin m4_pitch
  set offset [pin_track_offset $master_name]
  set base [expr {$mode eq "nearest" ? round($y * $dbu / $row_dbu) : int(ceil($y * $dbu / $row_dbu - 1e-9))}]
  for {set step 0} {$step < 2 * $m4_pitch} {incr step} {
    foreach row [expr {$mode eq "nearest" ? [list [expr {$base - $step}] [expr {$base + $step}]] : [list [expr {$base + $step}]]}] {
      if {(($row * $row_dbu + $offset - $m4_origin) % $m4_pitch + $m4_pitch) % $m4_pitch == 0} {
        return [expr {double($row * $row_dbu) / $dbu}]
      }
    }
  }
  utl::error FLW 41 "no row puts the pins of $master_name on M4 tracks"
}
set bank_y [y_on_tracks [expr {$band_y + ($band_height - $bank_height) / 2}] fakeram7_2048x39]
set anchor_gap 1.080
set anchor_stack [expr {4 * $anchor_height + 3 * $anchor_gap}]
set anchor_y [y_on_tracks [expr {$band_y + ($band_height - $anchor_stack) / 2}] fakeram_256x64]
# Each SRAM's x origin is on the same grid as the partitions' (0.432 um), so that an M5 track
# crosses its pins in either orientation, through the centre where it is upright. This grid
# alone did not cure DRT-0255: the M4 tracks through the pins' centres did (see above). M3 lies
# under the macro's obstruction and gives no access. Each macro stands at the last grid
# point that keeps its channel within 12 um, so channels come out between 11.57 and 12 um.
set max_channel 12.0
proc next_on_grid {x} {
  global macro_grid
  return [expr {floor($x / $macro_grid + 1e-9) * $macro_grid}]
}
set x [next_on_grid [expr {($die_width - $band_width) / 2}]]
set pair 0
foreach group {pair pair anchor pair pair} {
  if {$group eq "pair"} {
    fix_macro [lindex $inverted [expr {2 * $pair}]] $x $bank_y MY
    set east_x [next_on_grid [expr {$x + $bank_width + $max_channel}]]
    fix_macro [lindex $inverted [expr {2 * $pair + 1}]] $east_x $bank_y R0
    set x [next_on_grid [expr {$east_x + $bank_width + $max_channel}]]
    incr pair
  } else {
    set hub_x [next_on_grid [expr {$x + $anchor_width + $max_channel}]]
    set y $anchor_y
    for {set level 0} {$level < 4} {incr level} {
      fix_macro [lindex $anchors $level] $x $y MY
      fix_macro [lindex $anchors [expr {$level + 4}]] $hub_x $y R0
      set y [y_on_tracks [expr {$y + $anchor_height + $anchor_gap}] fakeram_256x64 up]
    }
    set x [next_on_grid [expr {$hub_x + $anchor_width + $max_channel}]]
  }
}

# Check that every SRAM pin centre lies on an M4 track and that an M5 track crosses each pin
set off_track 0
lassign [[$block findTrackGrid [[$db getTech] findLayer M5]] getGridPatternX 0] m5_origin m5_count m5_pitch
foreach inst [concat $inverted $anchors] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set first_track [expr {$m5_origin + int(ceil(double([$box xMin] - $m5_origin) / $m5_pitch)) * $m5_pitch}]
    set m5_crossed [expr {$first_track <= [$box xMax]}]
    if {(($centre_y - $m4_origin) % $m4_pitch) != 0 || !$m5_crossed} {
      incr off_track
    }
  }
}
if {$off_track > 0} {
  utl::error FLW 42 "$off_track SRAM pins have their centre off the M4 tracks or no M5 track through them"
}
puts "floorplan: every SRAM pin centre is on an M4 track, with an M5 track through the pin"

# Cut rows under macros with a halo around each
# The 1.08 um halo keeps cells off the SRAM pin edges and the partitions' pin rows, so that
# every pin keeps its access. A wider blockage around a partition would cover the end caps
# that tapcell puts on the cut rows.
cut_rows -halo_width_x 1.08 -halo_width_y 1.08

# Set routing layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Place pins by interface
# Each host link's pins lie on the die edge beside its partition's host edge. The AHB-Lite
# slave and the pass-through input are on the west edge, the pass-through output on the east.
set band_top [expr {$band_y + $band_height}]
for {set index 0} {$index < 8} {incr index} {
  set box [[lindex $ports $index] getBBox]
  set from [expr {double([$box xMin]) / $dbu + 1.0}]
  set to [expr {double([$box xMax]) / $dbu - 1.0}]
  set edge [expr {$index < 4 ? "top" : "bottom"}]
  set chain [expr {8 + 4 * $index}]
  set names [get_ports [list pclk$index host${index}_* \
    "scan_in\[$chain\]" "scan_in\[[expr {$chain + 1}]\]" "scan_in\[[expr {$chain + 2}]\]" "scan_in\[[expr {$chain + 3}]\]" \
    "scan_out\[$chain\]" "scan_out\[[expr {$chain + 1}]\]" "scan_out\[[expr {$chain + 2}]\]" "scan_out\[[expr {$chain + 3}]\]"]]
  set_io_pin_constraint -pin_names $names -region $edge:$from-$to
}
set_io_pin_constraint -pin_names [get_ports {dram_in_*}] -region left:[expr {$band_y + 50}]-$band_top
set_io_pin_constraint -pin_names [get_ports {ahb_* mclk fclk sclk mrst_n scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}] \
  -region left:$band_y-[expr {$band_y + 50}]
set_io_pin_constraint -pin_names [get_ports {dram_out_*}] -region right:$band_y-$band_top
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Insert well taps and end caps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_$scan_cell_vt \
  -endcap_master TAPCELL_ASAP7_75t_$scan_cell_vt

# Report the channels and the projected utilization
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + double([$box dx]) * [$box dy] / 1e6}]
}
puts [format "floorplan: %.0f um2 of cells, %d flops, %.0f um2 of rows, %.1f%% projected utilization" \
        $cell_area $flops $free_area [expr {100 * ($cell_area + $flops * 0.0729) * 1.15 / $free_area}]]

write_db $build_dir/floorplan.odb
