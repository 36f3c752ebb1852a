# Port partition, functional mode

# Clocks
create_clock -name mclk -period 1000 [get_ports mclk]
create_clock -name pclk -period 1000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {mclk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {mclk pclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan off
# The flow's variant sets scan_enable_free and leaves scan_en to toggle, because OpenSTA passes
# no edge through a clock gate whose test enable is held at 1 and shift hold would go unrepaired.
if {![info exists ::scan_enable_free]} {
  # Tie scan_en low, as functional operation does
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
# A partition's timing view is written with ::timing_view set and no drivers, because
# write_timing_model would count the clock port's driver into every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set mclk_outside [at_mean_arrival mclk]
set pclk_outside [at_mean_arrival pclk]

# Host link request and response
set host_inputs [get_ports {host_req_valid host_req_data[*] host_rsp_ready}]
set host_outputs [get_ports {host_req_ready host_rsp_valid host_rsp_data[*]}]
set_input_delay {*}$pclk_outside -max 450 $host_inputs
set_input_delay {*}$pclk_outside -min 0 $host_inputs
set_output_delay {*}$pclk_outside -max 450 $host_outputs
set_output_delay {*}$pclk_outside -min 0 $host_outputs

# Core side
# Every core-side port is registered on both sides, with the top's register beside the
# partition, so the 1000 ps period is split evenly. The top's 500 ps hold its clock-to-output
# (about 60 ps at SS), the channel wire (about 50 ps) and the 100 ps of mclk skew allowed across
# the levels. The partition's 470 ps after uncertainty cover about 100 um of wire to its flop.
# The strap port_id is constant at the top and is timed here like the other core inputs.
set core_inputs [get_ports {mrst_n port_id[*] lkp_credit core_ready lrsp_* inv_req inv_hash[*]}]
set core_outputs [get_ports {lkp_valid lkp_hash[*] lkp_id[*] inv_ack}]
set_input_delay {*}$mclk_outside -max 500 $core_inputs
set_input_delay {*}$mclk_outside -min 0 $core_inputs
set_output_delay {*}$mclk_outside -max 500 $core_outputs
set_output_delay {*}$mclk_outside -min 0 $core_outputs

# Scan ports in the flow
# scan_en switches only between shift and capture, at the 10 ns scan clock, so the flow gives
# it the shift budget: 2.0 ns of input delay and ten mclk periods to every flop and clock gate.
if {[info exists ::scan_enable_free]} {
  set_input_delay {*}$mclk_outside -max 500 [get_ports {scan_in[*]}]
  set_input_delay {*}$mclk_outside -min 0 [get_ports {scan_in[*]}]
  set_input_delay {*}$mclk_outside -max 2000 [get_ports scan_en]
  set_input_delay {*}$mclk_outside -min 0 [get_ports scan_en]
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
} else {
  # Tie the scan inputs low: functional operation ignores them, and shift mode times the chains
  set_case_analysis 0 [get_ports {scan_in[*]}]
}

# Scan outputs
# Time the chain ends on mclk, where every chain ends, with the core side's budget.
set_output_delay {*}$mclk_outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$mclk_outside -min 0 [get_ports {scan_out[*]}]

# Host-link reset
# Bound the raw host_rst_n to one pclk period and drop its hold check: it is asserted
# asynchronously and reaches only the first stage of its synchronizer.
set_input_delay {*}$pclk_outside -max 450 [get_ports host_rst_n]
set_input_delay {*}$pclk_outside -min 0 [get_ports host_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports host_rst_n]
set_false_path -hold -from [get_ports host_rst_n]

# Synchronizer first stages
set first_stages [get_pins {*stage_one*/D}]

# Bound each synchronizer's first stage to one period and drop its hold check: pointers and
# handshakes are Gray-coded or held levels, sampled asynchronously and resolved by the second stage.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to $first_stages
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mclk] -to $first_stages
set_false_path -hold -from [get_clocks pclk] -to $first_stages
set_false_path -hold -from [get_clocks mclk] -to $first_stages

# FIFO words
# Bound each FIFO word read to one period and drop its hold check: a word is written a full
# synchronizer delay before its pointer reaches the read side, so it is stable when read.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_ingress_fifo.memory*}] -to [get_pins {u_ingress_fifo.rd_data*/D}]
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_egress_fifo.memory*}] -to [get_pins {u_egress_fifo.rd_data*/D}]
set_false_path -hold -from [get_cells {u_ingress_fifo.memory*}] -to [get_pins {u_ingress_fifo.rd_data*/D}]
set_false_path -hold -from [get_cells {u_egress_fifo.memory*}] -to [get_pins {u_egress_fifo.rd_data*/D}]
