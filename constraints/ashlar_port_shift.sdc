# Port partition, scan shift

# Clocks
# Both clock pins carry the scan clock in this mode, so mclk and pclk are timed together.
create_clock -name mclk -period 10000 [get_ports mclk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {mclk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {mclk pclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan on
# Tie scan_en high, so that every flop shifts through its scan input
set_case_analysis 1 [get_ports scan_en]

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
set_input_delay {*}$pclk_outside -max 2000 $host_inputs
set_input_delay {*}$pclk_outside -min 0 $host_inputs
set_output_delay {*}$pclk_outside -max 2000 $host_outputs
set_output_delay {*}$pclk_outside -min 0 $host_outputs

# Core side and scan ports
set core_inputs [get_ports {mrst_n port_id[*] lkp_credit core_ready lrsp_* inv_req inv_hash[*] scan_in[*]}]
set core_outputs [get_ports {lkp_valid lkp_hash[*] lkp_id[*] inv_ack scan_out[*]}]
set_input_delay {*}$mclk_outside -max 2000 $core_inputs
set_input_delay {*}$mclk_outside -min 0 $core_inputs
set_output_delay {*}$mclk_outside -max 2000 $core_outputs
set_output_delay {*}$mclk_outside -min 0 $core_outputs

# Host-link reset
# Bound the raw host_rst_n to one period and drop its hold check: it is asynchronous in
# every mode and reaches only the first stage of its synchronizer.
set_input_delay {*}$pclk_outside -max 2000 [get_ports host_rst_n]
set_input_delay {*}$pclk_outside -min 0 [get_ports host_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports host_rst_n]
set_false_path -hold -from [get_ports host_rst_n]

# Synchronizer first stages
set first_stages [get_pins {*stage_one*/D}]

# Bound the functional inputs of the first stages as in functional mode and drop their hold
# checks: they carry only the pclk-mclk crossings, which no shift cycle captures, because
# scan_en selects the scan input of every flop.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to $first_stages
set_max_delay 10000 -ignore_clock_latency -from [get_clocks mclk] -to $first_stages
set_false_path -hold -from [get_clocks pclk] -to $first_stages
set_false_path -hold -from [get_clocks mclk] -to $first_stages

# FIFO words
# Bound each FIFO word read as in functional mode and drop its hold check: the read data
# register captures only in functional operation, and shift moves it through its scan input.
set_max_delay 10000 -ignore_clock_latency -from [get_cells {u_ingress_fifo.memory*}] -to [get_pins {u_ingress_fifo.rd_data*/D}]
set_max_delay 10000 -ignore_clock_latency -from [get_cells {u_egress_fifo.memory*}] -to [get_pins {u_egress_fifo.rd_data*/D}]
set_false_path -hold -from [get_cells {u_ingress_fifo.memory*}] -to [get_pins {u_ingress_fifo.rd_data*/D}]
set_false_path -hold -from [get_cells {u_egress_fifo.memory*}] -to [get_pins {u_egress_fifo.rd_data*/D}]
