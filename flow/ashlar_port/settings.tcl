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

# Timing report groups by interface, beside one group of register paths per clock
set path_groups {
  host_in   {-from {host_req_valid host_req_data* host_rsp_ready}}
  host_out  {-to {host_req_ready host_rsp_valid host_rsp_data*}}
  core_in   {-from {mrst_n port_id* lkp_credit core_ready lrsp_* inv_req inv_hash*}}
  core_out  {-to {lkp_valid lkp_hash* lkp_id* inv_ack}}
  scan_in   {-from {scan_en scan_in*}}
  scan_out  {-to {scan_out*}}
}
