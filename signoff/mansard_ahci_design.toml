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
# The TX pins keep their functional window in shift mode too, which the
# specification's limits set for both modes.
[[timing.port]]
name = ["p0_rx_*", "p1_rx_*"]
modes = ["shift"]
input_ns = [1.4, 38.2]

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
        "u_port*.u_link.u_tx_buffer.cominit_toggle_q", "u_port*.u_link.u_tx_buffer.hold_toggle_q",
        "u_port*.u_link.u_tx_buffer.release_toggle_q"]
reason = "toggles for error events, FIS done, COMINIT and the held frame's request and release, each held until the next one"

[[crossing]]
scheme = "synchroniser"
from = ["u_port*.u_port_regs.abort_q", "u_port*.u_port_regs.comreset_q",
        "u_port*.u_link.u_rx_buffer.flush_ack_q", "u_port*.u_link.u_tx_buffer.flush_ack_q",
        "u_port*.u_link.u_rx_buffer.almost_full_q", "u_port*.u_link.u_link_ctrl.dev_present_q",
        "u_port*.u_link.u_link_ctrl.link_up_q", "u_port*.u_link.u_link_ctrl.prim_up_q",
        "u_port*.u_link.u_link_ctrl.receiving_q", "u_port*.u_transport.withdraw_req_q",
        "u_port*.u_link.u_tx_buffer.withdraw_ack_q",
        "u_port*.u_link.u_link_rx.run_level_q", "u_port*.u_link.u_link_rx.rx_capture_cominit",
        "u_port*.u_link.u_link_rx.rx_capture_comwake"]
reason = "slow levels: abort, COMRESET and withdrawal requests and their answers, buffer level, link and device status, OOB detection"

[[crossing]]
scheme = "qualified"
from = ["u_port*.u_link.u_rx_buffer.frame_entry_q", "u_port*.u_link.u_tx_buffer.frame_entry_q",
        "u_port*.u_link.u_link_rx.prim_entry_q", "u_port*.u_link.u_tx_buffer.done_status_q"]
reason = "FIFO words and the FIS status, read only behind the synchronized Gray pointer or done toggle of their structure"

# DECKS
# Over 10,000 cells the kit's extra rules are left out, as at a release.
[decks]
extra_rules = false

