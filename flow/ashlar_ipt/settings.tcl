# Top level settings

# Partition views come from the partition's build, or from PORT_VIEWS for a trial
set port_views [expr {[info exists ::env(PORT_VIEWS)] ? $::env(PORT_VIEWS) : "build/ashlar_port"}]

set macro_lefs [list \
  $::env(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef \
  $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
  $port_views/ashlar_port.lef]

# The SRAMs have a typical view only, so every corner reads it
set macro_libs [list \
  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib \
  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
  $port_views/ashlar_port_%CORNER%.lib]

# Routing layers
set min_routing_layer M2
set max_routing_layer M7

# Placement
# At a target density of 0.60 the strips beside the band filled to it with the response
# network's cells, and routed, the strip under the band carried M4 on 80 to 90% of its tracks,
# where nets ran three to seven times their box. At 0.45 those cells spread into the band's
# channels, and global routing of the same flow read setup -94 ps at SS against -148 ps, in 14
# rounds of overflow removal against 19, for 6% more wire.
set place_density 0.45

# Test controls left free for design repair
# The clock muxes' scan-clock and scan-mode inputs are constant in the functional mode that the
# flow times, so repair_design skipped their two nets, each about 890 um long to the ten muxes
# (slew up to 3.1 ns at SS). In shift mode the late scan clock at the far pclk muxes then missed
# hold at the partitions' scan inputs by 146 ps.
set design_repair_free_ports {scan_mode}

# Scan chains of the top's own flops, mclk first, then fclk behind one lockup latch
set scan_chains 8
set scan_domains {mclk fclk}
set scan_cell_vt L
set synchronizer_first_stage {*stage_one*}

# Timing report groups beyond the clocks
set path_groups {crossbar_hop anchor_address inverted_read anchor_read from_partitions to_partitions}
