include = ["signoff/mansard_ahci.limits.toml", "signoff/mansard_ahci_design.toml"]
name = "mansard_ahci_sclo"
design = "build/sclo/design.json"
patience = 4

[files]
synth = "build/sclo/synth/mansard_ahci.v"
def = "build/sclo/eco/mansard_ahci.def"
gds = "build/sclo/eco/mansard_ahci.gds"

# FROZEN LAYOUT
# Release 1.2 changes wires and vias only. Its new nets reach the cells'
# pins through Via1 and Metal1 and run on Metal2 and Metal3, and the spares
# were chosen so that the tie wiring they leave stays on those layers too,
# so every layer from Via3 up is held.
[frozen]
start = "build/ofs/eco/mansard_ahci.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.2 is a metal-only ECO on the routed database of release 1.1: two of its spare gates are wired in, and no cell is added, removed, moved or resized"

# ECO TARGETS
# The edit touches five nets: the old next state of the register, the term
# copy that gains a load, the tie net that the spare inputs leave, and the
# two new nets through the spare gates.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5
