# Constraints and parasitic estimates

read_checked_sdc $::env(SDC_FILE)

# Derate the SRAMs, since their views are typical only
# The SDC carries the 5% derates of every cell and net, this adds the SRAMs' 10% once more
# for a level whose SDC does not.
set sram_cells [get_lib_cells -quiet */fakeram*]
if {[llength $sram_cells] > 0} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# Estimate wires with the platform's values, and clock wires on M5
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Keep weak, unscannable, gating and delay cells out of repair
# The HB delay cells match *xp*, and hold repair after the clock tree frees them with
# unset_dont_use, so that setup repair and port buffering never pick a delay cell.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL* DHL*}
