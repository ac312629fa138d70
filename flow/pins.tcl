set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set centre [expr {($core_left + $core_right) / 2}]
set sram_width [expr {double([[[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist] getWidth]) / $dbu}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
        }
    }
    return [lsort -dictionary -unique $names]
}

# SOUTH EDGE
# Each port's PHY pins sit at a fixed pitch on Metal2, centred on the inner end
# of its buffer column. RX pins lie on the outer side, and each clock sits in
# the middle of its data.
set pitch 4.80
set die_bottom [expr {double([[$block getDieArea] yMin]) / $dbu}]
foreach port {0 1} {
    set rx [port_names [list p${port}_rx_*]]
    set tx [port_names [list p${port}_tx_*]]
    set rx_group [concat [lrange $rx 0 10] p${port}_rxclk [lrange $rx 11 end]]
    set tx_group [concat [lrange $tx 0 10] p${port}_txclk_fwd [lrange $tx 11 end]]
    if {$port == 0} {
        set inner [expr {$core_left + $sram_width}]
        set pins [concat $rx_group $tx_group]
    } else {
        set inner [expr {$core_right - $sram_width}]
        set pins [concat [lreverse $tx_group] [lreverse $rx_group]]
    }
    set x [expr {round(($inner - $pitch * ([llength $pins] - 1) / 2) / 0.48) * 0.48}]
    foreach pin $pins {
        place_pin -pin_name $pin -layer Metal2 -location [list $x $die_bottom] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}
place_pin -pin_name phy_txclk -layer Metal2 -location [list [expr {round($centre / 0.48) * 0.48}] $die_bottom] -force_to_die_boundary

# NORTH EDGE
# AXI in the centre, the register port to the west, clocks, resets and test
# to the east.
set axi_half 480
set axi [port_names axi_*]
set_io_pin_constraint -pin_names $axi -region top:[expr {$centre - $axi_half}]-[expr {$centre + $axi_half}]
set register [port_names {reg_* irq}]
set_io_pin_constraint -pin_names $register \
    -region top:[expr {$centre - $axi_half - 320}]-[expr {$centre - $axi_half - 20}]
set control [port_names {core_clk *_rst_n scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -pin_names $control \
    -region top:[expr {$centre + $axi_half + 20}]-[expr {$centre + $axi_half + 220}]

# The south pins are fixed already, so place_pins moves only the north ones.
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks
