# Constraints, derates and parasitic estimates

read_sdc $::env(SDC_FILE)

# Derate every corner by the sign-off margins
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs further, since their views are typical only
set sram_cells [get_lib_cells -quiet */fakeram*]
if {[llength $sram_cells] > 0} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# Estimate wires with the platform's correlated values, and clock wires on M5
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Keep weak, unscannable and gating cells out of repair, but free the HB delay cells for hold
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DLL* DHL*}
unset_dont_use {HB*xp67_ASAP7*}
