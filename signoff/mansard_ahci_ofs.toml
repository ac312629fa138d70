include = ["signoff/mansard_ahci.limits.toml", "signoff/mansard_ahci_design.toml"]
name = "mansard_ahci_ofs"
design = "build/ofs/design.json"
patience = 4

[files]
synth = "build/ofs/synth/mansard_ahci.v"
def = "build/ofs/eco/mansard_ahci.def"
gds = "build/ofs/eco/mansard_ahci.gds"

# FROZEN LAYOUT
# The ECO starts from the sign-off layout of release 1.0 and keeps its ports,
# pins, outline, placement and clock tree.
[frozen]
start = "build/flow/eco/mansard_ahci.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_072782_", "_080969_", "ofs_spare_*_flop"]
reason = "release 1.1 is a functional ECO on the routed database of release 1.0; _072782_ and _080969_ computed the constant next state of both ports' ie_q[24] and are swept once the new logic drives it, and the spare scan flops are new sinks of core_clk tree leaves"

# ECO TARGETS
# The patched netlist's next-state cones hold 74 cells, and the layout may
# need as many again to buffer their longer wires; each of the 29 spare
# groups holds 14 cells.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 554
