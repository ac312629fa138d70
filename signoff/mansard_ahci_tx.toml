include = ["signoff/mansard_ahci.limits.toml", "signoff/mansard_ahci_design.toml"]
name = "mansard_ahci_tx"
design = "design.json"
patience = 4

[files]
synth = "build/release/2.0/build/synth/mansard_ahci.v"
def = "build/tx/eco/mansard_ahci.def"
gds = "build/tx/eco/mansard_ahci.gds"

# FROZEN LAYOUT
# Release 2.1 removes the delay cells that hold repair put on the TX paths
# of release 2.0 and fills their sites. No other cell is added, moved or
# resized, and the new wiring runs on Metal2 and Metal3, so every layer from
# Via4 up is held. The removed cells are listed by name.
[frozen]
start = "build/release/2.0/build/flow/eco/mansard_ahci.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["hold29063", "hold29064", "hold29069", "hold29070", "hold29071", "hold29072", "hold29075", "hold29076", "hold29081", "hold29082", "hold29083", "hold29084", "hold29087", "hold29088", "hold29089", "hold29090", "hold29093", "hold29094", "hold29097", "hold29098", "hold29099", "hold29100", "hold29101", "hold29102", "hold29103", "hold29104", "hold29105", "hold29106", "hold29107", "hold29108", "hold29109", "hold29110", "hold29113", "hold29114", "hold29115", "hold29116", "hold29119", "hold29120", "hold29121", "hold29122", "hold29123", "hold29124", "hold29125", "hold29126", "hold29127", "hold29128", "hold29129", "hold29130", "hold29133", "hold29134", "hold29137", "hold29138", "hold29141", "hold29142", "hold29143", "hold29144", "hold29147", "hold29148", "hold29149", "hold29150", "hold29153", "hold29154", "hold29159", "hold29160", "hold29163", "hold29164", "hold29165", "hold29166", "hold29167", "hold29168", "hold29169", "hold29170", "hold29173", "hold29174", "hold29177", "hold29178", "hold29179", "hold29180", "hold29189", "hold29190", "hold29193", "hold29194", "hold29234"]
reason = "release 2.1 is an ECO on the routed database of release 2.0: the cells that hold repair put between each TX launch register and its pin are removed, and only the nets whose pins changed are rerouted"

# ECO TARGETS
# 83 cells leave the 42 TX paths. Each path keeps one net that changes its
# pins and is rerouted, and the 83 nets of the removed cells go with their
# wiring, which the frozen check counts as rerouted too. Every figure outside the TX paths stays within 5 ps of release
# 2.0, whose sign-off gave setup 0.086209 and hold 0.066574 ns, core_clk
# skew 0.450506 ns, port skew 0.361805 ns, 51.8516 mW and 0.14175% of drop.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
min = 83
max = 83

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 125

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.081209
max = 0.091209

[[goal]]
figure = "hold_slack_func_slow_1p08V_125C_ns"
min = 0.155168
max = 0.165168

# At the fast corner the worst setup endpoints of release 2.0 were TX pins
# (1.130527 ns at p1_tx_data[15]), which the ECO moves, so that figure may
# only rise.
[[goal]]
figure = "setup_slack_func_fast_1p32V_m40C_ns"
min = 1.125527

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.061574
max = 0.071574

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 0.658963
max = 0.668963

[[goal]]
figure = "hold_slack_shift_slow_1p08V_125C_ns"
min = 0.155136
max = 0.165136

[[goal]]
figure = "setup_slack_shift_fast_1p32V_m40C_ns"
min = 1.220494
max = 1.230494

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.061596
max = 0.071596

[[goal]]
figure = "clock_skew_ns"
min = 0.445506
max = 0.455506

[[goal]]
figure = "port_skew_ns"
min = 0.356805
max = 0.366805

[[goal]]
figure = "clock_latency_ns"
min = 1.998789
max = 2.008789

[[goal]]
figure = "power_mw"
max = 51.8516

# Within 0.01 points of release 2.0, since a worst-node drop moves with every driver's load.
[[goal]]
figure = "ir_drop_pct"
max = 0.15175

[[goal]]
figure = "die_area_um2"
max = 4119487

# VIEWS
# The committed hand-off views equal the ones that make views builds from the
# layout of release 2.1.
[[rebuilt]]
committed = "views/mansard_ahci.lef"
built = "build/views/mansard_ahci.lef"

[[rebuilt]]
committed = "views/mansard_ahci_func.sdc"
built = "build/views/mansard_ahci_func.sdc"

[[rebuilt]]
committed = "views/mansard_ahci_shift.sdc"
built = "build/views/mansard_ahci_shift.sdc"

[[rebuilt]]
committed = "views/mansard_ahci_func_slow.lib"
built = "build/views/mansard_ahci_func_slow.lib"

[[rebuilt]]
committed = "views/mansard_ahci_func_fast.lib"
built = "build/views/mansard_ahci_func_fast.lib"

[[rebuilt]]
committed = "views/mansard_ahci_shift_slow.lib"
built = "build/views/mansard_ahci_shift_slow.lib"

[[rebuilt]]
committed = "views/mansard_ahci_shift_fast.lib"
built = "build/views/mansard_ahci_shift_fast.lib"

# FAULTS
# Each check of the project runs as make signoff runs it, on a copy with one
# bad input.
[[fault]]
name = "scan_open_chain"
build = '''
printf '%s\n' 'read_db build/tx/eco/mansard_ahci.odb' 'source tests/cases/scan_open_chain.tcl' \
    'write_db build/tx/eco/mansard_ahci.odb' > build/tx/eco/scan_open_chain.tcl
make --no-print-directory --eval 'plant: ; $(call pnr_script,build/tx/eco/scan_open_chain.tcl,build/tx/eco/scan_open_chain.log)' plant THREADS=1
'''
command = "make scan-sim STITCHED_DB=build/tx/eco/mansard_ahci.odb THREADS=1 SIM_THREADS=1"
says = "FAIL: chain"
needs = ["build/tx/eco/mansard_ahci.odb"]

[[fault]]
name = "xcheck_awvalid_no_reset"
build = "patch -s -p1 < tests/cases/xcheck_awvalid_no_reset.patch"
command = "make xcheck SIM_THREADS=1"
says = "FAIL: axi_awvalid"

# The clock check reads each corner's extracted parasitics, so the fault goes
# into both SPEFs: the wire to one RX capture register of port 0 gets
# 100,000 times its resistance, about 200 kOhm.
[[fault]]
name = "clocks_slow_capture_branch"
build = '''
for corner in slow fast; do
    spef=build/tx/eco/timing/$corner.spef
    awk '/^\*/ { resistors = /^\*RES/ }
        !pin && index($2, "u_port0") == 1 && index($2, "rx_capture_data") && index($2, "_DFF") { pin = $1 ":CLK" }
        resistors && pin && ($2 == pin || $3 == pin) { $4 = $4 * 100000 }
        { print }' $spef > $spef.planted
    cmp -s $spef $spef.planted && { echo "no capture register clock pin in $spef"; exit 1; }
    mv $spef.planted $spef
done
'''
command = "make check-clocks CLOCK_DB=build/tx/eco/mansard_ahci.odb CLOCK_SPEF_DIR=build/tx/eco/timing THREADS=1"
says = "FAIL: p0 rx_capture spread"
needs = ["build/tx/eco/mansard_ahci.odb", "build/tx/eco/timing/slow.spef", "build/tx/eco/timing/fast.spef"]

# The figures are brought up to date first, so that the sheet step reads the
# planted margin instead of measuring it again.
[[fault]]
name = "sheet_negative_margin"
build = '''
make --no-print-directory "$(pwd -P)/build/checks/sheets/slow.tcl" "$(pwd -P)/build/checks/sheets/fast.tcl" \
    SHEET_DB=build/tx/eco/mansard_ahci.odb THREADS=1
cat tests/cases/sheet_negative_margin.tcl >> build/checks/sheets/slow.tcl
'''
command = "make interface-sheets SHEET_DB=build/tx/eco/mansard_ahci.odb THREADS=1"
says = "FAIL: port 0 RX hold"
needs = ["build/tx/eco/mansard_ahci.odb", "build/tx/eco/mansard_ahci.spef"]

# An ungated 8-bit counter in a copy of the reset synchronizer, which the
# gating report must name.
[[fault]]
name = "gating_ungated_counter"
build = "patch -s -p1 < tests/cases/gating_release_counter.patch"
command = "make gating-report"
says = "FAIL: ungated enable group of 8 bits"

# The list of reasons without the AXI master's bus_on_q.
[[fault]]
name = "constant_register_unlisted"
build = "cp tests/cases/constant_registers_no_bus_on.txt flow/constant_registers.txt"
command = 'make constant-registers SYNTH_NETLIST="$(pwd -P)/build/release/2.0/build/synth/mansard_ahci.v" -o "$(pwd -P)/build/release/2.0/build/synth/mansard_ahci.v"'
says = "FAIL: tied high u_axi_master.bus_on_q"
needs = ["build/release/2.0/build/synth/mansard_ahci.v"]

# Port 0's RX bank 0 turned to R0 in the placed DEF of release 2.0, which the
# ECO leaves as it is.
[[fault]]
name = "floorplan_turned_macro"
build = """
sed -i '/ u_port0\\.u_link\\.u_rx_buffer\\.u_bank0\\.u_macro RM_/s/ FS ;$/ N ;/' build/release/2.0/build/flow/placed.def
grep -q ' u_port0\\.u_link\\.u_rx_buffer\\.u_bank0\\.u_macro RM_.* N ;$' build/release/2.0/build/flow/placed.def
"""
command = 'make check-floorplan THREADS=1 FLOW_BUILD="$(pwd -P)/build/release/2.0/build/flow" -o "$(pwd -P)/build/release/2.0/build/flow/placed.def"'
says = "Floorplan check failed"
needs = ["build/release/2.0/build/flow/placed.def"]

# The slow functional view is replaced by the fast one once every view and
# flat figure is up to date, and the view check must fail on it. The layout
# is taken as it stands (-o), so that the copy never reruns the flow.
[[fault]]
name = "views_wrong_corner"
build = '''
make --no-print-directory check-views -o build/tx/eco/mansard_ahci.gds
cp build/views/mansard_ahci_func_fast.lib build/views/mansard_ahci_func_slow.lib
'''
command = "make check-views -o build/tx/eco/mansard_ahci.gds"
says = "View check failed for func at the slow corner"
needs = ["build/tx/eco/mansard_ahci.odb", "build/tx/eco/mansard_ahci.def"]

# The layout of release 2.0, whose TX paths still hold the delay cells, in
# place of release 2.1's: the TX check must fail on the cells.
[[fault]]
name = "tx_delay_cells"
build = """
cp build/release/2.0/build/flow/eco/mansard_ahci.odb build/tx/eco/mansard_ahci.odb
for corner in slow fast; do cp build/release/2.0/build/flow/eco/timing/$corner.spef build/tx/eco/timing/$corner.spef; done
"""
command = "make check-tx THREADS=1"
says = "FAIL: p1_tx_data[15] has 3 cells besides inverters"
needs = ["build/tx/eco/mansard_ahci.odb", "build/release/2.0/build/flow/eco/mansard_ahci.odb",
         "build/release/2.0/build/flow/eco/timing/slow.spef", "build/release/2.0/build/flow/eco/timing/fast.spef"]

# One RX hold margin of release 2.1 6 ps lower: the comparison with release
# 2.0 must fail on it.
[[fault]]
name = "compare_moved_margin"
build = "awk '/^set margin\\(p1,rx,hold\\) / { $3 = sprintf(\"%.3f\", $3 - 0.006) } { print }' build/checks/sheets/slow.tcl > build/checks/sheets/moved.tcl && mv build/checks/sheets/moved.tcl build/checks/sheets/slow.tcl"
command = "make compare-2.0"
says = "FAIL: sheet slow margin p1 rx hold moved by"
needs = ["build/checks/sheets/slow.tcl", "build/checks/sheets/fast.tcl", "build/checks/clocks/slow.log", "build/checks/clocks/fast.log",
         "build/release/2.0/build/flow/eco/timing/func_slow.tsv",
         "build/release/2.0/build/flow/eco/timing/func_fast.tsv",
         "build/release/2.0/build/flow/eco/timing/shift_slow.tsv",
         "build/release/2.0/build/flow/eco/timing/shift_fast.tsv",
         "build/tx/eco/timing/func_slow.tsv",
         "build/tx/eco/timing/func_fast.tsv",
         "build/tx/eco/timing/shift_slow.tsv",
         "build/tx/eco/timing/shift_fast.tsv"]
