source $::env(FLOW_DIR)/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A first placement gives the locations that the chains are ordered by.
global_placement -density $::env(PLACE_DENSITY) -skip_io

# CLOCK DOMAINS
# Trace each flop's clock back through gates, buffers and inverters to its
# port. Inverted flops lead their chain, so that every bit shifts once.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc clock_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inverted] }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $::clock_gate_master} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master -> kind]} {
            if {[string match *inv $kind]} { set inverted [expr {!$inverted}] }
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
        if {$net eq "NULL"} break
    }
    return {}
}

# Spare groups go in before the flops are collected, so that their flops are
# stitched into chains of their own clocks like any other.
source $::env(FLOW_DIR)/spares.tcl

set domains {}
set untraced {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [dict values $::scan_twin]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source eq ""} { lappend untraced [$inst getName]; continue }
    dict lappend domains [lindex $source 0] [list $inst [lindex $source 1]]
}
if {[llength $untraced]} {
    utl::error FLW 904 "[llength $untraced] flops have no traceable clock, such as [lindex $untraced 0]"
}

# CHAINS
# Each domain is cut into vertical strips of equal count, one chain a strip,
# and each strip is walked in rows of 20 um, alternating direction.
set chain_plan {core_clk {0 1 2 3 4 5 6 7} phy_txclk {8 9} p0_rxclk {10} p1_rxclk {11}}
foreach domain [dict keys $domains] {
    if {![dict exists $chain_plan $domain]} { utl::error FLW 905 "flops on clock $domain have no scan chain" }
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list $x $y
}

proc order_strip {members band} {
    set keyed {}
    foreach member $members {
        lassign $member inst inverted
        lassign [location $inst] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list [expr {!$inverted}] $row $along $inst]
    }
    set sorted [lsort -integer -index 2 $keyed]
    set sorted [lsort -integer -index 1 $sorted]
    set sorted [lsort -integer -index 0 $sorted]
    lmap entry $sorted { lindex $entry 3 }
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

set scan_out_gate [$db findMaster sg13g2_and2_1]
set scan_out_buffer [$db findMaster sg13g2_buf_2]
set scan_enable [[$block findBTerm scan_en] getNet]
set band [expr {20 * $dbu}]
dict for {domain chains} $chain_plan {
    if {![dict exists $domains $domain]} { utl::error FLW 906 "no flops found on clock $domain" }
    set members [lsort -integer -index 1 [lmap member [dict get $domains $domain] {
        list $member [lindex [location [lindex $member 0]] 0]
    }]]
    set members [lmap entry $members { lindex $entry 0 }]
    set count [llength $chains]
    set size [expr {([llength $members] + $count - 1) / $count}]
    foreach chain $chains {
        set strip [lrange $members [expr {[lsearch $chains $chain] * $size}] [expr {([lsearch $chains $chain] + 1) * $size - 1}]]
        set flops [order_strip $strip $band]

        # A chain must not end on a synchronizer's first stage.
        set last [llength $flops]
        while {$last > 0 && [string match *stage1_q* [[lindex $flops $last-1] getName]]} { incr last -1 }
        if {$last == 0} { utl::error FLW 907 "chain $chain holds only synchronizer first stages" }
        set flops [concat [lreplace $flops $last-1 $last-1] [list [lindex $flops $last-1]]]

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $net
        }
        foreach flop $flops {
            [$flop findITerm SCD] connect $net
            set net [output_net $flop]
        }

        # The RTL ties each scan output low. The last flop replaces the tie
        # through an AND with scan_en, so that the output stays low in
        # functional mode as the interface specification requires, and a
        # buffer drives the port.
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set out_net [$scan_out getNet]
        if {$out_net eq "NULL"} {
            set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
            $scan_out connect $out_net
        }
        foreach iterm [$out_net getITerms] {
            set tie [$iterm getInst]
            if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
                utl::error FLW 908 "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
            }
            odb::dbInst_destroy $tie
        }
        set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
        set out_gate [odb::dbInst_create $block $scan_out_gate "scan_out_gate_$chain"]
        [$out_gate findITerm A] connect $net
        [$out_gate findITerm B] connect $scan_enable
        [$out_gate findITerm X] connect $gated_net
        set out_buffer [odb::dbInst_create $block $scan_out_buffer "scan_out_buffer_$chain"]
        [$out_buffer findITerm A] connect $gated_net
        [$out_buffer findITerm X] connect $out_net
        lassign [location [lindex $flops end]] x y
        foreach cell [list $out_gate $out_buffer] {
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
        }
        # Repair takes out buffers it did not place, and the port must keep one.
        $out_buffer setDoNotTouch 1
        puts "Scan chain $chain on $domain: [llength $flops] flops"
    }
}

# The scan output cells are new, so they join the supplies here.
global_connect
