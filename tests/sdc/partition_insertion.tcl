# Check of the top's partition insertion lookup (constraints/ashlar_ipt_func.sdc)
#
# Usage: sta -no_splash -exit tests/sdc/partition_insertion.tcl
#   SDC=FILE    the SDC whose partition_insertion is checked (default: the top's functional SDC)
#   OUT=DIR     scratch folder (default: build/ci/sdc_insertion)
#
# The top's budgets through a partition's view add the mean insertion that was written beside
# that view. This writes a one-cell view of ashlar_port for SS in one folder, with its insertion
# table, and a second table with other figures in a decoy folder, named by PORT_VIEWS as 'make'
# exports it. The lookup must take the table beside the Liberty file that was read, interpolate
# it at the clock pin's slew, and stop when that table is missing. Exits 1 on any miss.

set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/ashlar_ipt_func.sdc"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/ci/sdc_insertion"}]
set failures 0

proc fail {text} {
  global failures
  puts "sdc insertion: FAIL $text"
  incr failures
}

proc write_file {path text} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts $channel $text
  close $channel
}

file delete -force $out
set views $out/views
set decoy $out/decoy
write_file $views/ashlar_port_SS.lib {library(ashlar_port_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit(1, ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  cell(ashlar_port) {
    pin(pclk) { direction : input; clock : true; capacitance : 1; }
  }
}}
write_file $views/ashlar_port_SS_insertion.tcl \
  {dict set ::clock_insertion ashlar_port SS pclk {0 80.0 40 90.0 80 100.0}}
write_file $decoy/ashlar_port_SS_insertion.tcl \
  {dict set ::clock_insertion ashlar_port SS pclk {0 500.0 40 500.0 80 500.0}}
write_file $out/top.v {module top(input pclk);
  ashlar_port u_port0(.pclk(pclk));
endmodule}
set ::env(PORT_VIEWS) $decoy

# Take the procedure alone from the SDC: the rest of it names the whole design
set channel [open $sdc r]
set text [read $channel]
close $channel
if {![regexp -lineanchor -- {^proc partition_insertion .*?^\}$} $text body]} {
  puts "sdc insertion: FAIL no proc partition_insertion in $sdc"
  exit 1
}
eval $body

read_liberty $views/ashlar_port_SS.lib
read_verilog $out/top.v
link_design top
create_clock -name pclk -period 1000 [get_ports pclk]
set_propagated_clock [all_clocks]
set pin [get_pins u_port0/pclk]

# Interpolated at 20 ps, at the table's ends, and beyond its last slew
foreach {slew expected} {20 85.0 0 80.0 60 95.0 120 100.0} {
  set_input_transition $slew [get_ports pclk]
  if {[catch {partition_insertion $pin} insertion]} {
    fail "at $slew ps of slew: $insertion"
  } elseif {abs($insertion - $expected) > 0.01} {
    fail "at $slew ps of slew: $insertion ps, expected $expected ps"
  } else {
    puts "sdc insertion: $slew ps of slew gives $insertion ps"
  }
}

# Without its table the lookup stops
file delete $views/ashlar_port_SS_insertion.tcl
if {![catch {partition_insertion $pin} insertion]} {
  fail "no table beside the view, yet $insertion ps"
} else {
  puts "sdc insertion: without the table: $insertion"
}

if {$failures > 0} {
  puts "sdc insertion: $failures misses in $sdc"
  exit 1
}
puts "sdc insertion: passed, $sdc"
