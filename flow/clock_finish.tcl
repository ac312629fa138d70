source $::env(FLOW_DIR)/scan_cells.tcl
source $::env(FLOW_DIR)/clock_figures.tcl

set block [ord::get_db_block]
estimate_parasitics -placement

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    return $loads
}

# The nets from the clock pin down to root, then the tree below root.
proc tree_nets_of {root} {
    set found {}
    set net [[ord::get_db_block] findNet $root]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set net [[[$driver getInst] findITerm A] getNet]
        lappend found $net
    }
    set queue [list [[ord::get_db_block] findNet $root]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_tree_buffer $inst] && ![string match *_early_buffer* [$inst getName]]} {
                lappend queue [output_net_of $inst]
            }
        }
    }
    return $found
}

proc driver_arrival {net} {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set box [[$driver getInst] getBBox]
        set time [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
        return [list $time [$box xCenter] [$box yCenter]]
    }
    set bterm [lindex [$net getBTerms] 0]
    lassign [$bterm getFirstPinLocation] found x y
    list 0.0 $x $y
}

# The tree net below root (or above it, up to the pin) whose arrival best
# gives the target at a buffer placed at the pin, or the best count of them.
# The estimate counts the wire at 0.4 ps/um, the buffer at 120 ps and the miss
# of an earlier pick. A late arrival counts twice, since it widens the skew.
# Only a net driven by a buffer of drive 8 or 16 can take a branch: an SRAM
# across the core adds up to 0.1 pF of wire, which held a buf_1 of the
# core_clk tree, and all the registers below it, 0.6 ns late. The clock
# pin's own net takes none either, since the timing views lump its wire into
# the pin: with port 1's RX bank branches on it, the views' RX margins of
# that port came out 25 ps off flat timing.
proc strong_driver {net} {
    set driver [driver_of $net]
    expr {$driver ne "NULL" && [regexp {^sg13g2_buf_(8|16)$} [[[$driver getInst] getMaster] getName]]}
}

proc pick_source {root pin_box target offset current {count 0}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set ranked {}
    foreach net [tree_nets_of $root] {
        if {[$net isDoNotTouch] || ([load_count $net] >= 8 && $net ne $current)} continue
        if {![strong_driver $net]} continue
        lassign [driver_arrival $net] arrival x y
        set distance [expr {(abs($x - [$pin_box xCenter]) + abs($y - [$pin_box yCenter])) / double($dbu)}]
        set estimate [expr {$arrival + 0.0004 * $distance + 0.12}]
        set late [expr {$estimate + $offset - $target}]
        set error [expr {($late > 0 ? 2.0 * $late : -$late) + 0.0002 * $distance}]
        lappend ranked [list $error $net $estimate]
    }
    set ranked [lsort -real -index 0 $ranked]
    if {$count} { return [lmap entry [lrange $ranked 0 [expr {$count - 1}]] { lindex $entry 1 }] }
    lrange [lindex $ranked 0] 1 2
}

# Moves a clock pin onto a buffer of its own placed at x y, and records what
# the second pass needs.
proc hang_early {iterm root target x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [pick_source $root [$iterm getBBox] $target 0.0 ""] source estimate
    set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_early"
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${name}_buffer]
    $iterm disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    $iterm connect $net
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend ::early_pins [list $iterm $buffer $root $target $estimate]
}

# Second pass: a pin that missed its target by over 40 ps is tried on the
# five nets that the miss points to, and kept on the best.
proc correct_early {} {
    estimate_parasitics -placement
    foreach record $::early_pins {
        lassign $record iterm buffer root target estimate
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {abs($arrival - $target) < 0.04} continue
        set offset [expr {$arrival - $estimate}]
        set best [[$buffer findITerm A] getNet]
        set best_miss [expr {abs($arrival - $target)}]
        foreach source [pick_source $root [$iterm getBBox] $target $offset $best 5] {
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $source
            estimate_parasitics -placement
            set miss [expr {abs([get_property [get_pins $name] arrival_max_rise] - $target)}]
            if {$miss < $best_miss} {
                set best $source
                set best_miss $miss
            }
        }
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $best
    }
    estimate_parasitics -placement
}

# SRAM EARLY BRANCHES
# Each SRAM clock pin is hung SRAM_CLOCK_LEAD ahead of the mean of its
# domain's registers, on a buffer placed clear of the halo on the pin's side.
set lead $::env(SRAM_CLOCK_LEAD)
set ::early_pins {}
set means {}
set hung {}
foreach record $::sram_clock_pins {
    lassign $record inst_name pin_name source
    set inst [$block findInst $inst_name]
    regexp {^u_port([01])\.} $inst_name -> port
    switch -- $source {
        phy_txclk { set root p${port}_txclk_link }
        core_clk { set root core_clk }
        default { set root ${source}_link }
    }
    if {![dict exists $means $root]} {
        dict set means $root [mean_of [clock_arrivals [lindex [split_macro_pins [clock_sinks_below $root]] 0] max]]
    }
    set iterm [$inst findITerm $pin_name]
    set dbu [$block getDbUnitsPerMicron]
    set pin_box [$iterm getBBox]
    set macro_box [$inst getBBox]
    set halo [expr {$::env(MACRO_HALO) + 2.0}]
    if {[$pin_box yCenter] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yCenter]} {
        set y [expr {[$macro_box yMin] / double($dbu) - $halo - 4.0}]
    } else {
        set y [expr {[$macro_box yMax] / double($dbu) + $halo}]
    }
    hang_early $iterm $root [expr {[dict get $means $root] - $lead}] [expr {[$pin_box xCenter] / double($dbu)}] $y
    lappend hung [list "$inst_name/$pin_name" $root]
}
global_connect
detailed_placement
correct_early

# A branch that no tree net brings within 50 ps of its target takes delay
# cells ahead of its buffer, up to four, so that it adds no more to its
# domain's skew than the lead.
proc delay_early {} {
    set block [ord::get_db_block]
    set added 0
    foreach record $::early_pins {
        lassign $record iterm buffer root target estimate
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        for {set count 1} {$count <= 4} {incr count} {
            set lack [expr {$target - [get_property [get_pins $name] arrival_max_rise]}]
            if {$lack < 0.05} break
            set master [expr {$lack > 0.3 ? "sg13g2_dlygate4sd3_1" : ($lack > 0.15 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2")}]
            set input [$buffer findITerm A]
            set source [$input getNet]
            set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] "[$buffer getName]_delay_$count"]
            set net [odb::dbNet_create $block "[$buffer getName]_delay_net_$count"]
            $net setSigType CLOCK
            [$cell findITerm A] connect $source
            [$cell findITerm X] connect $net
            $input disconnect
            $input connect $net
            $cell setLocation {*}[$buffer getLocation]
            $cell setPlacementStatus PLACED
            incr added
            global_connect
            detailed_placement
            estimate_parasitics -placement
        }
    }
    puts "Clock: $added delay cells ahead of SRAM branches"
}
delay_early
foreach record $hung {
    lassign $record name root
    set arrival [get_property [get_pins $name] arrival_max_rise]
    puts [format "Clock: %s at %.3f ns, %.3f ns ahead of the mean of %s" $name $arrival \
        [expr {[dict get $means $root] - $arrival}] $root]
}

# PORT BRANCH DELAY
# A port branch is far shallower than the rest of its domain. Buffers ahead
# of its root bring it to PORT_BRANCH_LEAD before the mean of the rest, with
# at most PORT_BRANCH_LIMIT of insertion.
set dbu [$block getDbUnitsPerMicron]
foreach {port_root link_root} {p0_rxclk_port p0_rxclk_link p1_rxclk_port p1_rxclk_link
                               p0_txclk_port p0_txclk_link p1_txclk_port p1_txclk_link} {
    set port_mean [mean_of [clock_arrivals [lindex [split_macro_pins [clock_sinks_below $port_root]] 0] max]]
    set link_mean [mean_of [clock_arrivals [lindex [split_macro_pins [clock_sinks_below $link_root]] 0] max]]
    set target [expr {min($link_mean - $::env(PORT_BRANCH_LEAD), $::env(PORT_BRANCH_LIMIT))}]
    set stages [expr {int(round(($target - $port_mean) / 0.1))}]
    set root [[driver_of [$block findNet $port_root]] getInst]
    lassign [$root getLocation] x y
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set input [[$root findITerm A] getNet]
        set net [odb::dbNet_create $block ${port_root}_delay_$stage]
        $net setSigType CLOCK
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${port_root}_delay_buffer_$stage]
        [$delay findITerm A] connect $input
        [$delay findITerm X] connect $net
        [$root findITerm A] disconnect
        [$root findITerm A] connect $net
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
    }
    puts [format "Clock: %s at %.3f ns against %.3f ns for %s, %d buffers ahead" $port_root $port_mean $link_mean \
        $link_root [expr {max(0, $stages)}]]
}

# CLOCK FANOUT
# The tree builder can hang more loads on a clock net than the library's
# fanout limit: port 0's second phy_txclk link root drove ten leaf buffers
# on the layout of 52da43b, which sign-off failed. The loads farthest from
# the driver, all but seven, move onto a buffer of their own at their median.
set fanout_limit $::env(CTS_CLUSTER_SIZE)
set fanout_splits 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] <= $fanout_limit} continue
    set origin [[$driver getInst] getBBox]
    set ranked {}
    foreach iterm $loads {
        set box [[$iterm getInst] getBBox]
        lappend ranked [list [expr {abs([$box xCenter] - [$origin xCenter]) + abs([$box yCenter] - [$origin yCenter])}] $iterm]
    }
    set ranked [lsort -integer -index 0 $ranked]
    set moved [lmap entry [lrange $ranked [expr {$fanout_limit - 1}] end] { lindex $entry 1 }]
    set xs [lsort -integer [lmap iterm $moved { [[$iterm getInst] getBBox] xCenter }]]
    set ys [lsort -integer [lmap iterm $moved { [[$iterm getInst] getBBox] yCenter }]]
    set middle [expr {[llength $moved] / 2}]
    set cell [expr {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] ? [[[$driver getInst] getMaster] getName] : "sg13g2_buf_8"}]
    insert_buffer -load_pins [get_pins [lmap iterm $moved { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]] \
        -buffer_cell $cell -location [list [expr {[lindex $xs $middle] / double($dbu)}] [expr {[lindex $ys $middle] / double($dbu)}]] \
        -buffer_name clock_fanout_split -net_name clock_fanout_split
    [[lindex $moved 0] getNet] setSigType CLOCK
    incr fanout_splits
}
puts "Clock: $fanout_splits clock nets split at the fanout limit"
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_figures

# TIMING REPAIR
# The constraints are read again with the tree in place, so that the port
# budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_clock_figures
