set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

proc on_row {y} {
    global core_bottom row_height
    expr {$core_bottom + ceil(($y - $core_bottom) / $row_height - 1e-6) * $row_height}
}

proc macro_size {pattern} {
    set inst [lindex [find_instances $pattern] 0]
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc find_instances {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { utl::error FLW 902 "$pattern matches [llength $found] instances" }
    return $found
}

# BUFFER COLUMNS
# From the south: link band, RX bank 0 (pins up), channel C1, RX bank 1
# (pins down), gap, TX bank 0 (pins up), channel C2, TX bank 1 (pins down).
lassign [macro_size u_port0.u_link.u_rx_buffer.u_bank0.u_macro] sram_width sram_height
set rx0_y [on_row [expr {$core_bottom + $::env(LINK_BAND_HEIGHT)}]]
set rx1_y [on_row [expr {$rx0_y + $sram_height + $::env(CHANNEL_HEIGHT)}]]
set tx0_y [on_row [expr {$rx1_y + $sram_height + $::env(MACRO_GAP)}]]
set tx1_y [on_row [expr {$tx0_y + $sram_height + $::env(CHANNEL_HEIGHT)}]]
foreach port {0 1} {
    set x [expr {$port == 0 ? $core_left : $core_right - $sram_width}]
    set stack [list \
        u_port${port}.u_link.u_rx_buffer.u_bank0.u_macro $rx0_y MX \
        u_port${port}.u_link.u_rx_buffer.u_bank1.u_macro $rx1_y R0 \
        u_port${port}.u_link.u_tx_buffer.u_bank0.u_macro $tx0_y MX \
        u_port${port}.u_link.u_tx_buffer.u_bank1.u_macro $tx1_y R0]
    foreach {pattern y orientation} $stack {
        set inst [find_instances $pattern]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    }
}

# TAG CONTEXTS
# Stacked at the centre around a shared channel, port 0 above facing down.
lassign [macro_size u_port0.u_tag_ctx.u_ram.u_macro] ctx_width ctx_height
set x [expr {($core_left + $core_right - $ctx_width) / 2}]
set middle [expr {($core_bottom + $::env(LINK_BAND_HEIGHT) + $core_top) / 2}]
set ctx1_y [on_row [expr {$middle - $::env(CONTEXT_CHANNEL_HEIGHT) / 2 - $ctx_height}]]
set ctx0_y [on_row [expr {$ctx1_y + $ctx_height + $::env(CONTEXT_CHANNEL_HEIGHT)}]]
place_macro -macro_name [[find_instances u_port0.u_tag_ctx.u_ram.u_macro] getName] -location [list $x $ctx0_y] -orientation R0 -exact
place_macro -macro_name [[find_instances u_port1.u_tag_ctx.u_ram.u_macro] getName] -location [list $x $ctx1_y] -orientation MX -exact

# HALOS
# Cells keep off a ring round every macro, so the pins stay reachable.
set halo $::env(MACRO_HALO)
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set x0 [expr {max($core_left, double([$box xMin]) / $dbu - $halo)}]
    set y0 [expr {max($core_bottom, double([$box yMin]) / $dbu - $halo)}]
    set x1 [expr {min($core_right, double([$box xMax]) / $dbu + $halo)}]
    set y1 [expr {min($core_top, double([$box yMax]) / $dbu + $halo)}]
    create_blockage -region [list $x0 $y0 $x1 $y1] -inst [$inst getName]
}
