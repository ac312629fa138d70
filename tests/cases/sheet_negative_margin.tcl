# The RX hold margin of port 0 at the slow corner turns negative.
set margin(p0,rx,hold) -0.020
