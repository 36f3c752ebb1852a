# Worst slack through each partition pin, written by scripts/flat_timing.tcl and
# scripts/view_boundary.tcl in one format, and compared by scripts/boundary_spread.py

# Write one line a pin of each instance: name, direction, worst hold slack rise and fall,
# worst setup slack rise and fall (ps), and the largest slew at the pin's far side (ps); NA
# where no path runs. The slacks are read at the leaf pins on the far side of the pin's net:
# inside the partition for an input, outside for an output, and at the view's own pin for an
# input of a timing view. Every path through the pin passes one of them. Pins named in skip
# (the clock ports and supplies) are left out.
proc boundary_pin_slacks {file instances skip} {
  set channel [open $file w]
  puts $channel "# pin direction hold_rise hold_fall setup_rise setup_fall slew (ps)"
  set lines {}
  foreach instance $instances {
    set hierarchical [get_property [get_cells $instance] is_hierarchical]
    foreach pin [get_pins $instance/*] {
      if {[get_property $pin name] in $skip} continue
      set direction [get_property $pin direction]
      if {$direction ni {input output}} {
        error "[get_full_name $pin] is neither an input nor an output"
      }
      if {!$hierarchical && $direction eq "input"} {
        set far [list $pin]
      } else {
        # The partition's netlist names the net behind each port after the port
        if {$hierarchical && $direction eq "input"} {
          set net [get_nets -quiet [get_full_name $pin]]
        } else {
          set net [get_nets -quiet -of_objects $pin]
        }
        # A pin on no net has no path through it
        set far {}
        if {$net in {"" NULL}} {
          set net {}
        }
        foreach leaf [expr {[llength $net] ? [get_pins -quiet -of_objects $net] : {}}] {
          if {[get_property $leaf direction] ne "input"} continue
          if {[get_property [get_cells -of_objects $leaf] is_hierarchical]} continue
          lappend far $leaf
        }
      }
      set line [list [get_full_name $pin] $direction]
      foreach {property worse} {slack_min_rise min slack_min_fall min slack_max_rise min slack_max_fall min
                                slew_max_rise max slew_max_fall max} {
        set value [boundary_pin_worst $far $property $worse]
        if {[string match slew* $property]} {
          if {$property eq "slew_max_rise"} {
            set rise $value
            continue
          }
          set value [expr {$rise eq "NA" ? $value : ($value eq "NA" ? $rise : max($rise, $value))}]
        }
        if {$value ne "NA"} {
          set value [format %.2f $value]
        }
        lappend line $value
      }
      lappend lines [join $line " "]
    }
  }
  puts $channel [join [lsort $lines] \n]
  close $channel
}

# Return the least or the largest value of a property over pins, or NA
proc boundary_pin_worst {pins property worse} {
  set worst NA
  foreach pin $pins {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) >= 1e6} continue
    if {$worst eq "NA" || ($worse eq "min" ? $value < $worst : $value > $worst)} {
      set worst $value
    }
  }
  return $worst
}
