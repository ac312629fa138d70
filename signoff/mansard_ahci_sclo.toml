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

# VIEWS
# The committed hand-off views of release 1.2 equal the ones that make
# views-sclo builds from its layout.
[[rebuilt]]
committed = "views/1.2/mansard_ahci.lef"
built = "build/sclo/views/mansard_ahci.lef"

[[rebuilt]]
committed = "views/1.2/mansard_ahci_func.sdc"
built = "build/sclo/views/mansard_ahci_func.sdc"

[[rebuilt]]
committed = "views/1.2/mansard_ahci_shift.sdc"
built = "build/sclo/views/mansard_ahci_shift.sdc"

[[rebuilt]]
committed = "views/1.2/mansard_ahci_func_slow.lib"
built = "build/sclo/views/mansard_ahci_func_slow.lib"

[[rebuilt]]
committed = "views/1.2/mansard_ahci_func_fast.lib"
built = "build/sclo/views/mansard_ahci_func_fast.lib"

[[rebuilt]]
committed = "views/1.2/mansard_ahci_shift_slow.lib"
built = "build/sclo/views/mansard_ahci_shift_slow.lib"

[[rebuilt]]
committed = "views/1.2/mansard_ahci_shift_fast.lib"
built = "build/sclo/views/mansard_ahci_shift_fast.lib"

# FAULTS
# The patched RTL with the CAP value of release 1.1: the bench must fail on
# it at the CAP reads.
[[fault]]
name = "sclo_old_cap"
build = '''
make --no-print-directory sclo-sources
sed -i "s/CAP_VALUE = 32'hC124_1F01;/CAP_VALUE = 32'hC024_1F01;/" build/sclo/src/rtl/hba_regs.sv
grep -q "CAP_VALUE = 32'hC024_1F01;" build/sclo/src/rtl/hba_regs.sv
'''
fails = "bench"

# The layout of release 1.2 with one segment of the core_clk root net moved
# by one track: the held-wiring check must fail on that net.
[[fault]]
name = "held_clock_moved"
build = '''
python3 tests/cases/held_wiring_moved_clock.py build/sclo/eco/mansard_ahci.def clknet_0_core_clk build/sclo/eco/moved.def
mv build/sclo/eco/moved.def build/sclo/eco/mansard_ahci.def
'''
command = "make held-wiring THREADS=1"
says = "FAIL: clock net clknet_0_core_clk wiring differs"
needs = ["build/sclo/eco/mansard_ahci.def", "build/ofs/eco/mansard_ahci.def", "build/ofs/eco/mansard_ahci.odb"]
