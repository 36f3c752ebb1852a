# Translator top level, functional mode

# Clocks
# mclk and fclk come from one PLL at 1:2 and are timed both ways without exception.
create_clock -name mclk -period 1000 [get_ports mclk]
create_clock -name fclk -period 2000 [get_ports fclk]
for {set port 0} {$port < 8} {incr port} {
  create_clock -name pclk$port -period 1000 [get_ports pclk$port]
}
set_clock_uncertainty -setup 30 [get_clocks {mclk pclk*}]
set_clock_uncertainty -setup 60 [get_clocks fclk]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM variation
# Derate the SRAMs by 10%, because their views are typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_2048x39}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_2048x39}]

# Select the functional clocks
# Tie scan_mode low, so that every clock mux passes its functional clock.
set_case_analysis 0 [get_ports scan_mode]

# Hold scan off
# The flow's variant sets scan_enable_free and leaves scan_en to toggle, because OpenSTA passes
# no edge through a clock gate whose test enable is held at 1 and shift hold would go unrepaired.
if {![info exists ::scan_enable_free]} {
  # Tie scan_en low, as functional operation does
  set_case_analysis 0 [get_ports scan_en]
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

# Host links
# Flat, the partitions' pclk registers are the only sinks of pclk, and at_mean_arrival finds
# them. Through its timing view a partition hides them, so the budgets count from its pclk pin,
# and the mean insertion behind that pin comes from the table written with the view, in the
# folder of the Liberty file that was read, whichever run reads it. The input setup and output
# hold budgets then count from the registers' mean arrival, as flat. Input hold and output setup
# stay counted from the pin, which is earlier and so stricter, because sign-off takes a port
# delay as written against the pin of a view.
proc partition_insertion {pin} {
  set slew [get_property $pin slew_max_rise]
  set largest 0.0
  foreach cell [get_lib_cells */ashlar_port] {
    if {![regexp {^ashlar_port_(\w+)/} [get_full_name $cell] -> corner]} {
      error "no corner in the name of the partition's view [get_full_name $cell]"
    }
    set view [get_property [get_libs ashlar_port_$corner] filename]
    source [file join [file dirname $view] ashlar_port_${corner}_insertion.tcl]
    set table [dict get $::clock_insertion ashlar_port $corner pclk]
    set insertion [lindex $table end]
    for {set index 2} {$index < [llength $table]} {incr index 2} {
      lassign [lrange $table [expr {$index - 2}] [expr {$index + 1}]] low low_time high high_time
      if {$slew <= $high} {
        set insertion [expr {$low_time + ($high_time - $low_time) * max(0.0, $slew - $low) / ($high - $low)}]
        break
      }
    }
    set largest [expr {max($largest, $insertion)}]
  }
  return $largest
}

set mclk_outside [at_mean_arrival mclk]
for {set port 0} {$port < 8} {incr port} {
  set host_inputs [get_ports "host${port}_req_valid host${port}_req_data[*] host${port}_rsp_ready"]
  set host_outputs [get_ports "host${port}_req_ready host${port}_rsp_valid host${port}_rsp_data[*]"]
  if {[get_property [get_cells u_port$port] is_hierarchical] || [llength $mclk_outside] < 4} {
    set pclk_outside [at_mean_arrival pclk$port]
    set_input_delay {*}$pclk_outside -max 450 $host_inputs
    set_input_delay {*}$pclk_outside -min 0 $host_inputs
    set_output_delay {*}$pclk_outside -max 450 $host_outputs
    set_output_delay {*}$pclk_outside -min 0 $host_outputs
  } else {
    set pin [get_pins u_port$port/pclk]
    set insertion [partition_insertion $pin]
    set_input_delay -clock pclk$port -reference_pin $pin -max [expr {450 + $insertion}] $host_inputs
    set_input_delay -clock pclk$port -reference_pin $pin -min 0 $host_inputs
    set_output_delay -clock pclk$port -reference_pin $pin -max 450 $host_outputs
    set_output_delay -clock pclk$port -reference_pin $pin -min [expr {-$insertion}] $host_outputs
  }
}

# DRAM read-return pass-through
set pass_inputs [get_ports {dram_in_valid dram_in_data[*]}]
set pass_outputs [get_ports {dram_out_valid dram_out_data[*]}]
set_input_delay {*}$mclk_outside -max 550 $pass_inputs
set_input_delay {*}$mclk_outside -min 0 $pass_inputs
set_output_delay {*}$mclk_outside -max 550 $pass_outputs
set_output_delay {*}$mclk_outside -min 0 $pass_outputs

# AHB-Lite slave
# ahb_hresetn is released in step with fclk, as AHB-Lite defines, so it is timed with the bus.
set fclk_outside [at_mean_arrival fclk]
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fclk_outside -max 1000 $ahb_inputs
set_input_delay {*}$fclk_outside -min 0 $ahb_inputs
set_output_delay {*}$fclk_outside -max 900 $ahb_outputs
set_output_delay {*}$fclk_outside -min 0 $ahb_outputs

# Scan ports in the flow
if {[info exists ::scan_enable_free]} {
  # Time the input of each partition's chain 0, whose first flops run on pclk, against that pclk
  set pclk_chain_inputs {}
  for {set port 0} {$port < 8} {incr port} {
    set chain_input [get_ports "scan_in\[[expr {8 + 4 * $port}]\]"]
    lappend pclk_chain_inputs [get_full_name $chain_input]
    set_input_delay -clock pclk$port -max 500 $chain_input
    set_input_delay -clock pclk$port -min 0 $chain_input
  }
  set mclk_scan_inputs [get_ports scan_en]
  foreach scan_input [get_ports {scan_in[*]}] {
    if {[get_full_name $scan_input] ni $pclk_chain_inputs} {
      lappend mclk_scan_inputs $scan_input
    }
  }
  set_input_delay {*}$mclk_outside -max 500 $mclk_scan_inputs
  set_input_delay {*}$mclk_outside -min 0 $mclk_scan_inputs

  # Give scan_en ten cycles: the tester changes it only between shift and capture, at least
  # one sclk period apart, and sign-off holds it constant in both modes. In one mclk cycle its
  # 9,700 scan-enable pins were the worst paths of the whole placement.
  # The hold multiplier counts in capture periods, so that fclk's scan-enable pins get the same
  # window as mclk's.
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  set_multicycle_path 9 -hold -end -from [get_ports scan_en]
} else {
  # Tie the scan inputs low: functional operation ignores them, and shift mode times the chains
  set_case_analysis 0 [get_ports {scan_in[*]}]
}

# Scan outputs
# Time the chain ends on mclk, where the partitions' chains end and the top's end on mclk or fclk.
set_output_delay {*}$mclk_outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$mclk_outside -min 0 [get_ports {scan_out[*]}]

# Asynchronous resets
# Bound mrst_n and each host-link reset to one period and drop their hold checks: they are
# asserted asynchronously and reach only the first stages of their synchronizers, the
# partitions' for the host links.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {mrst_n host*_rst_n}]
set_false_path -hold -from [get_ports {mrst_n host*_rst_n}]
