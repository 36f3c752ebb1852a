# Flat timing across both levels

# Usage: CORNER=SS|TT|FF MODE=func|shift TOP_NETLIST=ashlar_ipt.v PORT_NETLIST=ashlar_port.v
#        PORT_SPEF=ashlar_port_CORNER.spef [TOP_SPEF=ashlar_ipt_CORNER.spef] [OUT=folder]
#        sta -no_init -no_splash -exit scripts/flat_timing.tcl
set repository [file dirname [file dirname [file normalize [info script]]]]
set failures 0
set measured 0

proc setting {name {default ""}} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

proc stop {message} {
  puts "FAIL flat_timing: $message"
  exit 1
}

# Print one item and count a miss
proc verdict {key passed figure} {
  global failures measured mode corner
  incr measured
  if {!$passed} {
    incr failures
  }
  puts [format "%s flat_timing.%s.%s.%s %s" [expr {$passed ? "PASS" : "FAIL"}] $mode $corner $key $figure]
}

proc info_line {key figure} {
  global mode corner
  puts [format "INFO flat_timing.%s.%s.%s %s" $mode $corner $key $figure]
}

proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    stop "no $what ('$path')"
  }
}

# Run a report into a file and return its text
proc capture {file command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    stop "$command: $message"
  }
  set channel [open $file a]
  puts $channel $text
  close $channel
  return $text
}

proc parse {pattern text what} {
  if {![regexp $pattern $text -> value]} {
    stop "cannot read $what from the report"
  }
  return $value
}

# Report a net across the hierarchy, or return nothing if it cannot be reported
proc net_report {net} {
  sta::redirect_string_begin
  set failed [catch {report_net -digits 6 [get_full_name $net]}]
  set text [sta::redirect_string_end]
  return [expr {$failed ? "" : $text}]
}

# Check the inputs
set corner [setting CORNER]
set mode [setting MODE]
if {$corner ni {SS TT FF}} { stop "CORNER must be SS, TT or FF, not '$corner'" }
if {$mode ni {func shift}} { stop "MODE must be func or shift, not '$mode'" }
set top_netlist [setting TOP_NETLIST]
set port_netlist [setting PORT_NETLIST]
set port_spef [setting PORT_SPEF]
set top_spef [setting TOP_SPEF]
set sdc [file join $repository constraints ashlar_ipt_$mode.sdc]
set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]
need_file $top_netlist "top netlist (TOP_NETLIST)"
need_file $port_netlist "partition netlist (PORT_NETLIST)"
need_file $port_spef "partition parasitics (PORT_SPEF)"
need_file $sdc "constraints for mode $mode"
if {$top_spef ne ""} {
  need_file $top_spef "top parasitics (TOP_SPEF)"
}
set out [setting OUT [file join $repository build flat_timing]]
set out [file join $out ${mode}_$corner]
file mkdir $out
foreach report [glob -nocomplain -directory $out *.rpt] {
  file delete $report
}
puts "flat_timing: mode $mode at $corner, reports in $out"

# Read the kit's cells for this corner and the SRAM views
# The partition's own Liberty view is left out on purpose, so that its netlist is timed inside.
set started [clock seconds]
foreach vt {LVT RVT SLVT} {
  foreach family {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    set library $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${corner}_nldm] $family]
    need_file $library "kit Liberty"
    read_liberty $library
  }
}
foreach sram {fakeram7_2048x39 fakeram_256x64} {
  need_file $platform/lib/NLDM/$sram.lib "SRAM Liberty"
  read_liberty $platform/lib/NLDM/$sram.lib
}
puts "flat_timing: read the $corner Liberty in [expr {[clock seconds] - $started}] s"

# Link the top with the partition netlist as a module
read_verilog $port_netlist
read_verilog $top_netlist
if {![link_design ashlar_ipt]} {
  stop "ashlar_ipt does not link"
}
set partitions {}
for {set port 0} {$port < 8} {incr port} {
  set instance [get_cells -quiet u_port$port]
  if {![llength $instance]} { stop "the top has no u_port$port" }
  if {![get_property $instance is_hierarchical]} { stop "u_port$port is a leaf cell, not the partition netlist" }
  lappend partitions u_port$port
}

# Allow cells without a timing view only where they have no pins, as fill, decap and taps
set leaves 0
set unknown {}
foreach instance [get_cells -hierarchical -filter "is_hierarchical==0" *] {
  incr leaves
  if {[get_property $instance liberty_cell] ni {"" NULL}} continue
  if {[llength [get_pins -quiet -of_objects $instance]]} {
    lappend unknown [get_full_name $instance]
  }
}
if {[llength $unknown]} {
  stop "[llength $unknown] connected cells have no timing view, such as [lrange $unknown 0 2]"
}
puts "flat_timing: linked ashlar_ipt with 8 partitions, $leaves leaf cells, in [expr {[clock seconds] - $started}] s"

# Join both levels' wires at every partition pin
# OpenSTA keeps both wires of a boundary net read from two files only if the top's SPEF comes
# first, and then loses the partition's couplings at its ports. A top SPEF read later replaces
# the net and drops the partition's wire without a warning. Each boundary net is therefore
# merged into one net of the top's SPEF, and no net is read twice.
if {$top_spef eq ""} {
  verdict boundary_parasitics 0 "no top parasitics (TOP_SPEF), so the top's wires are left out and every figure below is an estimate"
  foreach partition $partitions {
    read_spef -path $partition $port_spef
  }
} else {
  source [file join $repository scripts stitch_spef.tcl]
  set stitched_spef [file join $out ashlar_ipt_stitched.spef]
  set inner_spef [file join $out ashlar_port_inner.spef]
  if {[catch {stitch::write $top_spef $port_spef ashlar_port $stitched_spef $inner_spef} stitched]} {
    stop "cannot stitch the boundary nets: $stitched"
  }
  if {[lsort [dict get $stitched instances]] ne $partitions} {
    stop "the top's parasitics reach the partitions [lsort [dict get $stitched instances]], not $partitions"
  }
  puts "flat_timing: merged [dict get $stitched nets] top nets with the partition's wires at [dict get $stitched pins] pins in [expr {[clock seconds] - $started}] s"
  set text [capture $out/parasitics.rpt [list read_spef $stitched_spef]]
  foreach partition $partitions {
    append text [capture $out/parasitics.rpt [list read_spef -path $partition $inner_spef]]
  }
  set warnings [regexp -all -line {^(Warning|Error)} $text]
  puts "flat_timing: read both levels' parasitics in [expr {[clock seconds] - $started}] s, $warnings warnings"

  # Check that every boundary net holds both wires
  set missing {}
  set channel [open $out/boundary_nets.rpt w]
  puts $channel "# partition pin, stitched and read wire capacitance (fF) of its net"
  foreach entry [dict get $stitched caps] {
    lassign $entry pin expected
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    set read ""
    if {$net ni {"" NULL}} {
      regexp {Wire capacitance: ([0-9.]+(?:e[-+]?[0-9]+)?)} [net_report $net] -> read
    }
    puts $channel [format "%-32s %10.6f %10s" $pin $expected $read]
    if {$read eq "" || abs($read - $expected) > 1e-4 + 1e-4 * $expected} {
      lappend missing $pin
    }
  }
  close $channel
  set empty [llength [dict get $stitched empty]]
  verdict boundary_parasitics [expr {!$warnings && ![llength $missing]}] [format "%d nets read with both wires of %d, %d warnings, %d pins without a wire inside the partition%s" \
    [expr {[dict get $stitched nets] - [llength $missing]}] [dict get $stitched nets] $warnings $empty \
    [expr {[llength $missing] ? ", such as [lrange $missing 0 2]" : ""}]]
}

# Check that every net with a load has its wire
set text [capture $out/parasitics.rpt {report_parasitic_annotation -report_unannotated}]
set unread {}
set partial 0
set section ""
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set section $kind
    if {$kind ne "unannotated"} {
      set partial $count
    }
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    if {[llength [get_pins -quiet $name]]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      lappend unread $name
      continue
    }
    if {$net ni {"" NULL} && ![regexp {Number of loads: 0\M} [net_report $net]]} {
      lappend unread $name
    }
  }
}
verdict annotation [expr {![llength $unread] && !$partial}] [format "%d drivers with loads but no wire%s, %d with loads left off their wire" \
  [llength $unread] [expr {[llength $unread] ? " (such as [lrange $unread 0 2])" : ""}] $partial]

# Read the mode's constraints on the built trees
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Repeat the partition's own crossing exceptions on every instance
# The top's constraints cannot name paths inside a partition. These are the partition's
# exceptions with the same reasons: each synchronizer's first stage and each FIFO word read
# is bounded to one period of its mode's clock, without latency, and has no hold check.
set period [expr {$mode eq "func" ? 1000 : 10000}]
foreach partition $partitions {
  set port [string range $partition end end]
  set launch [expr {$mode eq "func" ? [get_clocks [list mclk pclk$port]] : [get_clocks sclk]}]
  set first_stages [get_pins $partition/*stage_one*/D]
  if {![llength $first_stages]} { stop "no synchronizer first stages in $partition" }
  set_max_delay $period -ignore_clock_latency -from $launch -to $first_stages
  set_false_path -hold -from $launch -to $first_stages
  foreach fifo {u_ingress_fifo u_egress_fifo} {
    set words [get_cells $partition/$fifo.memory*]
    set readers [get_pins $partition/$fifo.rd_data*/D]
    if {![llength $words] || ![llength $readers]} { stop "no $fifo words in $partition" }
    set_max_delay $period -ignore_clock_latency -from $words -to $readers
    set_false_path -hold -from $words -to $readers
  }
}
puts "flat_timing: constraints read in [expr {[clock seconds] - $started}] s"

# Check what is left unconstrained
set text [capture $out/check.rpt { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops }]
set unconstrained 0
regexp {There are (\d+) unconstrained endpoints} $text -> unconstrained
info_line check_setup "$unconstrained unconstrained endpoints, [llength [split [string trim $text] \n]] lines in check.rpt"

# Setup and hold over the whole design
foreach {check path_delay} {setup max hold min} {
  set text [capture $out/$check.rpt "report_worst_slack -$path_delay -digits 1"]
  set worst [parse {worst slack (?:max|min) (\S+)} $text "$check worst slack"]
  set text [capture $out/$check.rpt "report_tns -$path_delay -digits 1"]
  set total [parse {tns (?:max|min) (\S+)} $text "$check TNS"]
  capture $out/$check.rpt "report_checks -path_delay $path_delay -group_path_count 5 -fields {slew capacitance fanout} -digits 1"
  verdict ${check}_slack [expr {$worst >= 0 && $total >= 0}] "WNS $worst ps, TNS $total ps"
}

# Paths that cross a partition boundary
set inputs [get_pins -of_objects [get_cells $partitions] -filter "direction==input"]
set outputs [get_pins -of_objects [get_cells $partitions] -filter "direction==output"]
if {![llength $inputs] || ![llength $outputs]} { stop "no partition pins found" }
foreach {check path_delay} {setup max hold min} {
  foreach {direction pins} [list into $inputs out_of $outputs] {
    set name boundary_${check}_$direction
    set paths [find_timing_paths -path_delay $path_delay -through $pins -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    capture $out/$name.rpt [list sta::report_path_ends $paths]
    if {![llength $paths]} {
      verdict $name 0 "no constrained path runs $direction a partition"
      continue
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    info_line $name [format "worst slack %.1f ps from %s to %s (%s.rpt)" $slack $start $end $name]
  }
}

# Worst slack through each partition pin, for scripts/boundary_spread.py
source [file join $repository scripts boundary_pins.tcl]
boundary_pin_slacks $out/boundary_pins.rpt $partitions {mclk pclk VDD VSS}

# Clock insertion and skew at the registers
# Arrivals are taken without the OCV derates, which the slack above includes, so that the
# figures describe the trees alone. SRAM clock pins are left out, since only registers count.
unset_timing_derate
set limits {mclk {595 100} fclk {595 100} pclk {350 80}}
set grouped {}
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set expected [expr {$mode eq "func" ? [list mclk fclk pclk0 pclk1 pclk2 pclk3 pclk4 pclk5 pclk6 pclk7] : [list sclk]}]
foreach clock $expected {
  if {$clock ni $clocks} {
    verdict ${clock}_insertion 0 "the $mode constraints define no clock $clock"
  }
}
foreach clock $clocks {
  set early {}
  set late {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set minimum [get_property $pin arrival_min_rise]
    set maximum [get_property $pin arrival_max_rise]
    if {$minimum eq "" || $maximum eq ""} continue
    lappend early $minimum
    lappend late $maximum
    if {$clock in {mclk fclk}} { lappend grouped $minimum $maximum }
  }
  if {![llength $early]} {
    verdict ${clock}_insertion 0 "no register clocked by $clock has an arrival"
    continue
  }
  set low [tcl::mathfunc::min {*}$early]
  set high [tcl::mathfunc::max {*}$late]
  set skew [expr {$high - $low}]
  set figure [format "%.1f to %.1f ps at %d registers, skew %.1f ps" $low $high [llength $early] $skew]
  set channel [open $out/clocks.rpt a]
  puts $channel "$clock $figure"
  close $channel
  set family [regsub {\d+$} $clock ""]
  if {$mode eq "func" && $corner eq "SS" && [dict exists $limits $family]} {
    lassign [dict get $limits $family] insertion_limit skew_limit
    verdict ${clock}_insertion [expr {$high <= $insertion_limit}] [format "%.1f ps (at most %d), earliest %.1f ps" $high $insertion_limit $low]
    verdict ${clock}_skew [expr {$skew <= $skew_limit}] [format "%.1f ps (at most %d) over %d registers" $skew $skew_limit [llength $early]]
  } else {
    info_line ${clock}_clock $figure
  }
}
if {[llength $grouped]} {
  info_line mclk_fclk_group_skew [format "%.1f ps over both clocks" [expr {[tcl::mathfunc::max {*}$grouped] - [tcl::mathfunc::min {*}$grouped]}]]
}

puts "flat_timing: $measured items, $failures failed, in [expr {[clock seconds] - $started}] s"
exit [expr {$failures > 0}]
