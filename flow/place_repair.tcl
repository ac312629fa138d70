# Setup repair on the placed netlist before legalization. Hold waits for the
# clock tree, since ideal clocks make every short path look short of hold.
repair_timing -setup -repair_tns 100 -setup_margin 0.05
