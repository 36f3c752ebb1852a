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
set place_density 0.60

# Scan chains of the top's own flops, mclk first, then fclk behind one lockup latch
set scan_chains 8
set scan_domains {mclk fclk}
set scan_cell_vt L
set synchronizer_first_stage {*stage_one*}

# Timing report groups beyond the clocks
set path_groups {crossbar_hop anchor_address inverted_read anchor_read from_partitions to_partitions}
