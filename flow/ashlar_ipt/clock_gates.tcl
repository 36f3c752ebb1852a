# Clock gate test enables

# Join each inferred gate's test enable to scan_en
# Synthesis ties SE low, so in shift mode the flops behind the gate would get no clock.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set test_net [$test_pin getNet]
  set tied 0
  if {$test_net ne "NULL"} {
    foreach iterm [$test_net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {$test_net eq "NULL" || $tied} {
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr gates
  }
}

# Remove the tie cells left without loads
set ties 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set tie_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie_net [$iterm getNet]
    }
  }
  if {$tie_net ne "NULL" && ([$tie_net getITermCount] > 1 || [$tie_net getBTermCount] > 0)} {
    continue
  }
  odb::dbInst_destroy $inst
  if {$tie_net ne "NULL"} {
    odb::dbNet_destroy $tie_net
  }
  incr ties
}
puts "clock gates: $gates test enables joined to scan_en, $ties tie cells removed"
