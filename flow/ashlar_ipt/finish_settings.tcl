# Top level settings after placement

# Clock tree
# The tree builder's H-tree is binary, so every level costs a buffer of about 35 ps. Large
# leaf clusters on strong buffers keep 9,600 registers to eight levels.
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_gate_cell ICGx4_ASAP7_75t_L
set clock_cluster_size 40
set clock_cluster_diameter 60

# The SRAM clock pins leave the tree builder's macro tree and join the register tree
set sram_masters {fakeram7_2048x39 fakeram_256x64}
set sram_clock_pin clk

set clock_ports {mclk fclk pclk0 pclk1 pclk2 pclk3 pclk4 pclk5 pclk6 pclk7}

# Clock muxes behind each pin, upsized from the AO21x1 that synthesis picks
set clock_mux_nets {mclk_selected fclk_selected u_pclk*_mux.clk_out}
set clock_mux_cell AO21x2_ASAP7_75t_L

# mclk and fclk are balanced as one group. The second clock gets buffers at its root
# until its mean register arrival is within the tolerance (ps) of the first's.
set clock_group {mclk fclk}
set clock_group_roots {fclk fclk_selected}
set clock_balance_cell BUFx4_ASAP7_75t_L
set clock_balance_tolerance 10
set clock_balance_limit 40

# Timing repair
# The hold margin covers the gap between the flow's estimate and extracted parasitics.
set setup_margin 20

# Leave setup as the tree leaves it
# After the tree 7,234 endpoints failed setup by up to 263 ps, and repair_timing spent over five
# minutes on its first endpoint, unbounded and with -repair_tns 0 alike. Setup is recorded, not
# repaired, at this level until the tree's spread is brought down.
set repair_setup_after_tree 0
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 20

# ECO
set eco_setup_margin 0

# Routing
set global_route_adjustment 0.25

# Fill
set filler_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}

# Stage reports
# The shared stage scripts call report_stage; the top reports its own cells and path groups.
proc report_stage {stage path_groups} {
  set ::env(REPORT_STAGE) $stage
  uplevel #0 {
    source $flow_dir/ashlar_ipt/groups.tcl
    source $flow_dir/ashlar_ipt/report.tcl
  }
}
