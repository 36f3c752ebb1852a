# Synthesis with inferred clock gates

# Gate the clock of every group of enabled flops ahead of flop mapping
# ASAP7 has no enable flop, so each enabled bit would otherwise keep a hold mux. The gate's
# test enable is tied low here and joined to scan_en at placement.
# Only the flops that drive the wires CLOCK_GATE_FLOPS names get gates, when it is set.
# Flops are found by their outputs, since those keep the register's name. The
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
  # Name every flop after the register bit that it drives. dffunmap and clockgate leave the flops
  # they rebuild with generated names, which the comparison of the final netlist with the RTL
  # cannot pair; splitnets gives each bit a wire of its own to be named after.
  yosys splitnets
  yosys rename -wire {t:$_*DFF*}
  yosys dfflibmap {*}$args
}

# Map the memories to flops ahead of synthesis proper
# synth would pack small arrays into fewer, wider words and fold each queue's read pointer into
# its read port, where memory_map then makes an unnamed copy of the pointer. Mapped first, every
# array word keeps its own name and every pointer stays single, so that the final netlist pairs
# register by register with the RTL.
proc synth {args} {
  yosys proc
  yosys flatten
  yosys memory_collect
  yosys memory_map
  yosys synth {*}$args
}

# Run the platform's synthesis, whose import of Yosys commands keeps the procedures above
source $::env(SCRIPTS_DIR)/synth.tcl
