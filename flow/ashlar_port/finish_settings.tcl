# Port partition settings after placement

# Clock tree
# LVT buffers, like the flops. BUFx12f drives the root across the 92 um height.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_gate_cell ICGx4_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 25

# Timing repair
# The hold margin covers the 4 to 6 ps that flat timing loses inside a partition, and the
# gap between the flow's estimate and extracted parasitics.
set setup_margin 20
set hold_margin 10

# ECO
# On extracted wires setup is repaired only where it fails, to keep the patch small.
set eco_setup_margin 0
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# The resizer counts its limit in instances. Hold buffers are held to 8% of cell area, which
# the stage report gives, so the instance count is left well above that.
set hold_buffer_percent 20

# Routing
set global_route_adjustment 0.25

# Fill
# Each threshold voltage has its own implant, so every row takes fillers of its own flavor.
set filler_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}
