# The top read through the partition's timing views, worst slack through each partition pin

# Usage: CORNER=SS|TT|FF TOP_NETLIST=ashlar_ipt.v PORT_VIEW=ashlar_port_CORNER.lib
#        TOP_SPEF=ashlar_ipt_CORNER.spef OUT=file
#        sta -no_init -no_splash -exit scripts/view_boundary.tcl
# Reads the functional constraints on the built trees, as the top's sign-off reads the top, and
# writes the partition pins of every instance in the format of scripts/boundary_pins.tcl, for
# scripts/boundary_spread.py to compare with flat timing's boundary_pins.rpt.
set repository [file dirname [file dirname [file normalize [info script]]]]

proc stop {message} {
  puts "FAIL view_boundary: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}

set corner [setting CORNER]
if {$corner ni {SS TT FF}} { stop "CORNER must be SS, TT or FF, not '$corner'" }
set top_netlist [setting TOP_NETLIST]
set port_view [setting PORT_VIEW]
set top_spef [setting TOP_SPEF]
set out [setting OUT]
set platform [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]
foreach path [list $top_netlist $port_view $top_spef] {
  need_file $path
}

# The kit's cells for this corner, the SRAM views and the partition's view
foreach vt {LVT RVT SLVT} {
  foreach family {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    set library $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${corner}_nldm] $family]
    need_file $library
    read_liberty $library
  }
}
foreach sram {fakeram7_2048x39 fakeram_256x64} {
  need_file $platform/lib/NLDM/$sram.lib
  read_liberty $platform/lib/NLDM/$sram.lib
}
read_liberty $port_view
read_verilog $top_netlist
if {![link_design ashlar_ipt]} {
  stop "ashlar_ipt does not link"
}
set partitions {}
for {set port 0} {$port < 8} {incr port} {
  set instance [get_cells -quiet u_port$port]
  if {![llength $instance] || [get_property $instance is_hierarchical]} {
    stop "u_port$port is not an instance of the partition's view"
  }
  lappend partitions u_port$port
}
read_spef $top_spef

# Check that every driver with a load has its wire
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  stop "cannot read the parasitic annotation report"
}
set unread {}
set section 0
foreach line [split $text \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section 1
  } elseif {[regexp {^Found} $line]} {
    set section 0
  } elseif {$section && [regexp {^ (\S+)$} $line -> name]} {
    # A top-level port's net carries the port's name
    if {[llength [get_pins -quiet $name]]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      stop "the annotation report names $name, which is neither a pin nor a port"
    }
    # A driver on no net has no load
    if {$net in {"" NULL}} {
      continue
    }
    set loads 0
    foreach pin [get_pins -quiet -of_objects $net] {
      incr loads [expr {[get_property $pin direction] eq "input"}]
    }
    if {$loads} {
      lappend unread $name
    }
  }
}
if {$partial || [llength $unread]} {
  stop "the top's parasitics leave [llength $unread] drivers with loads without a wire (such as [lrange $unread 0 2]) and $partial drivers partly annotated"
}

# The functional constraints on the built trees
set ::clock_tree_built 1
read_sdc [file join $repository constraints ashlar_ipt_func.sdc]
set_propagated_clock [all_clocks]

source [file join $repository scripts boundary_pins.tcl]
boundary_pin_slacks $out $partitions {mclk pclk VDD VSS}
puts "view_boundary: $corner pins of [llength $partitions] partitions written to $out"
