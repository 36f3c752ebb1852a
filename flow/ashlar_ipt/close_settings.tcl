# Closing ECO settings

# These are kept apart from finish_settings.tcl, which the clock-tree stage reads as well.

# Setup margin at SS that the skew moves work to, and the hold margin of the repair after them
# (ps). The margins cover the gap between placement estimates on the changed nets and the
# extracted wires after rerouting.
set close_setup_margin 12
set close_hold_margin 5
set close_shift_hold_margin 10
# Hold margin added on paths out of and into the partitions, on top of the hold margin (ps)
# Flat timing with the boundary nets stitched read hold into the partitions 5.9 ps worse than
# the views on average at FF (up to 33 ps on pins with slack to spare, the worst pin within
# 0.1 ps), and hold out of them 1.1 ps better (run 14b, runs/reset_rebuild.rst). Only the paths
# into the partitions get a margin.
set close_boundary_hold_margin_out 0
set close_boundary_hold_margin_in 12
# Shift-mode hold margin added on the paths from the inputs to the top's registers
set close_shift_input_hold_margin 12

# Setup repair on the extracted wires of the functional ECO, with buffering (ps, passes)
set close_setup_repair_margin 15
set close_setup_repair_passes 10

# Skew moves: passes over the failing endpoints, the least move worth making (ps), and how far
# (dbu) a new feeding net may pass from a gate's or SRAM's clock buffer
set close_skew_passes 6
set close_min_move 3
set close_feed_reach 60000

# Hold at an SRAM's pins that a later SRAM clock may leave for the hold repair (ps)
set close_sram_hold_repair 30

# Delay buffers put in front of a gate's clock buffer where no later tree net is near, and
# the most of them on one gate
set close_delay_buffer BUFx4f_ASAP7_75t_L
set close_delay_limit 3

# Touch-up on the extracted wires of the rerouted database: hold margin that starts a hold
# repair, setup margin that the threshold swaps work to (ps), and the most swaps
set close_touch_hold_margin 5
set close_touch_setup_margin 3
set close_touch_swaps 200

# Rounds of rerouting the nets at router markers
set close_route_retries 2

# Flat clock window that the balance step works to (ps, SS, without derates): earliest early
# and latest late register arrival over both levels, 94 ps apart against the 100 ps limit.
# Flat timing of run 10 read 387.0 to 510.2 ps: partitions 2, 5, 1 and 6 began at 387.0,
# 394.6, 396.2 and 400.5 ps, the other four at 405.5 ps and later; the top's registers ran
# from 390.8 ps (one register hung on a level-5 net) and 408.8 ps on, to 494.0 ps except for
# two late groups at 501 to 510 ps (the wire-repair buffer under level 5, and the gated
# registers of anchor bank 4's four clock gates, which the skew step clocked later).
set close_balance_earliest 408
set close_balance_latest 502
# The SDC's uniform OCV derates of cells and nets (early, late), taken out of the arrivals
set close_balance_derates {0.95 1.05}
# A late register's clock path may come earlier down from the highest cell whose registers all
# begin this much inside the window (ps) and number no more than the group limit
set close_balance_room 20
set close_balance_group 600
# Data-path threshold swaps allowed for one group's earlier clock
set close_balance_data_swaps 40
# Input slews at the partitions' clock pin at which the partition's own insertion is measured
set close_balance_slews {0 20 40 60 80 100 140 200}
