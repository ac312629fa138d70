# CLOCKS
if {$mode in {func flow}} {
    set core_period 6.666
    set tx_period 6.666
    set rx_period 6.664
} else {
    set core_period 40.0
    set tx_period 40.0
    set rx_period 40.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name phy_txclk -period $tx_period [get_ports phy_txclk]
create_clock -name p0_rxclk -period $rx_period [get_ports p0_rxclk]
create_clock -name p1_rxclk -period $rx_period [get_ports p1_rxclk]

# The PHY captures TX data on the inverted phy_txclk that leaves with it.
foreach port {0 1} {
    create_generated_clock -name p${port}_txclk_fwd -source [get_ports phy_txclk] -divide_by 1 -invert \
        [get_ports p${port}_txclk_fwd]
}

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# The flow leaves scan_en and test_mode free, so that its repair sees the
# scan paths and reset bypasses of shift mode beside the functional paths.
if {$mode eq "func"} {
    # Functional mode runs with the scan muxes off and every clock gate on its enable.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode keeps every reset behind its synchronizer.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode selects the scan path of every flop and opens every clock gate.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode hands every flop's reset straight to its reset pin.
    set_case_analysis 1 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DESIGN RULES
# The plan derives the transition limit from the period and the cells'
# tables. The Liberty's own 2.5 ns allows slopes that cost a path several
# tenths of a nanosecond. Capacitance keeps each cell's Liberty limit.
set_max_transition 0.6 [current_design]

# PHY RX, against each port's rxclk at the pin
# In shift mode the PHY samples nothing, so its pins are timed like the
# tester's, against the mean arrival of their clock.
source /opt/signoff/sdc.tcl
foreach port {0 1} {
    set rx_inputs [get_ports "p${port}_rx_data\[*\] p${port}_rx_charisk\[*\] p${port}_rx_cominit p${port}_rx_comwake p${port}_rx_decerr"]
    if {$mode in {func flow}} {
        set_input_delay -clock p${port}_rxclk -min 1.4 $rx_inputs
        set_input_delay -clock p${port}_rxclk -max [expr {$rx_period - 1.8}] $rx_inputs
    }
    if {$mode in {shift flow}} {
        set rx_reference [at_mean_arrival p${port}_rxclk]
        set_input_delay {*}$rx_reference -min 1.4 -add_delay $rx_inputs
        set_input_delay {*}$rx_reference -max [expr {$rx_period - 1.8}] -add_delay $rx_inputs
    }
}

# PHY TX, against the forwarded clock at the pin
# The PHY is the only receiver of the TX pins, and it captures them on the
# forwarded clock in every mode. In shift mode they toggle with the chains at
# 25 MHz while the SoC holds its PHY, so the functional window holds them
# there too.
foreach port {0 1} {
    set tx_outputs [get_ports "p${port}_tx_data\[*\] p${port}_tx_charisk\[*\] p${port}_tx_cominit p${port}_tx_comwake p${port}_tx_elecidle"]
    set_output_delay -clock p${port}_txclk_fwd -min -1.0 $tx_outputs
    set_output_delay -clock p${port}_txclk_fwd -max 1.5 $tx_outputs
}

# NORTH INTERFACES, against the mean core_clk arrival
set outside [at_mean_arrival core_clk]
set axi_inputs [get_ports {axi_awready axi_arready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid
                            axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid}]
set axi_outputs [get_ports {axi_aw*[*] axi_awlock axi_awvalid axi_ar*[*] axi_arlock axi_arvalid
                             axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready axi_rready}]
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_input_delay {*}$outside -max 3.0 $axi_inputs
set_output_delay {*}$outside -min 0.0 $axi_outputs
set_output_delay {*}$outside -max 3.0 $axi_outputs
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_rdata[*] reg_ack irq}]
set_input_delay {*}$outside -min 0.0 $reg_inputs
set_input_delay {*}$outside -max 3.5 $reg_inputs
set_output_delay {*}$outside -min 0.0 $reg_outputs
set_output_delay {*}$outside -max 3.5 $reg_outputs

# SCAN PORTS, against the mean arrival of each chain's clock
# Chains 0 to 7 shift on core_clk, 8 and 9 on phy_txclk, 10 on p0_rxclk and
# 11 on p1_rxclk. The tester budget is a fifth of the period.
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk phy_txclk phy_txclk p0_rxclk p1_rxclk}
for {set chain 0} {$chain < 12} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set budget [expr {[get_property [get_clocks $clock] period] / 5.0}]
    set tester [at_mean_arrival $clock]
    set_input_delay {*}$tester -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$tester -max $budget [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$tester -min 0.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$tester -max $budget [get_ports "scan_out\[$chain\]"]
}

# RESETS
# The resets are asserted asynchronously and released through reset_sync in
# each domain, so they get a bound of one period and no removal check.
foreach {reset clock} {core_rst_n core_clk txclk_rst_n phy_txclk p0_rxclk_rst_n p0_rxclk p1_rxclk_rst_n p1_rxclk} {
    set_input_delay -clock $clock 0.0 [get_ports $reset]
    # Asynchronous assertion is bounded by one period of the reset's own domain.
    set_max_delay [get_property [get_clocks $clock] period] -ignore_clock_latency -from [get_ports $reset]
    # Release is synchronized in each domain, so removal against the raw pin is meaningless.
    set_false_path -hold -from [get_ports $reset]
}

# CROSSINGS
# Every crossing goes through Gray pointers, toggles or two-flop synchronizers.
# The launch data is bounded by one period of the destination, and hold does
# not apply between asynchronous clocks.
# Crossings into core_clk are bounded by one core_clk period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks {phy_txclk p0_rxclk p1_rxclk}] -to [get_clocks core_clk]
# Crossings into core_clk need no hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks {phy_txclk p0_rxclk p1_rxclk}] -to [get_clocks core_clk]
# Crossings into phy_txclk are bounded by one phy_txclk period.
set_max_delay $tx_period -ignore_clock_latency -from [get_clocks {core_clk p0_rxclk p1_rxclk}] -to [get_clocks phy_txclk]
# Crossings into phy_txclk need no hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks {core_clk p0_rxclk p1_rxclk}] -to [get_clocks phy_txclk]
foreach port {0 1} {
    # Crossings into each rxclk are bounded by one rxclk period.
    set_max_delay $rx_period -ignore_clock_latency -from [get_clocks {core_clk phy_txclk}] -to [get_clocks p${port}_rxclk]
    # Crossings into each rxclk need no hold check between asynchronous clocks.
    set_false_path -hold -from [get_clocks {core_clk phy_txclk}] -to [get_clocks p${port}_rxclk]
}
