set faults 0
proc fail {message} {
    incr ::faults
    puts "FAIL: $message"
}
proc pass {message} { puts "ok: $message" }

# FLOW SETTINGS
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*=\s*(.*)$} $line -> name value]} { dict set settings $name [string trim $value] }
}
close $config
proc setting {name} { dict get $::settings $name }

# DESIGN
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(PLACED_DEF)
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
    puts "Planting the fault of $::env(FAULT)"
    source $::env(FAULT)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { expr {double($value) / $::dbu} }

# OUTLINE AND UTILIZATION
# The die and core are the fixed boxes of the settings, to the database unit.
# Utilization is judged before the clock tree against the settings' figure,
# the 52% that sized the outline or the compact derivative's 65.9%, within
# two points, since repair and port buffers move it.
proc box_of {rect} { lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] { um $value } }
foreach {name rect} [list DIE_AREA $die CORE_AREA $core] {
    set expected [lmap value [setting $name] { expr {double($value)} }]
    set found [box_of $rect]
    set off 0
    foreach a $expected b $found { if {abs($a - $b) > 0.0005} { set off 1 } }
    if {$off} { fail "[string tolower [string map {_ { }} $name]] is $found um, not $expected" } else { pass "[string tolower [string map {_ { }} $name]] $found um" }
}
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 3.0) > 0.03} { fail [format "die aspect %.3f, not 3:1" $aspect] } else { pass [format "die aspect %.3f" $aspect] }
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {$area / (double([$core dx]) * [$core dy])}]
set target [setting CORE_UTILIZATION_TARGET]
if {abs($utilization - $target) > 0.02} {
    fail [format "utilization %.3f, target %.2f" $utilization $target]
} else {
    pass [format "utilization %.3f, target %.2f" $utilization $target]
}

# MACROS
# Each buffer column is flush with its side edge. RX bank 0 and TX bank 0 face
# up (MX) and RX bank 1 and TX bank 1 face down (R0), so that each pair faces
# its channel. The tag-context macros face each other at the centre.
proc inst_named {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { fail "no instance $name" }
    return $inst
}
foreach port {0 1} {
    set expected [list \
        u_port${port}.u_link.u_rx_buffer.u_bank0.u_macro MX \
        u_port${port}.u_link.u_rx_buffer.u_bank1.u_macro R0 \
        u_port${port}.u_link.u_tx_buffer.u_bank0.u_macro MX \
        u_port${port}.u_link.u_tx_buffer.u_bank1.u_macro R0]
    set below [$core yMin]
    foreach {name orientation} $expected {
        set inst [inst_named $name]
        if {$inst eq "NULL"} continue
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orientation} { fail "$name is [$inst getOrient], not $orientation" }
        set edge [expr {$port == 0 ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
        if {$edge != 0} { fail "$name stands [um $edge] um off its side edge" }
        if {[$box yMin] < $below} { fail "$name is out of column order" }
        set below [$box yMax]
    }
}
set upper [inst_named u_port0.u_tag_ctx.u_ram.u_macro]
set lower [inst_named u_port1.u_tag_ctx.u_ram.u_macro]
if {$upper ne "NULL" && $lower ne "NULL"} {
    if {[$upper getOrient] ne "R0" || [$lower getOrient] ne "MX"} { fail "the tag-context macros do not face each other" }
    if {[[$upper getBBox] yMin] <= [[$lower getBBox] yMax]} { fail "port 0's tag-context macro is not above port 1's" }
    set centre [expr {([$core xMin] + [$core xMax]) / 2}]
    if {abs([[$upper getBBox] xCenter] - $centre) > $dbu} { fail "the tag-context macros are off the centre" }
}

# KEEP-OUTS
# Every macro has a hard blockage of its halo, and no cell stands in it.
set halo [expr {round([setting MACRO_HALO] * $dbu)}]
set blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend blockages [$blockage getBBox] }
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {max([$core xMin], [$box xMin] - $halo)}]
    set y0 [expr {max([$core yMin], [$box yMin] - $halo)}]
    set x1 [expr {min([$core xMax], [$box xMax] + $halo)}]
    set y1 [expr {min([$core yMax], [$box yMax] + $halo)}]
    set covered 0
    foreach keep_out $blockages {
        if {[$keep_out xMin] <= $x0 && [$keep_out yMin] <= $y0 && [$keep_out xMax] >= $x1 && [$keep_out yMax] >= $y1} { set covered 1 }
    }
    if {!$covered} { fail "[$macro getName] has no keep-out of [setting MACRO_HALO] um" }
    dict set keep_outs [$macro getName] [list $x0 $y0 $x1 $y1]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict for {name area} $keep_outs {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr intruders
            if {$intruders <= 3} { puts "  [$inst getName] stands in the keep-out of $name" }
        }
    }
}
if {$intruders} { fail "$intruders cells stand in macro keep-outs" } else { pass "[llength $macros] macros with clear keep-outs" }

# PINS
# PHY pins on the south edge, port 0 west of phy_txclk and port 1 east of it,
# each group at the inner end of its column. Everything else is north, with
# the AXI pins centred.
set column_width [[[inst_named u_port0.u_link.u_rx_buffer.u_bank0.u_macro] getMaster] getWidth]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
proc pin_location {bterm} {
    lassign [$bterm getFirstPinLocation] found x y
    list $x $y
}
proc edge_of {bterm} {
    global die
    lassign [pin_location $bterm] x y
    set distances [list \
        [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north \
        [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
    lindex [lsort -integer -stride 2 -index 0 $distances] 1
}
set axi_sum 0
set axi_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side [edge_of $bterm]
    lassign [pin_location $bterm] x y
    if {[regexp {^p([01])_(rx_|tx_|rxclk$|txclk_fwd$)} $name -> port]} {
        set inner [expr {$port == 0 ? [$core xMin] + $column_width : [$core xMax] - $column_width}]
        if {$side ne "south"} {
            fail "$name is on the $side edge"
        } elseif {abs($x - $inner) > 150 * $dbu} {
            fail "$name lies [um [expr {abs($x - $inner)}]] um from the inner end of its column"
        } elseif {($port == 0) != ($x < $centre)} {
            fail "$name is on the wrong side of phy_txclk"
        }
    } elseif {$name eq "phy_txclk"} {
        if {$side ne "south" || abs($x - $centre) > 20 * $dbu} { fail "phy_txclk is not at the south centre" }
    } elseif {$side ne "north"} {
        fail "$name is on the $side edge"
    }
    if {[string match axi_* $name]} {
        set axi_sum [expr {$axi_sum + $x}]
        incr axi_count
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} { fail "$name has a pin on $layer" }
        }
    }
}
if {$axi_count && abs($axi_sum / $axi_count - $centre) > 0.05 * [$die dx]} { fail "the AXI pins are not centred on the north edge" }

# PORT REGISTERS
# Each port's RX capture and TX launch registers stand within the fence reach
# of the die edge and of their pin group.
set reach [expr {[setting PORT_FENCE_REACH] * $dbu}]
foreach port {0 1} {
    set xs {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^p${port}_(rx_|tx_|rxclk$|txclk_fwd$)" [$bterm getName]]} { lappend xs [lindex [pin_location $bterm] 0] }
    }
    set low [expr {[tcl::mathfunc::min {*}$xs] - $reach / 2}]
    set high [expr {[tcl::mathfunc::max {*}$xs] + $reach / 2}]
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp "^u_port${port}\\..*(rx_capture_|tx_launch_)" [$inst getName]]} continue
        if {![string match *sdfrbp* [[$inst getMaster] getName]]} continue
        incr count
        lassign [$inst getLocation] x y
        if {$y - [$die yMin] > $reach || $x < $low || $x > $high} {
            fail "[$inst getName] stands [um [expr {$y - [$die yMin]}]] um from the edge, outside its fence"
        }
    }
    if {$count != 42} { fail "port $port has $count RX capture and TX launch registers, not 42" }
}

# ROUTING LAYERS
# Signals use Metal1 to Metal5, and the supply pins lie on TopMetal1 alone.
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
if {[setting MAX_ROUTING_LAYER] ni $layers || [setting MIN_ROUTING_LAYER] ni $layers} {
    fail "routing layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER] leave Metal1 to Metal5"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] eq "TopMetal2"} { fail "[$net getName] has a wire on TopMetal2"; break }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} { fail "supply pin of [$net getName] on [[$box getTechLayer] getName]"; break }
            }
        }
    }
}

# SCAN CHAINS
# Chains 0 to 7 shift on core_clk, 8 and 9 on phy_txclk, 10 on p0_rxclk and 11
# on p1_rxclk. Every scan flop is on one chain, no chain ends on the first
# stage of a synchronizer, and each reaches its scan output through an AND
# with scan_en.
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk phy_txclk phy_txclk p0_rxclk p1_rxclk}
proc clock_source {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}
# The nets that carry a net's value through buffers, delay cells and pairs of
# inverters, which port buffering and repair put on scan paths.
proc buffered_nets {net} {
    set queue [list $net 0]
    set seen [dict create $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue current inverted]
        foreach iterm [$current getITerms] {
            if {[[$iterm getMTerm] getName] ne "A"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                set output [[$inst findITerm X] getNet]
                set parity $inverted
            } elseif {[string match sg13g2_inv_* $master]} {
                set output [[$inst findITerm Y] getNet]
                set parity [expr {!$inverted}]
            } else {
                continue
            }
            if {$output eq "NULL" || [dict exists $seen $output]} continue
            dict set seen $output $parity
            lappend queue $output $parity
        }
    }
    set nets {}
    dict for {reached parity} $seen {
        if {!$parity} { lappend nets $reached }
    }
    return $nets
}
proc scan_load {net} {
    foreach reached [buffered_nets $net] {
        foreach iterm [$reached getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
        }
    }
    return NULL
}
# The nets behind an AND of a net with scan_en, which holds a scan output low
# in functional mode.
proc gated_nets {net} {
    set gated {}
    foreach reached [buffered_nets $net] {
        foreach iterm [$reached getITerms] {
            set inst [$iterm getInst]
            if {![string match sg13g2_and2_* [[$inst getMaster] getName]]} continue
            set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
            if {[[$inst findITerm $other] getNet] ni $::scan_enable} continue
            lappend gated {*}[buffered_nets [[$inst findITerm X] getNet]]
        }
    }
    return $gated
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
}
set scan_enable [buffered_nets [[$block findBTerm scan_en] getNet]]
for {set chain 0} {$chain < 12} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while {$net ne "NULL"} {
        set next [scan_load $net]
        if {$next eq "NULL"} break
        set name [$next getName]
        if {[dict get $scan_flops $name]} { fail "$name is on two chains"; break }
        dict set scan_flops $name 1
        if {[[$next findITerm SCE] getNet] ni $scan_enable} { fail "$name is not shifted by scan_en" }
        set source [clock_source [[$next findITerm CLK] getNet]]
        if {$source ne $clock} { fail "chain $chain on $clock holds $name, clocked by $source" }
        incr length
        set last $name
        set net [[$next findITerm Q] getNet]
    }
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    if {$out_net in [buffered_nets $net]} {
        fail "scan_out\[$chain\] is not held low by scan_en"
    } elseif {$out_net ni [gated_nets $net]} {
        fail "chain $chain does not reach scan_out\[$chain\]"
    }
    if {[string match *stage1_q* $last]} { fail "chain $chain ends on the synchronizer stage $last" }
    puts "chain $chain on $clock: $length flops, ends on $last"
}
set stray 0
dict for {name stitched} $scan_flops {
    if {!$stitched} { incr stray }
}
if {$stray} { fail "$stray scan flops are on no chain" } else { pass "[dict size $scan_flops] scan flops on 12 chains" }

if {$faults} {
    puts "Floorplan check failed: $faults faults"
    exit 1
}
puts "Floorplan check passed"
