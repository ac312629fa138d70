include = "signoff/mansard_ahci.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/mansard_ahci.v"
def = "build/flow/final/mansard_ahci.def"
gds = "build/flow/final/mansard_ahci.gds"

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

[[timing.port]]
name = ["p0_tx_*", "p1_tx_*"]
modes = ["shift"]
output_ns = [-1.0, 1.5]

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
