# Port partition settings

set macro_lefs {}
set macro_libs {}

# Routing layers
set min_routing_layer M2
set max_routing_layer M6

# Placement
set place_density 0.70

# Scan chains run pin to pin, pclk flops first
set scan_chains 4
set scan_domains {pclk mclk}
set scan_cell_vt L
set synchronizer_first_stage {*stage_one*}

# Timing report groups beyond the clocks
set path_groups {}
