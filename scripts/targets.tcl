# Floorplan, scan and repair targets

# Read the mode and the databases
# Usage: MODE=floorplan|final DB=LEVEL.odb [PARTITION_DB=PORT.odb] openroad -exit -no_splash scripts/targets.tcl
# At the top, final mode needs PARTITION_DB for the spread over all 40 chains.
set failures 0
set measured 0
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
set database [expr {[info exists ::env(DB)] ? $::env(DB) : ""}]
set partition_database [expr {[info exists ::env(PARTITION_DB)] ? $::env(PARTITION_DB) : ""}]
set repository [file dirname [file dirname [file normalize [info script]]]]

# Print one item and count a miss
proc verdict {key passed figure} {
  global failures measured level
  incr measured
  if {!$passed} {
    incr failures
  }
  puts [format "%s targets.%s.%s %s" [expr {$passed ? "PASS" : "FAIL"}] $level $key $figure]
}

proc um {value} {
  global units
  return [expr {double($value) / $units}]
}

proc area_um2 {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Find the die edge that a box touches
proc edge_of {box die} {
  set sides {}
  if {[$box yMax] >= [$die yMax]} { lappend sides N }
  if {[$box yMin] <= [$die yMin]} { lappend sides S }
  if {[$box xMin] <= [$die xMin]} { lappend sides W }
  if {[$box xMax] >= [$die xMax]} { lappend sides E }
  return [join $sides ""]
}

# Find the edge of each placed pin of a block
proc pin_edges {block} {
  set die [$block getDieArea]
  set edges {}
  foreach bterm [$block getBTerms] {
    set side "unplaced"
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set side [edge_of $box $die]
        if {$side eq ""} { set side "inside" }
      }
    }
    dict set edges [$bterm getName] $side
  }
  return $edges
}

# Judge every pin that matches a pattern against its edge
proc pin_rule {edges patterns wanted wrong_name checked_name} {
  upvar $wrong_name wrong $checked_name checked
  dict for {name side} $edges {
    foreach pattern $patterns {
      if {![string match $pattern $name]} continue
      incr checked
      if {$side ne $wanted} { lappend wrong "$name:$side" }
      break
    }
  }
}

# Classify a master for the scan trace
proc chain_role {master terminal} {
  set cell [$master getName]
  if {[$master getType] eq "BLOCK"} { return block }
  if {[string match SDF* $cell] && $terminal eq "SI"} { return flop }
  if {[string match DLL* $cell] && $terminal eq "D"} { return lockup }
  if {[regexp {^(BUF|INV|HB)} $cell] && $terminal eq "A"} { return buffer }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# Find the next chain element behind a net, through buffers and inverters only
proc next_links {net} {
  set found {}
  set waiting [list $net]
  set seen {}
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set terminal [[$iterm getMTerm] getName]
      switch [chain_role [$inst getMaster] $terminal] {
        flop { lappend found [list flop $inst] }
        lockup { lappend found [list lockup $inst] }
        block {
          if {[string match scan_in* $terminal]} { lappend found [list block $inst $terminal] }
        }
        buffer { lappend waiting [output_net $inst] }
      }
    }
  }
  return $found
}

# Trace one chain from its scan input port; returns {flops lockups end}
proc trace_chain {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return [list 0 0 "no net on $port"] }
  set net [$bterm getNet]
  set flops 0
  set lockups 0
  set steps 0
  while {[incr steps] < 100000} {
    set links [next_links $net]
    set chain [lsearch -all -inline -not -index 0 $links port]
    set ports [lsearch -all -inline -index 0 $links port]
    if {[llength $chain] > 1} { return [list $flops $lockups "branches after $flops flops"] }
    if {![llength $chain]} {
      # The last flop may also drive a functional output, so a single scan output ends the chain
      set scan_ports [lsearch -all -inline -glob -index 1 $ports scan_out*]
      if {[llength $scan_ports] == 1} { return [list $flops $lockups [lindex $scan_ports 0 1]] }
      return [list $flops $lockups "ends in logic after $flops flops"]
    }
    lassign [lindex $chain 0] kind inst terminal
    switch $kind {
      flop { incr flops }
      lockup { incr lockups }
      block {
        set master_term [string map {scan_in scan_out} $terminal]
        set iterm [$inst findITerm $master_term]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return [list $flops $lockups "stops at [$inst getName]/$terminal"] }
        set net [$iterm getNet]
        continue
      }
    }
    set net [output_net $inst]
  }
  return [list $flops $lockups "does not end"]
}

# Trace every chain of a level: {name {flops lockups end}}
proc trace_chains {block count} {
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    dict set chains $chain [trace_chain $block "scan_in\[$chain\]"]
  }
  return $chains
}

proc spread_pct {lengths} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest == 0} { return 100.0 }
  return [expr {100.0 * ($longest - $shortest) / $longest}]
}

# Open the level
if {$mode ni {floorplan final}} {
  puts "FAIL targets: MODE must be floorplan or final, not '$mode'"
  exit 1
}
if {$database eq "" || ![file readable $database]} {
  puts "FAIL targets: no database to read ('$database')"
  exit 1
}
puts "targets: reading $database for $mode"
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set level [$block getName]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
if {$level eq "ashlar_port"} {
  set chain_count 4
  set hold_budget_pct 8.0
} elseif {$level eq "ashlar_ipt"} {
  set chain_count 8
  set hold_budget_pct 10.0
} else {
  puts "FAIL targets: $level is neither ashlar_port nor ashlar_ipt"
  exit 1
}
if {$mode eq "final" && $level eq "ashlar_ipt" && ($partition_database eq "" || ![file readable $partition_database])} {
  puts "FAIL targets: final mode at the top needs the partition's database in PARTITION_DB ('$partition_database')"
  exit 1
}

# Sort the instances
set logic {}
set taps {}
set macros {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  switch -glob $type {
    BLOCK* { lappend macros $inst }
    CORE_WELLTAP { lappend taps $inst }
    CORE_SPACER - CORE_ANTENNACELL - ENDCAP* { }
    CORE* { lappend logic $inst }
  }
}
puts "targets: $level has [llength $logic] logic cells, [llength $taps] taps and [llength $macros] macros"
if {![llength $logic]} {
  puts "FAIL targets.$level: the database holds no logic cells"
  exit 1
}
set unplaced [llength [lsearch -all -exact [lmap inst $logic { $inst getPlacementStatus }] NONE]]

# Utilization
set core [$block getCoreArea]
set core_um2 [expr {[um [$core dx]] * [um [$core dy]]}]
set used_um2 0.0
foreach inst [concat $logic $taps $macros] {
  set used_um2 [expr {$used_um2 + [area_um2 [$inst getMaster]]}]
}
set utilization [expr {$core_um2 > 0 ? 100.0 * $used_um2 / $core_um2 : 100.0}]
if {$level eq "ashlar_port"} {
  verdict utilization [expr {$utilization <= 58.0 && $unplaced == 0}] [format "%.1f%% of %.0f um2 core (at most 58%%), %d cells unplaced" $utilization $core_um2 $unplaced]
} else {
  puts [format "INFO targets.%s.utilization %.1f%% of %.0f um2 core" $level $utilization $core_um2]
}

# Keep-outs
# Cells must stay off every macro and out of its halo, and out of hard placement blockages.
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set grow [list 0 0 0 0]
  if {$halo ne "NULL"} {
    set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - [lindex $grow 0]}] [expr {[$box yMin] - [lindex $grow 1]}] \
    [expr {[$box xMax] + [lindex $grow 2]}] [expr {[$box yMax] + [lindex $grow 3]}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keepouts [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set intruders {}
foreach inst [concat $logic $taps] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend intruders "[$inst getName] in $name"
      break
    }
  }
}
verdict keepouts [expr {![llength $intruders] && $unplaced == 0}] "[llength $intruders] cells inside [llength $keepouts] keep-outs, $unplaced cells unplaced [lrange $intruders 0 2]"

# Pin sides
set edges [pin_edges $block]
set wrong {}
set checked 0
if {$level eq "ashlar_port"} {
  # The outer edge is the partition's own north edge, since the south row is mirrored
  pin_rule $edges {host_* pclk scan_in*} N wrong checked
  pin_rule $edges {lkp_* lrsp_* inv_* core_ready mrst_n port_id* mclk scan_en scan_out*} S wrong checked
} else {
  pin_rule $edges {ahb_* dram_in_*} W wrong checked
  pin_rule $edges {dram_out_*} E wrong checked
  set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
  for {set port 0} {$port < 8} {incr port} {
    set partition [$block findInst u_port$port]
    if {$partition eq "NULL"} {
      lappend wrong "u_port$port:missing"
      continue
    }
    set box [$partition getBBox]
    set outer [expr {([$box yMin] + [$box yMax]) / 2 > $die_middle ? "N" : "S"}]
    pin_rule $edges "host${port}_*" $outer wrong checked
  }
}
verdict pin_sides [expr {$checked > 0 && ![llength $wrong]}] "[llength $wrong] of $checked pins on the wrong edge [lrange $wrong 0 4]"

# Pin layer of the partition
if {$level eq "ashlar_port"} {
  set wrong {}
  set checked 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr checked
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "M5"} { lappend wrong [$bterm getName] }
      }
    }
  }
  verdict pin_layer [expr {$checked > 0 && ![llength $wrong]}] "[llength $wrong] of $checked signal pins off M5 [lrange $wrong 0 4]"
}

# Macro orientation and channels at the top (specification, Floorplan)
if {$level eq "ashlar_ipt"} {
  set wrong {}
  set checked 0
  set partitions {}
  set banks {}
  set anchors {}
  foreach inst $macros {
    set cell [[$inst getMaster] getName]
    set box [$inst getBBox]
    switch $cell {
      ashlar_port {
        set north [expr {([$box yMin] + [$box yMax]) / 2 > ([$die yMin] + [$die yMax]) / 2}]
        lappend partitions [list $north [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
      }
      fakeram7_2048x39 { lappend banks $box }
      fakeram_256x64 {
        lappend banks $box
        lappend anchors $inst
      }
    }
  }
  set anchor_middle [expr {[llength $anchors] ? [tcl::mathop::+ {*}[lmap inst $anchors { expr {[[$inst getBBox] xMin] + [[$inst getBBox] xMax]} }]] / (2.0 * [llength $anchors]) : 0}]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
      ashlar_port {
        # North row upright, south row mirrored about the x axis, so host pins face the die edge
        set north [expr {([$box yMin] + [$box yMax]) / 2 > ([$die yMin] + [$die yMax]) / 2}]
        set wanted [expr {$north ? "R0" : "MX"}]
      }
      fakeram7_2048x39 {
        # Bank 2m is flipped (FN, MY in the database) and bank 2m+1 upright, so their pins face one channel
        if {![regexp {g_inverted\\?\[(\d+)\\?\]} $name -> bank]} {
          lappend wrong "$name:no_bank_index"
          continue
        }
        set wanted [expr {$bank % 2 ? "R0" : "MY"}]
      }
      fakeram_256x64 {
        # The west anchor column is flipped and the east column upright, both facing the hub
        set wanted [expr {([$box xMin] + [$box xMax]) / 2.0 < $anchor_middle ? "MY" : "R0"}]
      }
      default {
        lappend wrong "$name:unknown_macro"
        continue
      }
    }
    incr checked
    if {[$inst getOrient] ne $wanted} { lappend wrong "$name:[$inst getOrient]" }
  }
  verdict macro_orientation [expr {$checked == 24 && ![llength $wrong]}] "[llength $wrong] of $checked partitions and SRAMs misoriented [lrange $wrong 0 3]"

  # Measure the channels between neighbours in a partition row and between SRAM columns in the band
  # No channel at the top may be wider than 12 um (specification, Floorplan).
  set widths {}
  set problems {}
  if {[llength $partitions] != 8 || [llength $banks] != 16} {
    lappend problems "found [llength $partitions] partitions and [llength $banks] SRAMs"
  } else {
    foreach north {1 0} {
      set row [lsort -integer -index 1 [lsearch -all -inline -index 0 $partitions $north]]
      for {set i 1} {$i < [llength $row]} {incr i} {
        set gap [um [expr {[lindex $row $i 1] - [lindex $row [expr {$i - 1}] 3]}]]
        lappend widths $gap
        if {$gap > 12.0 || $gap < 0} { lappend problems [format "%s-%s:%.3f" [lindex $row [expr {$i - 1}] 5] [lindex $row $i 5] $gap] }
      }
    }

    # Merge the SRAMs into columns by their x extent, then measure the gap between columns
    set columns {}
    foreach box [lsort -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} $banks] {
      if {[llength $columns] && [$box xMin] < [lindex $columns end 1]} {
        lset columns end 1 [expr {max([lindex $columns end 1], [$box xMax])}]
      } else {
        lappend columns [list [$box xMin] [$box xMax]]
      }
    }
    for {set i 1} {$i < [llength $columns]} {incr i} {
      set gap [um [expr {[lindex $columns $i 0] - [lindex $columns [expr {$i - 1}] 1]}]]
      lappend widths $gap
      if {$gap > 12.0} { lappend problems [format "band column %d-%d:%.3f" [expr {$i - 1}] $i $gap] }
    }
    if {[llength $columns] != 10} { lappend problems "found [llength $columns] SRAM columns, not 10" }

    # Measure each row's channel to the band, taken as its 180 um centred between the rows
    # The band holds the SRAMs with a margin of logic around them, so its edge is no macro
    # edge. Every SRAM must then lie inside the band.
    set south_top [tcl::mathfunc::max {*}[lmap partition [lsearch -all -inline -index 0 $partitions 0] { lindex $partition 4 }]]
    set north_bottom [tcl::mathfunc::min {*}[lmap partition [lsearch -all -inline -index 0 $partitions 1] { lindex $partition 2 }]]
    set band_half [expr {90.0 * $units}]
    set band_low [expr {($south_top + $north_bottom) / 2.0 - $band_half}]
    set band_high [expr {($south_top + $north_bottom) / 2.0 + $band_half}]
    foreach {side gap} [list south [um [expr {$band_low - $south_top}]] north [um [expr {$north_bottom - $band_high}]]] {
      lappend widths $gap
      if {$gap > 12.0 || $gap < 0} { lappend problems [format "%s row-band:%.3f" $side $gap] }
    }
    set outside 0
    foreach box $banks {
      if {[$box yMin] < $band_low || [$box yMax] > $band_high} { incr outside }
    }
    if {$outside} { lappend problems "$outside SRAMs outside the 180 um band" }
  }
  set range [expr {[llength $widths] ? [format "%.3f to %.3f um" [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths]] : "none measured"}]
  verdict channel_width [expr {[llength $widths] == 17 && ![llength $problems]}] "$range over [llength $widths] channels (at most 12 um), [llength $problems] wider [lrange $problems 0 3]"
}

# Routing layers (specification, Floorplan)
# The top's layer is the locked limit's, and the partition's is its own flow setting, which
# may not exceed M6.
set above {}
set settings [file join $repository flow $level settings.tcl]
set stated ""
if {[file readable $settings]} {
  set channel [open $settings]
  regexp -line {^\s*set\s+max_routing_layer\s+(\S+)} [read $channel] -> stated
  close $channel
}
if {$level eq "ashlar_ipt"} {
  set limits_file [file join $repository signoff ashlar_ipt.limits.toml]
  set top_layer ""
  if {[file readable $limits_file]} {
    set channel [open $limits_file]
    regexp {\[routing\][^\[]*?top_layer\s*=\s*"([^"]+)"} [read $channel] -> top_layer
    close $channel
  }
  if {$top_layer eq ""} {
    lappend above "no top_layer under \[routing\] in $limits_file"
    set top_layer M7
  }
} else {
  set top_layer [expr {$stated eq "" ? "M6" : $stated}]
  if {[$tech findLayer $top_layer] eq "NULL" || [[$tech findLayer $top_layer] getRoutingLevel] > [[$tech findLayer M6] getRoutingLevel]} {
    lappend above "settings:$top_layer above M6"
  }
}
if {[$tech findLayer $top_layer] eq "NULL"} {
  lappend above "unknown layer $top_layer"
  set top_layer M6
}
set limit [[$tech findLayer $top_layer] getRoutingLevel]
if {$stated eq ""} {
  lappend above "settings:no_max_routing_layer"
} elseif {[$tech findLayer $stated] eq "NULL" || [[$tech findLayer $stated] getRoutingLevel] > $limit} {
  lappend above "settings:$stated"
}
if {[$block getMaxRoutingLayer] > $limit} { lappend above "block:[$block getMaxRoutingLayer]" }
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} { lappend above "pin:[$bterm getName]:[$layer getName]" }
    }
  }
}
set wired 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wired
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    if {[$layer getRoutingLevel] > $limit} {
      lappend above "net:[$net getName]:[$layer getName]"
      break
    }
  }
}
if {$mode eq "final" && $wired == 0} { lappend above "no_routed_nets" }
verdict routing_layers [expr {![llength $above]}] "top layer $top_layer, $wired routed nets read, [llength $above] findings above it or missing [lrange $above 0 3]"

# Scan chains (specification, Scan)
set ports_in [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*\]}]]
set ports_out [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_out\[*\]}]]
set wanted_ports [expr {$level eq "ashlar_ipt" ? 40 : 4}]
verdict scan_ports [expr {$ports_in == $wanted_ports && $ports_out == $wanted_ports}] \
  "$ports_in scan inputs and $ports_out scan outputs (exactly $wanted_ports)"
set chains [trace_chains $block $chain_count]
set lengths {}
set broken {}
dict for {chain result} $chains {
  lassign $result flops lockups end
  lappend lengths $flops
  if {$end ne "scan_out\[$chain\]"} { lappend broken "chain $chain: $end" }
  puts "targets: chain $chain has $flops flops and $lockups lockup latches, end: $end"
}
set spread [spread_pct $lengths]
verdict scan_chains [expr {![llength $broken] && $spread <= 10.0 && [tcl::mathfunc::min {*}$lengths] > 0}] \
  [format "%d chains of %s flops, spread %.1f%% (at most 10%%) %s" $chain_count [join $lengths /] $spread [lrange $broken 0 1]]

# Partition chains through the top
if {$level eq "ashlar_ipt"} {
  set crossed {}
  for {set chain 8} {$chain < 40} {incr chain} {
    lassign [trace_chain $block "scan_in\[$chain\]"] flops lockups end
    if {$end ne "scan_out\[$chain\]" || $flops != 0} { lappend crossed "chain $chain: $end" }
  }
  verdict partition_chains [expr {![llength $crossed]}] "[expr {32 - [llength $crossed]}] of 32 partition chains pass pin to pin through their partition [lrange $crossed 0 1]"
  if {$partition_database ne ""} {
    set partition_db [odb::dbDatabase_create]
    odb::read_db $partition_db $partition_database
    set partition_lengths [lmap {chain result} [trace_chains [[$partition_db getChip] getBlock] 4] { lindex $result 0 }]
    set all [concat $lengths {*}[lrepeat 8 $partition_lengths]]
    puts [format "INFO targets.%s.chain_spread_all %.1f%% over %d chains, top %s, partition %s" $level [spread_pct $all] [llength $all] [join $lengths /] [join $partition_lengths /]]
  }
}

# Hold buffers and SLVT share, on the final database (specification, Budgets)
if {$mode eq "final"} {
  set cell_um2 0.0
  set hold_um2 0.0
  set hold_count 0
  set slvt 0
  set slvt_um2 0.0
  foreach inst $logic {
    set master [$inst getMaster]
    set area [area_um2 $master]
    set cell_um2 [expr {$cell_um2 + $area}]
    # Count the buffers that hold repair names hold<N>, and every HB delay cell
    if {[regexp {^hold\d+$} [$inst getName]] || [string match HB* [$master getName]]} {
      set hold_um2 [expr {$hold_um2 + $area}]
      incr hold_count
    }
    if {[string match *_SL [$master getName]]} {
      incr slvt
      set slvt_um2 [expr {$slvt_um2 + $area}]
    }
  }
  set hold_pct [expr {100.0 * $hold_um2 / $cell_um2}]
  verdict hold_buffer_area [expr {$hold_pct <= $hold_budget_pct}] \
    [format "%.2f%% of %.0f um2 cell area in %d hold buffers (at most %.0f%%)" $hold_pct $cell_um2 $hold_count $hold_budget_pct]

  # Hold the SLVT share to 28% both of the cells and of their area
  set slvt_pct [expr {100.0 * $slvt / [llength $logic]}]
  set slvt_area_pct [expr {100.0 * $slvt_um2 / $cell_um2}]
  verdict slvt_share [expr {$slvt_pct <= 28.0 && $slvt_area_pct <= 28.0}] \
    [format "%.1f%% of %d cells and %.1f%% of their area are SLVT (at most 28%%)" $slvt_pct [llength $logic] $slvt_area_pct]
}

puts "targets: $measured items, $failures failed"
exit [expr {$failures > 0}]
