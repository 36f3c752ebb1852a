# Top level path groups

# Return the pins of a master's instances whose names match a pattern
proc macro_pins {master pattern} {
  set pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $cell] {
      if {[string match $pattern [get_property $pin lib_pin_name]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Group paths by pipeline step
# The crossbar hop (cycle 7) ends at the inverted banks' address pins, and the anchor
# step (cycle 5) at the anchor banks'. Reads start at the macros' clock pins.
set inverted_cells [get_cells -hierarchical -filter "ref_name == fakeram7_2048x39"]
set anchor_cells [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
set port_cells [get_cells -filter "ref_name == ashlar_port"]
group_path -name crossbar_hop -to [macro_pins fakeram7_2048x39 addr_in*]
group_path -name anchor_address -to [macro_pins fakeram_256x64 addr_in*]
group_path -name inverted_read -from $inverted_cells
group_path -name anchor_read -from $anchor_cells
group_path -name from_partitions -from $port_cells
group_path -name to_partitions -to $port_cells
