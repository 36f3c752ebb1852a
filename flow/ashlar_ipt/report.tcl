# Top level stage report

set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "place"}]
set report $build_dir/reports/$stage.rpt
set block [ord::get_db_block]
set out [open $report w]
puts "report: writing $report"

# Count the top's own cells, leaving out macros, taps and end caps
set cells 0
set flops 0
set slvt 0
set cell_area 0.0
set hold_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match HB* $name]} {
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match SDFH* $name] || [string match DFF* $name]} {
    incr flops
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / 1e6}]
}
puts $out "stage $stage"
puts $out [format "own cells %d, flops %d, cell area %.1f um2, macro area %.1f um2" $cells $flops $cell_area $macro_area]
puts $out [format "rows %.1f um2, utilization of rows %.1f%%, SLVT %.1f%% of cells, HB cells %.1f um2" \
             $row_area [expr {100 * $cell_area / $row_area}] [expr {100.0 * $slvt / $cells}] $hold_area]

# Sum slack per path group, setup at SS and hold at TT and FF, of the corners loaded
set groups {}
foreach group $path_groups {
  lappend groups $group
}
foreach clock [all_clocks] {
  lappend groups [get_name $clock]
}
foreach {check scene} {max SS min TT min FF} {
  if {$scene ni $corners} {
    continue
  }
  puts $out "\n[expr {$check eq "max" ? "setup" : "hold"}] at $scene by path group (ns, [expr {$stage eq "place" ? "ideal" : "propagated"}] clocks)"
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
    puts $out [format "  %-15s WNS %8.3f  TNS %9.3f  failing %5d of %5d endpoints" \
                 $group [expr {$worst / 1e3}] [expr {$total / 1e3}] $failing [llength $paths]]
  }
}
puts $out ""
close $out

# Add the worst setup path of each group, and three of the crossbar hop
foreach group $groups {
  report_checks -path_delay max -scenes SS -path_group $group -group_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 >> $report
}
report_checks -path_delay max -scenes SS -path_group crossbar_hop -group_path_count 3 \
  -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 >> $report

set in [open $report r]
puts [read $in]
close $in

# Save a picture of the placed level
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/$stage.png
