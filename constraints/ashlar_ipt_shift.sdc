# Translator top level, scan shift

# Scan clock
create_clock -name sclk -period 10000 [get_ports sclk]
set_clock_uncertainty -setup 30 [get_clocks sclk]
set_clock_uncertainty -hold 8 [get_clocks sclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM variation
# Derate the SRAMs by 10%, because their views are typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_2048x39}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_2048x39}]

# Select the scan clock
# Tie scan_mode high, so that every clock mux passes sclk and all flops shift on one clock.
set_case_analysis 1 [get_ports scan_mode]

# Hold scan on
if {![info exists ::scan_enable_free]} {
  # Tie scan_en high, so that every flop shifts through its scan input
  set_case_analysis 1 [get_ports scan_en]
}

# Reserved response bits
# The partition drives host response bits 28 and 27 low (reserved, always 0), and its timing
# view has no arc for them. Mark its pins constant, so that these top outputs are not taken
# as unconstrained endpoints.
set_case_analysis 0 [get_pins {u_port*/host_rsp_data[27] u_port*/host_rsp_data[28]}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set sclk_outside [at_mean_arrival sclk]

# Data and scan ports
set shift_inputs [get_ports {host*_req_valid host*_req_data[*] host*_rsp_ready dram_in_* ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[*]}]
set_input_delay {*}$sclk_outside -max 2000 $shift_inputs
set_input_delay {*}$sclk_outside -min 0 $shift_inputs
set_output_delay {*}$sclk_outside -max 2000 [all_outputs]
set_output_delay {*}$sclk_outside -min 0 [all_outputs]

# Scan enable in the flow
if {[info exists ::scan_enable_free]} {
  set_input_delay {*}$sclk_outside -max 2000 [get_ports scan_en]
  set_input_delay {*}$sclk_outside -min 0 [get_ports scan_en]
}

# Asynchronous resets
# Bound mrst_n and each host-link reset to one period and drop their hold checks: they are
# asynchronous in every mode and reach only the first stages of their synchronizers.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {mrst_n host*_rst_n}]
set_false_path -hold -from [get_ports {mrst_n host*_rst_n}]
