# Scan insertion and stitching

# ASAP7's scan_replace crashes, so the flops are swapped in odb. SDFHx* has the
# pins of DFFHQNx* plus SE and SI, and the same inverting output.

# Swap every plain flop for its scan twin
proc scan_swap {scan_enable_port scan_out_pattern} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm $scan_enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
      continue
    }
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr count
  }
  puts "scan: swapped $count flops for scan flops"

  # Free the scan outputs, which the RTL ties low, for the chain ends
  foreach bterm [$block getBTerms] {
    if {![string match $scan_out_pattern [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set master_name [[$driver getMaster] getName]
        if {[string match BUF* $master_name] || [string match TIE* $master_name]} {
          odb::dbInst_destroy $driver
        } else {
          $iterm disconnect
        }
      }
    }
  }
}

# Return the functional clock port that reaches a clock pin first
proc scan_clock_domain {iterm clock_ports} {
  set seen {}
  set nets [list [$iterm getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $clock_ports} {
          return [$bterm getName]
        }
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

# Order flops along a serpentine of horizontal bands
proc scan_serpentine {flops band_height} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Connect a net to a fresh net for a pin that has none
proc scan_output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Stitch chains by location, one domain after the other
proc scan_stitch {chains domains scan_in_prefix scan_out_prefix first_stage_pattern vt} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set latch_master [$db findMaster DLLx1_ASAP7_75t_$vt]
  set buffer_master [$db findMaster BUFx2_ASAP7_75t_$vt]

  # Group the scan flops by clock domain
  set groups {}
  foreach domain $domains {
    dict set groups $domain {}
  }
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set domain [scan_clock_domain [$inst findITerm CLK] $domains]
    if {$domain eq ""} {
      error "scan: no clock domain for [$inst getName]"
    }
    dict lappend groups $domain $inst
    dict set domain_of [$inst getName] $domain
  }

  # Order each domain, then cut the whole list into chains of equal length
  set core [$block getCoreArea]
  set band_height [expr {([$core yMax] - [$core yMin]) / (2 * $chains)}]
  set ordered {}
  foreach domain $domains {
    set flops [dict get $groups $domain]
    puts "scan: $domain has [llength $flops] flops"
    lappend ordered {*}[scan_serpentine $flops $band_height]
  }
  set total [llength $ordered]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set members [lrange $ordered $first $last]

    # End no chain on a synchronizer's first stage
    set end [expr {[llength $members] - 1}]
    set end_domain [dict get $domain_of [[lindex $members end] getName]]
    for {set index $end} {$index >= 0} {incr index -1} {
      set inst [lindex $members $index]
      if {![string match $first_stage_pattern [$inst getName]] &&
          [dict get $domain_of [$inst getName]] eq $end_domain} {
        break
      }
    }
    if {$index < $end} {
      set members [lreplace $members $index $index]
      lappend members $inst
    }

    # Connect scan inputs along the chain, with a lockup latch where the domain changes
    set previous_net [[$block findBTerm "$scan_in_prefix\[$chain\]"] getNet]
    set previous_flop ""
    set latches 0
    set position 0
    foreach inst $members {
      set domain [dict get $domain_of [$inst getName]]
      if {$previous_flop ne "" && $domain ne [dict get $domain_of [$previous_flop getName]]} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
        [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
        [$latch findITerm D] connect $previous_net
        set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
        [$latch findITerm Q] connect $previous_net
        $latch setLocation {*}[$previous_flop getLocation]
        $latch setPlacementStatus PLACED
        incr latches
      }
      [$inst findITerm SI] connect $previous_net
      set previous_net [scan_output_net [$inst findITerm QN] "scan_chain${chain}_$position"]
      set previous_flop $inst
      incr position
    }

    # Drive the scan output from the last flop
    set output_net [[$block findBTerm "$scan_out_prefix\[$chain\]"] getNet]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $output_net
    $buffer setLocation {*}[$previous_flop getLocation]
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain has [llength $members] flops and $latches lockup latches, ends at [$previous_flop getName]"
  }
}
