# Stage reports

# Create the interface path groups of the settings and return them with the clock groups
proc make_path_groups {path_groups} {
  set groups {}
  foreach {group ends} $path_groups {
    set arguments {}
    foreach {option ports} $ends {
      lappend arguments $option [get_ports $ports]
    }
    group_path -name $group {*}$arguments
    lappend groups $group
  }
  foreach clock [all_clocks] {
    lappend groups [get_name $clock]
  }
  return $groups
}

# Write slack per path group, setup at SS and hold at TT and FF, then the worst setup path of each
proc report_timing_groups {report path_groups} {
  global corners
  set groups [make_path_groups $path_groups]
  set out [open $report a]
  foreach {check scene} {max SS min TT min FF} {
    if {$scene ni $corners} {
      continue
    }
    puts $out "\n[expr {$check eq "max" ? "setup" : "hold"}] at $scene by path group (ns)"
    foreach group $groups {
      set paths [find_timing_paths -path_delay $check -scenes $scene -path_group $group \
                   -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9]
      if {[llength $paths] == 0} {
        continue
      }
      set worst 1e9
      set total 0.0
      set failing 0
      foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      puts $out [format "  %-14s WNS %8.3f  TNS %9.3f  failing %5d of %5d endpoints" \
                   $group [expr {$worst / 1e3}] [expr {$total / 1e3}] $failing [llength $paths]]
    }
  }
  puts $out ""
  close $out
  report_checks -path_delay max -scenes [lindex $corners 0] -group_path_count 1 -fields {slew capacitance fanout} -digits 1 >> $report
}

# Report size, threshold voltage share and timing of a stage
proc report_stage {stage path_groups} {
  global build_dir
  set block [ord::get_db_block]
  set report $build_dir/reports/$stage.rpt

  # Count cells by kind and threshold voltage
  set cells 0
  set area 0.0
  set tap_area 0.0
  set slvt 0
  set hold_area 0.0
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[string match TAPCELL* $name]} {
      set tap_area [expr {$tap_area + $cell_area}]
      continue
    }
    if {[string match FILL* $name] || [string match DECAP* $name]} {
      continue
    }
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match HB* $name]} {
      set hold_area [expr {$hold_area + $cell_area}]
    }
    if {[string match SDFH* $name] || [string match DFF* $name]} {
      incr flops
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]

  set out [open $report w]
  puts $out "stage $stage"
  puts $out [format "cells %d, flops %d, cell area %.1f um2, core %.1f um2, utilization %.1f%%" \
               $cells $flops $area $core_area [expr {100 * ($area + $tap_area) / $core_area}]]
  puts $out [format "SLVT %.1f%% of cells, HB delay cells %.1f um2" [expr {100.0 * $slvt / $cells}] $hold_area]
  close $out
  report_timing_groups $report $path_groups

  set out [open $report r]
  puts [read $out]
  close $out
}
