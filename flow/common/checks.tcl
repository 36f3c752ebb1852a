# Stage checks

# Read an SDC and stop on any name in it that matches nothing
proc read_checked_sdc {file} {
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 10 "reading $file failed: $message"
  }
  set unmatched [regexp -all -inline -line {^.*not found.*$} $log]
  if {[llength $unmatched] > 0} {
    utl::error FLW 11 "[llength $unmatched] names in $file match nothing, first: [lindex $unmatched 0]"
  }
  puts "checks: $file read, every name matched"
}

# Stop on timing endpoints or ports that no constraint reaches
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops
  set log [utl::teeStringEnd]
  set findings [regexp -all -inline -line {^Warning: There (?:is|are) .*$} $log]
  if {[llength $findings] > 0} {
    utl::error FLW 12 "check_setup: [join $findings {; }]"
  }
  puts "checks: every endpoint and port is constrained"
}

# Stop on a macro that lies outside the core, off the grid, overlapped or not fixed
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set problems {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend problems "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] < 0} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $problems] > 0} {
    utl::error FLW 13 "[llength $problems] macro problems: [join [lrange $problems 0 4] {; }]"
  }
  puts "checks: [llength $macros] macros legal"
}

# Stop on a supply pin of any instance that is not on a supply net of its kind
proc check_supplies {nets} {
  set block [ord::get_db_block]
  set problems {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $problems] > 0} {
    utl::error FLW 14 "[llength $problems] supply pins unconnected: [join [lrange $problems 0 4] {, }]"
  }
  foreach net $nets {
    # check_power_grid returns 1 when every shape and pin of the net joins the grid
    if {![check_power_grid -net $net]} {
      utl::error FLW 15 "$net fails check_power_grid"
    }
  }
  puts "checks: every supply pin connected, grid of [join $nets { and }] whole"
}
