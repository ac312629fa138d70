include = "signoff/mansard_ahci.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/mansard_ahci.v"
def = "build/flow/eco/mansard_ahci.def"
gds = "build/flow/eco/mansard_ahci.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# SCAN PORTS
# The limits leave the test ports to the project. The tester gets a fifth of
# each chain's period, in both modes.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 1.3]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 1.3]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 8.0]

# FUNCTIONAL PORTS IN SHIFT MODE
# The same windows as in func mode, against the mean clock arrival, since
# the PHY samples nothing during shift. The RX window keeps its 1.8 ns
# before the 40 ns edge.
[[timing.port]]
name = ["p0_rx_*", "p1_rx_*"]
modes = ["shift"]
input_ns = [1.4, 38.2]

# In shift mode the tester strobes the TX pins after phy_txclk's launch
# edge, so their hold bound is 0 ns, as for the north outputs.
[[timing.port]]
name = ["p0_tx_*", "p1_tx_*"]
modes = ["shift"]
output_ns = [0.0, 1.5]

[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["reg_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_awsize", "axi_awburst", "axi_awlock", "axi_awcache", "axi_awprot",
         "axi_arsize", "axi_arburst", "axi_arlock", "axi_arcache", "axi_arprot"]
reason = "every burst is INCR of 8-byte beats, normal, modifiable and unprivileged, as the interface specification fixes"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "register addresses are dword aligned and bits 1:0 are ignored, as the interface specification states"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "txclk_rst_n", "p0_rxclk_rst_n", "p1_rxclk_rst_n"]
modes = ["func"]
reason = "each reset pin is released through reset_sync in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_port*.u_link.u_rx_buffer.*_gray_q", "u_port*.u_link.u_tx_buffer.*_gray_q",
        "u_port*.u_link.u_link_rx.write_gray_q", "u_port*.u_link.u_link_ctrl.read_gray_q"]
reason = "Gray pointers of the buffers, frame FIFOs and primitive FIFO, which step once per cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_port*.u_link.*_reset.req_q", "u_port*.u_link.*_reset.ack_q"]
reason = "request and answer levels of the reset handshake of each crossing structure"

[[crossing]]
scheme = "synchroniser"
from = ["u_port*.u_link.u_rx_buffer.event_toggle_q", "u_port*.u_link.u_tx_buffer.done_toggle_q",
        "u_port*.u_link.u_tx_buffer.cominit_toggle_q"]
reason = "toggles for error events, FIS done and COMINIT, each held until the next one"

[[crossing]]
scheme = "synchroniser"
from = ["u_port*.u_port_regs.abort_q", "u_port*.u_port_regs.comreset_q",
        "u_port*.u_link.u_rx_buffer.flush_ack_q", "u_port*.u_link.u_tx_buffer.flush_ack_q",
        "u_port*.u_link.u_rx_buffer.almost_full_q", "u_port*.u_link.u_link_ctrl.dev_present_q",
        "u_port*.u_link.u_link_ctrl.link_up_q", "u_port*.u_link.u_link_ctrl.prim_up_q",
        "u_port*.u_link.u_link_rx.run_level_q", "u_port*.u_link.u_link_rx.rx_capture_cominit",
        "u_port*.u_link.u_link_rx.rx_capture_comwake"]
reason = "slow levels: abort and COMRESET requests and their answers, buffer level, link and device status, OOB detection"

[[crossing]]
scheme = "qualified"
from = ["u_port*.u_link.u_rx_buffer.frame_entry_q", "u_port*.u_link.u_tx_buffer.frame_entry_q",
        "u_port*.u_link.u_link_rx.prim_entry_q", "u_port*.u_link.u_tx_buffer.done_status_q"]
reason = "FIFO words and the FIS status, read only behind the synchronized Gray pointer or done toggle of their structure"

# DECKS
# Over 10,000 cells the kit's extra rules are left out, as at a release.
[decks]
extra_rules = false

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
