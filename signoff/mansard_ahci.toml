include = ["signoff/mansard_ahci.limits.toml", "signoff/mansard_ahci_design.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/mansard_ahci.v"
def = "build/flow/eco/mansard_ahci.def"
gds = "build/flow/eco/mansard_ahci.gds"

# SYSTEM TESTBENCH
# The project's own bench of the block at its ports, beside the customer's,
# for the task file, received-FIS copies, FIS that find no context, and
# error cases from end to end.
[[extra_bench]]
top = "mansard_ahci_system_tb"
files = ["model/sata_model_pkg.sv", "model/ahci_model_pkg.sv", "tb/register_port_if.sv", "tb/bench_pkg.sv",
         "tb/axi_memory.sv", "tb/sata_device.sv", "tests/system/mansard_ahci_system_tb.sv"]
inc = ["tb", "tests/system"]
plusargs = ["+test=task_file", "+test=stale_setup", "+test=faults"]
timescale = "1ns/1ps"

# LAYOUT GOALS
# Power 10% below the 113.76 mW of the ungated layout on the same workload
# and period, and the outline derived from the first placement of the gated
# netlist (3,515.52 x 1,171.80 um), under the specification's ceiling.
# Release 2.2 also aimed at 52.3 mW, 1% over release 2.1's 51.77 mW, and
# missed it (README, Open items).
[[goal]]
figure = "power_mw"
max = 102.38

[[goal]]
figure = "die_area_um2"
max = 4119487

# VIEWS
# The committed hand-off views equal the ones that make views builds from the
# sign-off layout.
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
printf '%s\n' 'read_db build/flow/eco/mansard_ahci.odb' 'source tests/cases/scan_open_chain.tcl' \
    'write_db build/flow/eco/mansard_ahci.odb' > build/flow/eco/scan_open_chain.tcl
make --no-print-directory --eval 'plant: ; $(call pnr_script,build/flow/eco/scan_open_chain.tcl,build/flow/eco/scan_open_chain.log)' plant THREADS=1
'''
command = "make scan-sim STITCHED_DB=build/flow/eco/mansard_ahci.odb THREADS=1 SIM_THREADS=1"
says = "FAIL: chain"
needs = ["build/flow/eco/mansard_ahci.odb"]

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
    spef=build/flow/eco/timing/$corner.spef
    awk '/^\*/ { resistors = /^\*RES/ }
        !pin && index($2, "u_port0") == 1 && index($2, "rx_capture_data") && index($2, "_DFF") { pin = $1 ":CLK" }
        resistors && pin && ($2 == pin || $3 == pin) { $4 = $4 * 100000 }
        { print }' $spef > $spef.planted
    cmp -s $spef $spef.planted && { echo "no capture register clock pin in $spef"; exit 1; }
    mv $spef.planted $spef
done
'''
command = "make check-clocks CLOCK_DB=build/flow/eco/mansard_ahci.odb CLOCK_SPEF_DIR=build/flow/eco/timing THREADS=1"
says = "FAIL: p0 rx_capture spread"
needs = ["build/flow/eco/mansard_ahci.odb", "build/flow/eco/timing/slow.spef", "build/flow/eco/timing/fast.spef"]

# The figures are brought up to date first, so that the sheet step reads the
# planted margin instead of measuring it again.
[[fault]]
name = "sheet_negative_margin"
build = '''
make --no-print-directory "$(pwd -P)/build/checks/sheets/slow.tcl" "$(pwd -P)/build/checks/sheets/fast.tcl" \
    SHEET_DB=build/flow/eco/mansard_ahci.odb THREADS=1
cat tests/cases/sheet_negative_margin.tcl >> build/checks/sheets/slow.tcl
'''
command = "make interface-sheets SHEET_DB=build/flow/eco/mansard_ahci.odb THREADS=1"
says = "FAIL: port 0 RX hold"
needs = ["build/flow/eco/mansard_ahci.odb", "build/flow/eco/mansard_ahci.spef"]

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
command = "make constant-registers"
says = "FAIL: tied high u_axi_master.bus_on_q"
needs = ["build/synth/mansard_ahci.v"]

# Port 0's RX bank 0 turned to R0 in the placed DEF, which is first written
# again if it is older than the placed database. The database is taken as it
# stands (-o), so that the copy never reruns placement.
[[fault]]
name = "floorplan_turned_macro"
build = '''
make --no-print-directory "$(pwd -P)/build/flow/placed.def" THREADS=1 \
    -o "$(pwd -P)/build/flow/results/ihp-sg13g2/mansard_ahci/base/3_place.odb"
sed -i '/ u_port0\.u_link\.u_rx_buffer\.u_bank0\.u_macro RM_/s/ FS ;$/ N ;/' build/flow/placed.def
grep -q ' u_port0\.u_link\.u_rx_buffer\.u_bank0\.u_macro RM_.* N ;$' build/flow/placed.def
'''
command = 'make check-floorplan THREADS=1 -o "$(pwd -P)/build/flow/results/ihp-sg13g2/mansard_ahci/base/3_place.odb"'
says = "Floorplan check failed"
needs = ["build/flow/results/ihp-sg13g2/mansard_ahci/base/3_place.odb", "build/flow/placed.def"]

# The slow functional view is replaced by the fast one once every view and
# flat figure is up to date, and the view check must fail on it. The layout
# is taken as it stands (-o), so that the copy never reruns the flow.
[[fault]]
name = "views_wrong_corner"
build = '''
make --no-print-directory check-views -o build/flow/eco/mansard_ahci.gds
cp build/views/mansard_ahci_func_fast.lib build/views/mansard_ahci_func_slow.lib
'''
command = "make check-views -o build/flow/eco/mansard_ahci.gds"
says = "View check failed for func at the slow corner"
needs = ["build/flow/eco/mansard_ahci.odb", "build/flow/eco/mansard_ahci.def"]

# The wire from p1_tx_data[13]'s output buffer to its pin scaled in both
# SPEFs to the capacitance of 500 um of signal wire, as if the buffer stood
# that far away. The TX check must fail on release 2.1's bar; a bar derived
# from this layout falls with the margin and would pass it.
[[fault]]
name = "tx_far_output_buffer"
build = "python3 tests/cases/tx_far_output_buffer.py build/flow/eco/timing/slow.spef build/flow/eco/timing/fast.spef"
command = "make check-tx THREADS=1"
says = "FAIL: p1 TX setup margin"
needs = ["build/flow/eco/mansard_ahci.odb", "build/flow/eco/timing/slow.spef", "build/flow/eco/timing/fast.spef"]
