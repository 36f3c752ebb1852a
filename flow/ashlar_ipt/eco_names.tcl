# Net names of the closing ECO

# Rename each net that has the name of a cell
# The skew step names a delay buffer and its output net alike. write_verilog then gives a wire
# and a cell one name, which Yosys refuses, and a reader of the SPEF then finds no parasitics
# for those nets.
read_db $::env(BUILD_DIR)/close_touch.odb
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net eq "NULL"} {
    continue
  }
  set name [$inst getName]_net
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 46 "cannot rename net [$net getName]: $name exists"
  }
  $net rename $name
  incr renamed
}
puts "names: $renamed nets renamed"
write_db $::env(BUILD_DIR)/eco.odb
