# Top level settings after placement

# Clock tree
# The tree builder's H-tree is binary, so every level costs a buffer of about 35 ps. Large
# leaf clusters on strong buffers keep 9,600 registers to eight levels. Routed, leaves of 40
# sinks within 60 um carried up to 100 um of wire, whose resistance gave a clock slew of 101 ps
# at TT on 132 register pins, against 60 ps, so leaves are smaller.
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_gate_cell ICGx4_ASAP7_75t_L
set clock_cluster_size 30
set clock_cluster_diameter 40

# Each partition pin gets a leaf of its own, since the pins stand 80 um apart. In clusters of
# four within 333 um, one leaf drove three partitions, whose pins then saw a slew of 245 ps.
# A cluster size of one builds no macro tree at all.
set macro_cluster_diameter 20

# Each clock gate gets a buffer of its own, fed from a register tree net that passes within this
# distance (dbu), and standing beside that net's driver. Hung on a leaf net directly, the gates were clocked 90 ps late, since only the
# last two tree levels passed near them. Traced at SS on the tree's upper nets, the buffer with
# its input wire took about 117 ps, and the gate with a two-level subtree about 85 ps. Those
# nominal delays place each gate first; then up to clock_gate_passes passes move each gate whose
# registers' mean arrival is off the ungated registers' mean by more than the tolerance (ps).
set clock_gate_reach 60000
set clock_gate_buffer BUFx12f_ASAP7_75t_L
# Sites of padding on each side of a gate's buffer when the tree is legalized
set clock_gate_buffer_padding 12
set clock_gate_buffer_delay 117
set clock_gate_subtree_delay 85
set clock_gate_passes 8
set clock_gate_tolerance 15
# The gate buffers fed from one tree net hang on a tap buffer beside the net's driver, so that the
# net carries one more input pin, not one a gate. The tap's delay is nominal until it is measured.
set clock_gate_tap_buffer BUFx24_ASAP7_75t_L
set clock_gate_tap_delay 30

# The SRAM clock pins leave the tree builder's macro tree and join the register tree
set sram_masters {fakeram7_2048x39 fakeram_256x64}
set sram_clock_pin clk
set sram_clock_buffer BUFx6f_ASAP7_75t_L

set clock_ports {mclk fclk pclk0 pclk1 pclk2 pclk3 pclk4 pclk5 pclk6 pclk7}

# Clock muxes behind each pin, upsized from the AO21x1 that synthesis picks
set clock_mux_nets {mclk_selected fclk_selected u_pclk*_mux.clk_out}
set clock_mux_cell AO21x2_ASAP7_75t_L

# mclk and fclk are balanced as one group. The second clock gets buffers at its root
# until its mean register arrival is within the tolerance (ps) of the first's.
set clock_group {mclk fclk}
set clock_group_roots {fclk fclk_selected}
set clock_balance_cell BUFx4_ASAP7_75t_L
set clock_balance_tolerance 10
set clock_balance_limit 40

# Scan-clock delay into the partitions, measured in shift mode at FF (cts_shift.tcl)
# Each cell is a plain buffer on the scan-clock branch of one pclk mux, so that the clock slew
# stays that of a buffer. The margin covers the gap between placement estimates and sign-off's
# extracted parasitics, which read the host outputs' hold 11 ps worse on the last routed top.
set shift_delay_cell BUFx2_ASAP7_75t_L
set shift_hold_margin 25
set shift_delay_limit 16

# Timing repair
# The hold margin covers the gap between the flow's estimate and extracted parasitics.
set setup_margin 20
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 20

# Bound the repairs after the tree
# Setup repair works on the worst endpoint only, and hold repair on a bounded number of
# endpoints, because a pass at this level costs seconds even at one corner.
set repair_setup_after_tree 1
set setup_repair_passes 100
set hold_repair_iterations 1500

# Constraint coverage
# Sign-off's early run judges it at this level. It counts the resets' max-delay bounds and the
# scan clock pin as constrained, which the flow's own check_constrained does not.
set signoff_checks_constraints 1

# ECO
# The ECO repairs setup to a margin, since every net is rerouted after it: on the last run its
# repair read -48 ps on its mix of extracted and estimated wires, and the rerouted database
# -105 ps. With the margin, the repair's last phase swaps the threshold of the cells on every
# path within 50 ps of failing, not only on the failing ones.
set eco_setup_margin 50
# Repair slew with a margin in the ECO
# Sign-off read 8 pins up to 35 ps over the 320 ps slew limit at SS after the last ECO, whose
# repair_design had found none over it: the worst were repair buffers on rerouted nets.
set eco_design_margins {-slew_margin 15 -cap_margin 10}
# Reroute every signal net after the ECO's repair
# Rerouting only the 7,765 changed nets stopped in the router's first round with DRT-1231, no
# access point for the scan-enable pin of a flop whose own net the repair had not touched.
# With every signal wire destroyed, the router works from the global routing guides alone,
# as the first detailed routing did.
set eco_reroute_all 1

# Routing
set global_route_adjustment 0.25
# Derate the horizontal layers and the upper vertical ones less
# With 0.25 on every layer, global routing needed 28 of its 30 rounds of overflow removal and
# read setup -233 ps at SS (4,289 endpoints), and nets in the strip under the band ran several
# times their box. With 0.10 on M4 and M6 and 0.15 on M5 and M7, on the same tree database, it
# needed 19 rounds and read -148 ps (1,796 endpoints), with 8% less wire.
set global_route_layer_adjustments {M4 0.10 M5 0.15 M6 0.10 M7 0.15}

# Assign layers by wire resistance
# With the stock layer assignment, global routing put long nets of the band on M2 and M3 and
# around the crowded joins of the hub with the partition rows: setup at SS read -1,139 ps on
# global-route parasitics, against -64 ps on placement estimates, with 787 nets over twice
# their bounding box. On the same database, -resistance_aware read -236 ps with 355 such nets
# and 8% less wire, M6 and M7 taking the long runs. Routing the 30% of nets with the worst slack
# first (-critical_nets_percentage 30) read -1,460 ps, and CUGR left 42,307 overflow.
set global_route_options {-resistance_aware}

# Leave the repair at global route out
# In incremental global routing every repair move reroutes its nets and recounts the overflow
# of the whole grid, so repair_design had not left its first row after ten minutes at this
# level. Global routing itself took 43 minutes, 30 rounds to clear its overflow.
set repair_after_global_route 0

# Fill
set filler_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}

# Stage reports
# The shared stage scripts call report_stage; the top reports its own cells and path groups.
proc report_stage {stage path_groups} {
  set ::env(REPORT_STAGE) $stage
  uplevel #0 {
    source $flow_dir/ashlar_ipt/groups.tcl
    source $flow_dir/ashlar_ipt/report.tcl
  }
}
# The final stage's mode reports call report_timing_groups with a report file. The shared one
# takes groups with their endpoints, while the top names its groups alone and defines them in
# groups.tcl (given the top's list, the shared one stopped with STA-0392), so the top writes
# its own stage report into that file.
proc report_timing_groups {report path_groups} {
  report_stage [file rootname [file tail $report]] $path_groups
}
