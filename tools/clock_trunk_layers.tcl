# The hand-built phy_txclk trunk is kept on Metal5.
set_net_routing -layers Metal5 $::clock_trunk_nets
