# Synthesis with inferred clock gates

# Gate the clock of every group of enabled flops ahead of flop mapping
# ASAP7 has no enable flop, so each enabled bit would otherwise keep a hold mux. The gate's
# test enable is tied low here and joined to scan_en at placement.
# Only the flops that drive the wires CLOCK_GATE_FLOPS names get gates, when it is set.
# Flops keep generated names until after mapping, so they are found by their outputs. The
# clockgate pass skips a module that is only partly selected, so the other flops get their
# enables back as muxes first, and the pass then runs on the whole module.
proc dfflibmap {args} {
  if {[info exists ::env(CLOCK_GATE_FLOPS)]} {
    set selection {}
    foreach pattern $::env(CLOCK_GATE_FLOPS) {
      lappend selection w:$pattern %ci1
    }
    yosys select -set gated {*}$selection
    yosys dffunmap -ce-only @gated %n
  }
  yosys clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE \
    -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  yosys dfflibmap {*}$args
}

# Run the platform's synthesis, whose import of Yosys commands keeps the procedure above
source $::env(SCRIPTS_DIR)/synth.tcl
