# Top level timing view

# Name the top's clock ports
# Every port that carries a clock of either mode indexes the view's tables by clock slew.
set clock_port_names {mclk fclk sclk pclk0 pclk1 pclk2 pclk3 pclk4 pclk5 pclk6 pclk7}

# Drop port drivers for this session
# The top's SDC sets a driving cell on every input, and the view would count the clock port's
# into every arc. set_driving_cell is therefore a no-op here.
proc set_driving_cell {args} {}

# Write the view as the partition's is written
source $::env(FLOW_DIR)/scripts/views_port.tcl
