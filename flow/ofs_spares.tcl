# SPARE GROUPS
# One group stands at each point of a grid over the core that has core_clk
# registers around it, away from macros and the port fences. Its gates and
# ties are don't-touch; its scan flop joins the nearest core_clk chain.
set spare_gates $::env(SPARE_GATES)
set spare_flop $::env(SPARE_FLOP)
set pitch_x [expr {round($::env(SPARE_PITCH_X) * $dbu)}]
set pitch_y [expr {round($::env(SPARE_PITCH_Y) * $dbu)}]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set min_registers $::env(SPARE_MIN_REGISTERS)
set fence_margin [expr {round($::env(SPARE_FENCE_MARGIN) * $dbu)}]
set macro_margin [expr {round($::env(SPARE_MACRO_MARGIN) * $dbu)}]
set tie_fanout $::env(SPARE_TIE_FANOUT)
set core [$block getCoreArea]

# CORE_CLK SINKS
# The tree is followed from the clock input through buffers and clock
# gates. A leaf net reached through buffers alone is ungated.
set core_flops {}
set free_leaves {}
set pending [list [list [[$block findBTerm core_clk] getNet] 0]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net gated
    set flops_here 0
    foreach load [signal_loads $net] {
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[is_buffer $inst] || [string match sg13g2_clkbuf_* $master]} {
            lappend pending [list [[$inst findITerm X] getNet] $gated]
        } elseif {[string match sg13g2_*lgcp* $master]} {
            lappend pending [list [[$inst findITerm GCLK] getNet] 1]
        } elseif {[[$load getMTerm] getName] eq "CLK" && [has_pin $inst SCD]} {
            lappend core_flops $inst
            incr flops_here
        }
    }
    if {$flops_here && !$gated} { lappend free_leaves $net }
}
puts "ECO: [llength $core_flops] core_clk scan flops, [llength $free_leaves] ungated leaf nets"

# Copies of a signal behind buffers and inverter pairs, from the root of its
# tree, of the same polarity as the net given
proc is_inverter {inst} {
    string match sg13g2_inv_* [[$inst getMaster] getName]
}
proc signal_copies {net} {
    set parity 0
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[is_inverter $inst]} {
            set net [[$inst findITerm A] getNet]
            set parity [expr {!$parity}]
        } else {
            break
        }
    }
    set copies {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item current level
        if {$level == $parity} { lappend copies $current }
        foreach load [signal_loads $current] {
            set inst [$load getInst]
            if {[is_buffer $inst]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} { lappend pending [list $out $level] }
            } elseif {[is_inverter $inst]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} { lappend pending [list $out [expr {!$level}]] }
            }
        }
    }
    return $copies
}

proc nearest_with_room {nets point limit what} {
    set best ""
    set best_distance 1e12
    foreach net $nets {
        if {[llength [signal_loads $net]] >= $limit} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set d [distance [center [$driver getInst]] $point]
        if {$d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq ""} { error "no $what net with room among [llength $nets]" }
    return $best
}

# The spare flops take the reset that most core_clk registers take, from
# the copy of its tree nearest to each group.
proc tree_root {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
set reset_roots {}
foreach flop $core_flops {
    set net [[$flop findITerm RESET_B] getNet]
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} continue
    dict incr reset_roots [[tree_root $net] getName]
}
set core_reset ""
dict for {name count} $reset_roots {
    if {$core_reset eq "" || $count > [dict get $reset_roots $core_reset]} { set core_reset $name }
}
set reset_copies [signal_copies [$block findNet $core_reset]]
puts "ECO: spare flops take the reset of [dict get $reset_roots $core_reset] core_clk registers, [llength $reset_copies] nets"

proc inside_any {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# KEEP-OUTS
set keep_out {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $macro_margin}] [expr {[$box yMin] - $macro_margin}] \
        [expr {[$box xMax] + $macro_margin}] [expr {[$box yMax] + $macro_margin}]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keep_out [list [expr {[$box xMin] - $fence_margin}] [expr {[$box yMin] - $fence_margin}] \
            [expr {[$box xMax] + $fence_margin}] [expr {[$box yMax] + $fence_margin}]]
    }
}

# GROUP POINTS
set points {}
for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
    for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
        if {[inside_any $x $y $keep_out]} continue
        set around 0
        foreach flop $core_flops {
            if {[distance [center $flop] [list $x $y]] <= $reach} { incr around }
        }
        if {$around >= $min_registers} { lappend points [list $x $y] }
    }
}
puts "ECO: [llength $points] spare groups"

# GROUPS
set group 0
set spare_flops {}
foreach point $points {
    incr group
    lassign $point x y
    set inputs {}
    set members {}
    foreach master $spare_gates {
        set inst [new_cell $master ofs_spare_${group}_[llength $members]]
        lappend members $inst
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                lappend inputs [$inst findITerm [$mterm getName]]
            }
        }
    }

    # The scan flop stands beside an ungated core_clk leaf with room, so that
    # the leaf's wire stays short, and joins the chain ahead of the nearest
    # flop there.
    set leaf [nearest_with_room $free_leaves $point $fanout_limit clock]
    set flop_point [center [[driver_of $leaf] getInst]]
    set nearest ""
    set nearest_distance 1e12
    foreach flop $core_flops {
        if {[[$flop findITerm SCD] getNet] eq "NULL"} continue
        set d [distance [center $flop] $flop_point]
        if {$d < $nearest_distance} {
            set nearest $flop
            set nearest_distance $d
        }
    }
    set flop [new_cell $spare_flop ofs_spare_${group}_flop]
    set chain_net [[$nearest findITerm SCD] getNet]
    [$nearest findITerm SCD] disconnect
    connect $flop SCD $chain_net
    connect $nearest SCD [new_net ofs_spare_${group}_scan]
    connect $flop Q [[$nearest findITerm SCD] getNet]
    connect $flop SCE [nearest_with_room [signal_copies [[$nearest findITerm SCE] getNet]] $flop_point $fanout_limit scan-enable]
    connect $flop RESET_B [nearest_with_room $reset_copies $flop_point $fanout_limit reset]
    connect $flop CLK $leaf
    lappend inputs [$flop findITerm D]
    lappend spare_flops [list [$flop getName] [$nearest getName]]

    # Ties, each within the fanout limit
    set tie ""
    set tied 0
    foreach iterm $inputs {
        if {$tie eq "" || $tied == $tie_fanout} {
            set tie [new_cell sg13g2_tielo ofs_spare_${group}_tie[llength $members]]
            lappend members $tie
            set tie_net [new_net ofs_spare_${group}_low[llength $members]]
            connect $tie L_LO $tie_net
            set tied 0
        }
        $iterm connect $tie_net
        incr tied
    }
    foreach inst $members { $inst setLocation $x $y }
    $flop setLocation {*}$flop_point
    foreach inst $members { $inst setDoNotTouch 1 }
}
set out [open $::env(ECO_DIR)/spare_flops.txt w]
foreach pair $spare_flops { puts $out [join $pair \t] }
close $out
