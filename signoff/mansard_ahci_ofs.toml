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

# VIEWS
# The committed hand-off views of release 1.1 equal the ones that make
# views-ofs builds from its layout.
[[rebuilt]]
committed = "views/1.1/mansard_ahci.lef"
built = "build/ofs/views/mansard_ahci.lef"

[[rebuilt]]
committed = "views/1.1/mansard_ahci_func.sdc"
built = "build/ofs/views/mansard_ahci_func.sdc"

[[rebuilt]]
committed = "views/1.1/mansard_ahci_shift.sdc"
built = "build/ofs/views/mansard_ahci_shift.sdc"

[[rebuilt]]
committed = "views/1.1/mansard_ahci_func_slow.lib"
built = "build/ofs/views/mansard_ahci_func_slow.lib"

[[rebuilt]]
committed = "views/1.1/mansard_ahci_func_fast.lib"
built = "build/ofs/views/mansard_ahci_func_fast.lib"

[[rebuilt]]
committed = "views/1.1/mansard_ahci_shift_slow.lib"
built = "build/ofs/views/mansard_ahci_shift_slow.lib"

[[rebuilt]]
committed = "views/1.1/mansard_ahci_shift_fast.lib"
built = "build/ofs/views/mansard_ahci_shift_fast.lib"

# FAULTS
# The patched RTL without the line that sets OFS, as release 1.0 behaves:
# the overflow run of the bench must fail on it.
[[fault]]
name = "ofs_never_set"
build = '''
make --no-print-directory ofs-sources
sed -i '/is_set\[IS_OFS\] = prd_overflow_rx;/d' build/ofs/src/rtl/port_regs.sv
! grep -q 'is_set\[IS_OFS\]' build/ofs/src/rtl/port_regs.sv
'''
fails = "bench"

# The sheets of release 1.1 are drawn again with the slow TX setup margin of
# port 1 12 ps smaller, and the comparison with release 1.0 must fail on it.
# The figures are brought up to date first, so that the sheets read the
# planted margin instead of measuring it again.
[[fault]]
name = "sheet_moved_margin"
build = '''
make --no-print-directory sheet-figures-ofs THREADS=1
cat tests/cases/sheet_moved_margin.tcl >> build/ofs/checks/sheets/slow.tcl
make --no-print-directory interface-sheets-ofs THREADS=1
'''
command = "make compare-sheets"
says = "FAIL: port 1 TX setup margin at the slow corner"
needs = ["build/ofs/eco/mansard_ahci.odb", "build/ofs/eco/timing/slow.spef", "build/ofs/eco/timing/fast.spef"]

# The slow functional view of release 1.1 is replaced by the fast one once
# every view and flat figure is up to date, and the view check must fail on
# it. The views read the layout as make eco-ofs left it, so the copy never
# reruns the ECO.
[[fault]]
name = "views_ofs_wrong_corner"
build = '''
make --no-print-directory check-views-ofs
cp build/ofs/views/mansard_ahci_func_fast.lib build/ofs/views/mansard_ahci_func_slow.lib
'''
command = "make check-views-ofs"
says = "View check failed for func at the slow corner"
needs = ["build/ofs/eco/mansard_ahci.odb", "build/ofs/eco/mansard_ahci.def"]
