# Boundary nets joined across two levels of parasitics

namespace eval stitch {}

# Split a line into words
# Use regexp, never a Tcl list, because SPEF names hold backslashes.
proc stitch::words {line} {
  return [regexp -all -inline {\S+} $line]
}

# Read the header up to the first net, with its name map and its keywords
proc stitch::read_header {channel file} {
  set header {}
  set names [dict create]
  set keywords [dict create]
  set section ""
  while {[gets $channel line] >= 0} {
    set words [stitch::words $line]
    set first [lindex $words 0]
    if {$first eq "*D_NET"} {
      return [list $header $names $keywords $line]
    }
    if {$first in {*R_NET *D_PNET *R_PNET}} {
      error "$file holds a $first net, which is not read here"
    }
    lappend header $line
    if {[regexp {^\*\d+$} $first]} {
      if {$section eq "*NAME_MAP"} {
        dict set names $first [lindex $words 1]
      }
    } elseif {[string index $first 0] eq "*"} {
      set section $first
      dict set keywords $first [lrange $words 1 end]
    }
  }
  error "$file holds no *D_NET"
}

# Read one net up to its *END, as its lines and the words of its *CONN entries
proc stitch::read_net {channel first file} {
  set lines [list $first]
  set conn {}
  set section ""
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} continue
    lappend lines $line
    switch -glob -- $line {
      "\\*CONN" { set section conn }
      "\\*CAP" -
      "\\*RES" { set section "" }
      "\\*END" { return [list $lines $conn] }
      "\\*INDUC*" { error "$file: $first has inductance, which is not read here" }
      default {
        if {$section eq "conn"} {
          lappend conn [stitch::words $line]
        }
      }
    }
  }
  error "$file ends inside $first"
}

# Split a net's lines into its *CAP and *RES entries, each without its index
proc stitch::elements {lines} {
  set cap {}
  set res {}
  set section ""
  foreach line $lines {
    switch -- $line {
      *CAP { set section cap }
      *RES { set section res }
      *END { set section "" }
      default {
        if {$section ne ""} {
          lappend $section [lrange [stitch::words $line] 1 end]
        }
      }
    }
  }
  return [list $cap $res]
}

proc stitch::cap_sum {cap} {
  set total 0.0
  foreach entry $cap {
    set value [lindex $entry end]
    if {![string is double -strict $value]} {
      error "capacitance '$value' is not a single value"
    }
    set total [expr {$total + $value}]
  }
  return $total
}

# Return the number of a node if it is a subnode of the net, or nothing
# A net is given as its index and its name, since a node can be written with either.
proc stitch::subnode {node net names} {
  set colon [string last : $node]
  if {$colon < 0} {
    return ""
  }
  set owner [string range $node 0 [expr {$colon - 1}]]
  set number [string range $node [expr {$colon + 1}] end]
  if {[dict exists $names $owner]} {
    set owner [dict get $names $owner]
  }
  if {$owner ne [lindex $net 1] || ![string is digit -strict $number]} {
    return ""
  }
  return $number
}

# Return the index and the name of the net that a *D_NET line opens
proc stitch::net_names {line names} {
  set net [lindex [stitch::words $line] 1]
  return [list $net [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]]
}

# Return the highest subnode number of a net in a list of entries
proc stitch::highest_node {net names entries} {
  set highest 0
  foreach entry $entries {
    foreach node [lrange $entry 0 end-1] {
      set number [stitch::subnode $node $net $names]
      if {$number ne "" && $number > $highest} {
        set highest $number
      }
    }
  }
  return $highest
}

# Name a partition node as the top sees it
# The net's own subnodes move above the top's numbers, its port node becomes the instance's
# pin, and every other node is taken under the instance path, as read_spef -path takes it.
proc stitch::block_node {node context} {
  dict with context {}
  set colon [string last : $node]
  if {$colon < 0} {
    if {[dict exists $names $node]} {
      set node [dict get $names $node]
    }
    return $pin_owner:$node
  }
  set number [stitch::subnode $node $block_net $names]
  if {$number ne ""} {
    return [lindex $top_net 0]:[expr {$offset + $number}]
  }
  set owner [string range $node 0 [expr {$colon - 1}]]
  if {[dict exists $names $owner]} {
    set owner [dict get $names $owner]
  }
  return $instance/$owner:[string range $node [expr {$colon + 1}] end]
}

# Write the stitched top SPEF and the partition SPEF without its boundary nets
# A net that crosses a partition pin is extracted twice, by the top up to the pin and by the
# partition from the pin inwards. Each such net of the top takes in the partition's net of that
# pin, joined at the pin node. The partition's SPEF keeps its other nets, to be read with -path
# for each instance, so that no net is read twice. Returns a dict of the top nets merged
# (nets), the partition pins joined (pins), the pins with no wire inside the partition
# (empty), and each merged net as one of its partition pins and its total in fF (caps).
proc stitch::write {top_spef block_spef block_cell top_out block_out} {
  set block_in [open $block_spef r]
  lassign [stitch::read_header $block_in $block_spef] block_header block_names block_keywords line
  set top_in [open $top_spef r]
  lassign [stitch::read_header $top_in $top_spef] top_header top_names top_keywords top_line

  # Require one set of units and delimiters
  foreach keyword {*DIVIDER *DELIMITER *BUS_DELIMITER *T_UNIT *C_UNIT *R_UNIT} {
    foreach {spef keywords} [list $top_spef $top_keywords $block_spef $block_keywords] {
      if {![dict exists $keywords $keyword]} {
        error "$spef has no $keyword"
      }
    }
    if {[dict get $top_keywords $keyword] ne [dict get $block_keywords $keyword]} {
      error "$keyword differs: '[dict get $top_keywords $keyword]' in $top_spef, '[dict get $block_keywords $keyword]' in $block_spef"
    }
  }
  if {[dict get $top_keywords *DIVIDER] ne "/" || [dict get $top_keywords *DELIMITER] ne ":"} {
    error "only the divider / and the delimiter : are read here"
  }
  lassign [dict get $top_keywords *C_UNIT] cap_number cap_unit
  set femtofarads [dict create PF 1e3 FF 1.0 NF 1e6]
  if {![dict exists $femtofarads [string toupper $cap_unit]]} {
    error "unknown *C_UNIT $cap_unit"
  }
  set cap_scale [expr {$cap_number * [dict get $femtofarads [string toupper $cap_unit]]}]

  # Keep the partition's nets at its ports, and copy the rest
  set block_channel [open $block_out w]
  puts $block_channel [join $block_header \n]
  set boundary [dict create]
  while {[string match {\*D_NET *} $line]} {
    lassign [stitch::read_net $block_in $line $block_spef] lines conn
    set ports {}
    foreach entry $conn {
      if {[lindex $entry 0] eq "*P"} {
        set port [lindex $entry 1]
        if {[dict exists $block_names $port]} {
          set port [dict get $block_names $port]
        }
        lappend ports $port
      }
    }
    if {[llength $ports] > 1} {
      error "$block_spef: [lindex $lines 0] joins the ports $ports, which cannot be stitched"
    } elseif {[llength $ports]} {
      dict set boundary [lindex $ports 0] [list $lines $conn]
    } else {
      puts $block_channel \n[join $lines \n]
    }
    set line ""
    while {[gets $block_in line] >= 0 && [string trim $line] eq ""} {}
    set line [string trim $line]
  }
  close $block_in
  close $block_channel
  if {$line ne ""} {
    error "$block_spef: '$line' where a *D_NET was expected"
  }

  # Merge each top net that reaches a partition pin with the partition's net of that pin
  set top_channel [open $top_out w]
  puts $top_channel [join $top_header \n]
  set joined [dict create]
  set empty {}
  set caps {}
  set line $top_line
  while {[string match {\*D_NET *} $line]} {
    lassign [stitch::read_net $top_in $line $top_spef] lines conn
    set pins {}
    foreach entry $conn {
      if {[lindex $entry 0] eq "*I" && [lindex $entry end-1] eq "*D" && [lindex $entry end] eq $block_cell} {
        lappend pins [lindex $entry 1]
      }
    }
    if {![llength $pins]} {
      puts $top_channel \n[join $lines \n]
    } else {
      set top_net [stitch::net_names [lindex $lines 0] $top_names]
      lassign [stitch::elements $lines] cap res
      set own_pins [dict create]
      foreach entry $conn {
        dict set own_pins [lindex $entry 1] 1
      }
      set offset [expr {[stitch::highest_node $top_net $top_names [concat $cap $res]] + 1}]
      set first_pin ""

      foreach pin $pins {
        set colon [string last : $pin]
        set pin_owner [string range $pin 0 [expr {$colon - 1}]]
        set port [string range $pin [expr {$colon + 1}] end]
        set instance $pin_owner
        if {[dict exists $top_names $pin_owner]} {
          set instance [dict get $top_names $pin_owner]
        }
        if {[dict exists $joined $instance $port]} {
          error "$top_spef: pin $instance/$port is on two nets"
        }
        dict set joined $instance $port 1
        if {$first_pin eq ""} {
          set first_pin $instance/$port
        }
        if {![dict exists $boundary $port]} {
          lappend empty $instance/$port
          continue
        }

        # Rename the partition's net of this pin into the top net
        lassign [dict get $boundary $port] block_lines block_conn
        set block_net [stitch::net_names [lindex $block_lines 0] $block_names]
        lassign [stitch::elements $block_lines] block_cap block_res
        set context [dict create names $block_names pin_owner $pin_owner instance $instance \
          block_net $block_net top_net $top_net offset $offset]
        foreach entry $block_conn {
          if {[lindex $entry 0] eq "*P"} continue
          set node [stitch::block_node [lindex $entry 1] $context]
          dict set own_pins $node 1
          lappend conn [lreplace $entry 1 1 $node]
        }
        foreach entry $block_cap {
          set renamed {}
          foreach node [lrange $entry 0 end-1] {
            lappend renamed [stitch::block_node $node $context]
          }
          lappend cap [concat $renamed [lindex $entry end]]
        }
        foreach entry $block_res {
          set renamed {}
          foreach node [lrange $entry 0 end-1] {
            lappend renamed [stitch::block_node $node $context]
          }
          lappend res [concat $renamed [lindex $entry end]]
        }
        incr offset [expr {[stitch::highest_node $block_net $block_names [concat $block_cap $block_res]] + 1}]
      }

      # Ground each coupling capacitor at this net's node, as OpenSTA takes it by default
      # Left as couplings, those to another net's pin node were dropped from some boundary nets.
      set cap_lines {}
      set index 0
      foreach entry $cap {
        if {[llength $entry] == 3} {
          lassign $entry one two value
          set own_one [expr {[stitch::subnode $one $top_net $top_names] ne "" || [dict exists $own_pins $one]}]
          set own_two [expr {[stitch::subnode $two $top_net $top_names] ne "" || [dict exists $own_pins $two]}]
          if {$own_one && $own_two} {
            error "$top_spef: [lindex $top_net 1] couples to itself between $one and $two"
          } elseif {$own_one} {
            set entry [list $one $value]
          } elseif {$own_two} {
            set entry [list $two $value]
          } else {
            error "$top_spef: a capacitor of [lindex $top_net 1] joins $one and $two, neither of them on the net"
          }
        }
        lappend cap_lines "[incr index] [join $entry]"
      }
      set res_lines {}
      set index 0
      foreach entry $res {
        lappend res_lines "[incr index] [join $entry]"
      }
      set conn_lines {}
      foreach entry $conn {
        lappend conn_lines [join $entry]
      }
      set total [stitch::cap_sum $cap]
      puts $top_channel "\n*D_NET [lindex $top_net 0] [format %.6g $total]\n*CONN\n[join $conn_lines \n]\n*CAP\n[join $cap_lines \n]\n*RES\n[join $res_lines \n]\n*END"
      lappend caps [list $first_pin [expr {$total * $cap_scale}]]
    }
    set line ""
    while {[gets $top_in line] >= 0 && [string trim $line] eq ""} {}
    set line [string trim $line]
  }
  close $top_in
  close $top_channel
  if {$line ne ""} {
    error "$top_spef: '$line' where a *D_NET was expected"
  }

  # Require every partition net at a pin to be joined on every instance
  if {![dict size $joined]} {
    error "$top_spef has no pin of a $block_cell instance"
  }
  set pin_count 0
  dict for {instance ports} $joined {
    foreach port [dict keys $boundary] {
      if {![dict exists $ports $port]} {
        error "$top_spef has no net at $instance/$port, so the partition's wire there would be dropped"
      }
    }
    incr pin_count [dict size $ports]
  }
  return [dict create nets [llength $caps] pins $pin_count instances [dict keys $joined] empty $empty caps $caps]
}
