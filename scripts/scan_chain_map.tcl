# Scan chain map

proc fail {message} {
  puts "FAIL scan_chain_map: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

# Read the stitched chains of one level: {chain {flops last}}
proc read_stitch {file count} {
  if {![file readable $file]} {
    fail "cannot read the stitch log $file"
  }
  set stream [open $file r]
  set chains {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^scan: chain (\d+) has (\d+) flops .*, ends at (\S+)$} $line -> chain flops last]} {
      if {[dict exists $chains $chain]} {
        fail "$file reports chain $chain twice"
      }
      dict set chains $chain [list $flops $last]
    }
  }
  close $stream
  for {set chain 0} {$chain < $count} {incr chain} {
    if {![dict exists $chains $chain]} {
      fail "$file reports no stitched chain $chain"
    }
  }
  if {[dict size $chains] != $count} {
    fail "$file reports [dict size $chains] stitched chains, not $count"
  }
  return $chains
}

proc open_block {file} {
  if {![file readable $file]} {
    fail "cannot read the database $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

# Name an instance as the Verilog netlist does
proc verilog_name {name} {
  return [regsub -all {\\(.)} $name {\1}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Classify the input pin of a cell for the trace
# Buffers, inverters and delay cells that hold repair or an ECO put on a chain link are passed
# through. Every other cell ends that branch, so a chain that runs into logic stops the trace.
proc link_role {iterm} {
  set master [[$iterm getInst] getMaster]
  set cell [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {[string match {scan_in\[*\]} $pin] ? "block" : "other"}]
  }
  if {[string match SDF* $cell]} {
    return [expr {$pin eq "SI" ? "flop" : "other"}]
  }
  if {[regexp {^(DLL|DHL)} $cell]} {
    return [expr {$pin eq "D" ? "lockup" : "other"}]
  }
  if {[regexp {^(BUF|INV|HB)} $cell]} {
    return pass
  }
  return other
}

# Find the chain elements and output ports behind a net, with the inversion on the way
# Returns a list of {kind object inverted}, kind being flop, lockup, block or port.
proc links_behind {net inverted} {
  set found {}
  set waiting [list [list $net $inverted]]
  set seen {}
  while {[llength $waiting] > 0} {
    set waiting [lassign $waiting entry]
    lassign $entry net inverted
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set role [link_role $iterm]
      switch $role {
        flop - lockup { lappend found [list $role [$iterm getInst] $inverted] }
        block { lappend found [list block $iterm $inverted] }
        pass {
          set output [output_iterm [$iterm getInst]]
          if {$output ne "NULL"} {
            set flips [string match INV* [[[$iterm getInst] getMaster] getName]]
            lappend waiting [list [$output getNet] [expr {$inverted ^ $flips}]]
          }
        }
      }
    }
  }
  return $found
}

# Trace one chain from its scan input port to a scan output port
# The partition's chains are given as {chain {flops end inverted}}, to be expanded where the
# chain enters a partition instance. Returns {flops end inverted blocks}: each flop as
# {name inverted}, the scan output reached, the inversion there, and the partition pins passed.
proc trace_chain {block port partition_chains} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "[$block getName] $port has no net"
  }
  set net [$bterm getNet]
  set inverted 0
  set flops {}
  set blocks {}
  set visited {}
  while 1 {
    set links [links_behind $net $inverted]
    set elements [lsearch -all -inline -not -index 0 $links port]
    set outputs [lsearch -all -inline -glob -index 1 [lsearch -all -inline -index 0 $links port] {scan_out\[*\]}]
    set where "[$block getName] $port after [llength $flops] flops, at net [$net getName]"
    if {[llength $elements] + [llength $outputs] > 1} {
      set names [lmap link [concat $elements $outputs] {
        set object [lindex $link 1]
        switch [lindex $link 0] {
          port { set object }
          block { format "%s/%s" [[$object getInst] getName] [[$object getMTerm] getName] }
          default { $object getName }
        }
      }]
      fail "$where: the chain branches to [join [lrange $names 0 3] {, }]"
    }
    if {[llength $outputs] == 1} {
      lassign [lindex $outputs 0] kind end inverted
      return [list $flops $end $inverted $blocks]
    }
    if {[llength $elements] == 0} {
      fail "$where: the chain ends in logic and reaches no scan output"
    }
    lassign [lindex $elements 0] kind object inverted
    switch $kind {
      flop - lockup {
        set name [$object getName]
        if {[dict exists $visited $name]} {
          fail "$where: the chain loops back to $name"
        }
        dict set visited $name 1
        set output [output_iterm $object]
        if {$output eq "NULL"} {
          fail "$where: $name drives no net"
        }
        if {$kind eq "flop"} {
          lappend flops [list [verilog_name $name] $inverted]
        }
        # Follow the inversion of a QN output
        if {[[$output getMTerm] getName] eq "QN"} {
          set inverted [expr {!$inverted}]
        }
        set net [$output getNet]
      }
      block {
        set inst [$object getInst]
        set pin [[$object getMTerm] getName]
        if {![regexp {^scan_in\[(\d+)\]$} $pin -> index] || ![dict exists $partition_chains $index]} {
          fail "$where: [$inst getName]/$pin is no chain of the partition"
        }
        lappend blocks [list [$inst getName] $index]
        lassign [dict get $partition_chains $index] inner_flops inner_end inner_inverted
        foreach flop $inner_flops {
          lassign $flop name flop_inverted
          lappend flops [list "[verilog_name [$inst getName]]/$name" [expr {$inverted ^ $flop_inverted}]]
        }
        set output [$inst findITerm "scan_out\[$index\]"]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          fail "$where: [$inst getName]/scan_out\[$index\] has no net"
        }
        set inverted [expr {$inverted ^ $inner_inverted}]
        set net [$output getNet]
      }
    }
  }
}

# Compare a traced chain with the stitch log
proc check_stitched {label traced stitched} {
  lassign $traced flops end
  lassign $stitched length last
  if {[llength $flops] != $length} {
    fail "$label holds [llength $flops] flops, but the stitch log gives $length"
  }
  set traced_last [lindex $flops end 0]
  if {$traced_last ne [verilog_name $last]} {
    fail "$label ends at $traced_last, but the stitch log gives $last"
  }
}

# Read the settings
# Usage: TOP_DB=ashlar_ipt.odb PORT_DB=ashlar_port.odb TOP_STITCH=place.log PORT_STITCH=place.log MAP=FILE
#        openroad -no_init -no_splash -threads 1 -exit scripts/scan_chain_map.tcl
# The stitch logs are the placement logs of the two levels, whose lines "scan: chain N has M flops
# ... ends at NAME" give each chain's length and last flop as stitched.
set top_database [setting TOP_DB]
set port_database [setting PORT_DB]
set map [setting MAP]
set top_stitched [read_stitch [setting TOP_STITCH] 8]
set port_stitched [read_stitch [setting PORT_STITCH] 4]

# Trace the partition's four chains
puts "scan_chain_map: reading $port_database"
set port_block [open_block $port_database]
set partition_chains {}
for {set chain 0} {$chain < 4} {incr chain} {
  set traced [trace_chain $port_block "scan_in\[$chain\]" {}]
  lassign $traced flops end inverted
  set label "partition chain $chain"
  if {$end ne "scan_out\[$chain\]"} {
    fail "$label runs from scan_in\[$chain\] to $end"
  }
  check_stitched $label $traced [dict get $port_stitched $chain]
  dict set partition_chains $chain [lrange $traced 0 2]
  puts "scan_chain_map: $label has [llength $flops] flops, as stitched"
}

# Trace the top's 40 chains, expanding each partition instance
puts "scan_chain_map: reading $top_database"
set top_block [open_block $top_database]
set partition_master [$port_block getName]
set lines {}
for {set chain 0} {$chain < 40} {incr chain} {
  set traced [trace_chain $top_block "scan_in\[$chain\]" $partition_chains]
  lassign $traced flops end inverted blocks
  set label "chain $chain"
  if {$end ne "scan_out\[$chain\]"} {
    fail "$label runs from scan_in\[$chain\] to $end"
  }
  if {$chain < 8} {
    if {[llength $blocks] > 0} {
      fail "$label passes through [join [lindex $blocks 0] { chain }], but chains 0 to 7 hold the top's own flops"
    }
    check_stitched $label $traced [dict get $top_stitched $chain]
  } else {
    # Chain 8+4p+c is chain c of the partition of host link p
    set port [expr {($chain - 8) / 4}]
    set inner [expr {($chain - 8) % 4}]
    if {$blocks ne [list [list u_port$port $inner]]} {
      fail "$label passes through {$blocks}, not through chain $inner of u_port$port alone"
    }
    set master [[[$top_block findInst u_port$port] getMaster] getName]
    if {$master ne $partition_master} {
      fail "u_port$port is a $master, not the partition $partition_master that was traced"
    }
    set length [lindex [dict get $port_stitched $inner] 0]
    if {[llength $flops] != $length} {
      fail "$label holds [llength $flops] flops, but u_port$port chain $inner is stitched with $length alone"
    }
  }
  lappend lines [format "chain %d scan_in\[%d\] scan_out\[%d\] flops %d output %s" \
    $chain $chain $chain [llength $flops] [expr {$inverted ? "inverted" : "true"}]]
  set position 0
  foreach flop $flops {
    lassign $flop name flop_inverted
    lappend lines [format "%d %s %s" [incr position] [expr {$flop_inverted ? "inverted" : "true"}] $name]
  }
  puts "scan_chain_map: $label has [llength $flops] flops, as stitched"
}

# Write the map
set stream [open $map.new w]
puts $stream "ashlar_ipt scan chains, traced from $top_database and $port_database"
puts $stream "Each chain line gives the chain, its scan ports, its flops and whether scan_out carries the scan_in bit true or inverted."
puts $stream "Each flop line gives the flop's position from scan_in, whether it holds the scan_in bit true or inverted, and its instance."
puts $stream "Instances are named as in the Verilog netlists, with / between a partition instance and its cell."
puts $stream [join $lines "\n"]
close $stream
file rename -force $map.new $map
puts "scan_chain_map: 40 chains written to $map"
