# Closing ECO settings

# These are kept apart from finish_settings.tcl, which the clock-tree stage reads as well.

# Setup margin at SS that the skew moves work to, and the hold margin of the repair after them
# (ps). The margins cover the gap between placement estimates on the changed nets and the
# extracted wires after rerouting.
set close_setup_margin 12
set close_hold_margin 5
set close_shift_hold_margin 10
# Hold margin added on paths out of and into the partitions
set close_boundary_hold_margin 12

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

# Rounds of rerouting the nets at router markers
set close_route_retries 2
