# Top level power grid

source $::env(FLOW_DIR)/common/open.tcl
read_db $build_dir/floorplan.odb

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2, straps on M5 and M6, and M7 straps over the whole die
# The M7 straps are the top's supply pins and cross every partition, whose M6 straps they join.
# With M7 every 21.6 um, fed where the chip's straps cross it every 43.2 um, static drop read
# 3.7% at TT, worst at the east edge, which no M7 strap crossed; every 10.8 um it read 2.5%.
# The east edge also gets its own M5 pair, since the last regular pair stands 5.9 um inside it
# beside the pass-through's output buffers.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
set core [[ord::get_db_block] getCoreArea]
set east_offset [expr {([$core dx] - 780) / 1000.0}]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset $east_offset \
  -number_of_straps 1

# Feed both ends of every row beside an SRAM
# Rows in the channels between SRAMs end 1.8 to 2.1 um short of each bank, and the regular M5
# pairs fall anywhere across a channel, so a row end could stand 5 um from its nearest strap.
# On the last routed top the mclk tree buffers at such an end read 26.6 mV of static drop on
# VDD. With a pair inside each row end, a copy of that top read 11.1 mV on VDD and 11.0 mV on
# VSS, and an M5 pitch of 5.4 um without these pairs left VDD unchanged.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram7_2048x39 fakeram_256x64}} {
    continue
  }
  set box [$inst getBBox]
  foreach x [list [expr {[$box xMin] - 2500}] [expr {[$box xMax] + 2300}]] {
    add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 \
      -offset [expr {($x - [$core xMin]) / 1000.0}] -number_of_straps 1
  }
}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 5.4 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space the M6 to M7 cuts at 78 nm, because pdngen's default array breaks the V6 spacing rule
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# Join the SRAMs' M4 supply bars with M5 straps over each bank
define_pdn_grid -name srams -macro -cells {fakeram7_2048x39 fakeram_256x64} -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# Join the partitions' M6 straps from the M7 straps above them
# The halo keeps the core grid's M5 straps off each partition's edge. At 2.16 um, four rows, it
# ended exactly on the rail of the first full row above the south partitions, so pdngen put 19
# vias from that rail to M5 where a full row has 94, and sign-off's static drop read 5.11% on
# VDD there. At 2.025 um the straps cross that rail (97 vias), and on a copy of the routed top
# the drop read 2.93%.
define_pdn_grid -name partitions -macro -cells ashlar_port -voltage_domains CORE \
  -halo {2.025 2.025 2.025 2.025} -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $build_dir/pdn.odb
