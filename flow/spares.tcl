set spare_gates $::env(SPARE_GATES)
set spare_flop $::env(SPARE_FLOP)
set grid_clock $::env(SPARE_GRID_CLOCK)
set pitch_x [expr {round($::env(SPARE_PITCH_X) * $dbu)}]
set pitch_y [expr {round($::env(SPARE_PITCH_Y) * $dbu)}]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set min_registers $::env(SPARE_MIN_REGISTERS)
set link_registers $::env(SPARE_LINK_REGISTERS)
set link_min_groups $::env(SPARE_LINK_MIN_GROUPS)
set link_cover $::env(SPARE_LINK_COVER)
set macro_margin [expr {round($::env(SPARE_MACRO_MARGIN) * $dbu)}]
set fence_margin [expr {round($::env(SPARE_FENCE_MARGIN) * $dbu)}]
set box_side [expr {round($::env(SPARE_BOX) * $dbu)}]
set fanout_limit $::env(SPARE_FANOUT_LIMIT)
set core [$block getCoreArea]

# The box must clear the macro halo from any point that keeps the margin.
if {$box_side / 2 > $macro_margin - round($::env(MACRO_HALO) * $dbu)} {
    utl::error FLW 930 "a spare box of $::env(SPARE_BOX) um reaches into the macro halo from $::env(SPARE_MACRO_MARGIN) um"
}

# REGISTERS BY DOMAIN
# Registers of each clock, as the stitching below finds them, with their
# centres and the root of their reset tree through buffers and inverters.
proc reset_root {net} {
    set inverted 0
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_} $master -> kind]} break
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL"} break
        if {$kind eq "inv"} { set inverted [expr {!$inverted}] }
        set net $input
    }
    list $net $inverted
}

set registers {}
set reset_counts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [dict values $::scan_twin]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source eq ""} continue
    set domain [lindex $source 0]
    set box [$inst getBBox]
    set side [expr {[$box xCenter] < [$core xCenter] ? 0 : 1}]
    regexp {^u_(?:port|p)([01])[._]} [$inst getName] -> side
    dict lappend registers $domain [list [$box xCenter] [$box yCenter] $side]
    set reset [[$inst findITerm RESET_B] getNet]
    if {$reset eq "NULL"} continue
    lassign [reset_root $reset] root inverted
    dict incr reset_counts [list $domain [$root getName] $inverted]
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

proc inside_any {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

proc count_within {x y points reach} {
    set count 0
    set limit [expr {double($reach) * $reach}]
    foreach point $points {
        lassign $point px py
        if {double($px - $x) * ($px - $x) + double($py - $y) * ($py - $y) <= $limit} { incr count }
    }
    return $count
}

proc usable {x y keep_out core} {
    expr {$x > [$core xMin] && $x < [$core xMax] && $y > [$core yMin] && $y < [$core yMax] && ![inside_any $x $y $keep_out]}
}

proc far_from {x y points spacing} {
    foreach point $points {
        lassign [lrange $point 1 2] px py
        if {abs($px - $x) < $spacing && abs($py - $y) < $spacing} { return 0 }
    }
    return 1
}

# GRID POINTS
# The grid clock takes a point of a regular grid wherever enough of its
# registers lie around it.
set points {}
if {![dict exists $registers $grid_clock]} { utl::error FLW 931 "no registers on the spare grid clock $grid_clock" }
set grid_registers [dict get $registers $grid_clock]
for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
    for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
        if {![usable $x $y $keep_out $core]} continue
        set around [count_within $x $y $grid_registers $reach]
        if {$around >= $min_registers} { lappend points [list $grid_clock $x $y $around] }
    }
}
if {![llength $points]} { utl::error FLW 933 "the spare settings leave $grid_clock with no group" }

# LINK POINTS
# Each other clock gets groups among its own registers in each port's link
# strip. A register belongs to the port in its name, or else to the side of
# the core centre where it stands. A side with fewer registers than a group
# needs around it is no strip and gets none. The registers are split
# into clusters, and each cluster centre moves to the nearest register
# location that keeps the margins and has enough registers around it.
proc cluster_centres {members count} {
    set members [lsort -integer -index 0 $members]
    set total [llength $members]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        set slice [lrange $members [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
        set sum_x 0
        set sum_y 0
        foreach member $slice {
            incr sum_x [lindex $member 0]
            incr sum_y [lindex $member 1]
        }
        lappend centres [list [expr {$sum_x / [llength $slice]}] [expr {$sum_y / [llength $slice]}]]
    }
    for {set round 0} {$round < 30} {incr round} {
        set sums [lrepeat $count {0 0 0}]
        foreach member $members {
            lassign $member x y
            set best 0
            set best_distance Inf
            for {set index 0} {$index < $count} {incr index} {
                lassign [lindex $centres $index] cx cy
                set distance [expr {double($cx - $x) * ($cx - $x) + double($cy - $y) * ($cy - $y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            lassign [lindex $sums $best] sum_x sum_y members_in
            lset sums $best [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$members_in + 1}]]
        }
        set moved {}
        foreach centre $centres sum $sums {
            lassign $sum sum_x sum_y members_in
            lappend moved [expr {$members_in ? [list [expr {$sum_x / $members_in}] [expr {$sum_y / $members_in}]] : $centre}]
        }
        if {$moved eq $centres} break
        set centres $moved
    }
    return $centres
}

proc covered {members points reach} {
    set count 0
    set limit [expr {double($reach) * $reach}]
    foreach member $members {
        lassign $member x y
        foreach point $points {
            lassign [lrange $point 1 2] px py
            if {double($px - $x) * ($px - $x) + double($py - $y) * ($py - $y) <= $limit} {
                incr count
                break
            }
        }
    }
    return $count
}

set spacing [expr {2 * $box_side}]
foreach domain [lsort [dict keys $registers]] {
    if {$domain eq $grid_clock} continue
    foreach side {0 1} {
        set members {}
        foreach member [dict get $registers $domain] {
            if {[lindex $member 2] == $side} { lappend members [lrange $member 0 1] }
        }
        if {[llength $members] < $min_registers} {
            if {[llength $members]} { puts "Spares: $domain side $side, [llength $members] registers, no strip" }
            continue
        }
        set candidates {}
        foreach member $members {
            lassign $member x y
            if {![usable $x $y $keep_out $core]} continue
            set around [count_within $x $y $members $reach]
            if {$around >= $min_registers} { lappend candidates [list $x $y $around] }
        }

        # One more group at a time, until the cover is reached or a group
        # no longer adds to it
        set count [expr {max($link_min_groups, int(ceil(double([llength $members]) / $link_registers)))}]
        set chosen {}
        set reached -1
        while {$count <= [llength $members]} {
            set trial {}
            foreach centre [cluster_centres $members $count] {
                lassign $centre cx cy
                set best ""
                set best_distance Inf
                foreach candidate $candidates {
                    lassign $candidate x y
                    if {![far_from $x $y [concat $points $trial] $spacing]} continue
                    set distance [expr {double($cx - $x) * ($cx - $x) + double($cy - $y) * ($cy - $y)}]
                    if {$distance < $best_distance} {
                        set best $candidate
                        set best_distance $distance
                    }
                }
                if {$best ne ""} { lappend trial [list $domain {*}$best] }
            }
            set trial_reached [covered $members $trial $reach]
            if {$trial_reached <= $reached} break
            set chosen $trial
            set reached $trial_reached
            if {$reached >= $link_cover * [llength $members]} break
            incr count
        }
        if {![llength $chosen]} {
            utl::error FLW 933 "the spare settings leave $domain with no group on side $side of the core"
        }
        if {[llength $chosen] < $link_min_groups} {
            utl::error FLW 932 "$domain has [llength $chosen] spare groups on side $side of the core, below $link_min_groups"
        }
        lappend points {*}$chosen
        puts [format "Spares: %s side %d, %d registers, %d groups, %.0f%% of the registers within reach" \
            $domain $side [llength $members] [llength $chosen] [expr {100.0 * $reached / [llength $members]}]]
    }
}

# RESET TREES
# A spare flop takes the reset that most registers of its clock take, from
# the copy of that tree nearest to it with room under the fanout limit.
proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc tree_copies {root inverted} {
    set copies {}
    set pending [list [list $root 0]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net parity
        if {$parity == $inverted} { lappend copies $net }
        foreach load [input_loads $net] {
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_buf_} $master]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} { lappend pending [list $output $parity] }
            } elseif {[regexp {^sg13g2_inv_} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending [list $output [expr {!$parity}]] }
            }
        }
    }
    return $copies
}

proc nearest_copy {copies x y limit} {
    set best ""
    set best_distance Inf
    foreach pass {room any} {
        foreach net $copies {
            if {$pass eq "room" && [llength [input_loads $net]] >= $limit} continue
            set driver [net_driver $net]
            if {$driver eq "NULL"} continue
            set box [[$driver getInst] getBBox]
            set distance [expr {double([$box xCenter] - $x) ** 2 + double([$box yCenter] - $y) ** 2}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best ne ""} { return $best }
    }
    return [lindex $copies 0]
}

set reset_copies {}
foreach domain [dict keys $registers] {
    set best ""
    dict for {key count} $reset_counts {
        lassign $key key_domain root inverted
        if {$key_domain ne $domain} continue
        if {$best eq "" || $count > [dict get $reset_counts $best]} { set best $key }
    }
    if {$best eq ""} { utl::error FLW 934 "no register on $domain has a reset" }
    lassign [lrange $best 1 2] root inverted
    dict set reset_copies $domain [tree_copies [$block findNet $root] $inverted]
    puts "Spares: $domain flops reset from $root, as [dict get $reset_counts $best] of its registers are"
}

# GROUPS
# Each group's cells are laid on the rows of a small box around its point
# and held there by a region, since the next global placement starts every
# cell from the core centre. Gates and ties are don't-touch once wired; the
# flop is not, so that the tree and repair treat it as any register.
set rows [$block getRows]
set half [expr {$box_side / 2}]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set masters {}
foreach master [concat [list $spare_flop] $spare_gates [list sg13g2_tielo]] {
    set found [$db findMaster $master]
    if {$found eq "NULL"} { utl::error FLW 935 "no spare master $master" }
    dict set masters $master $found
}

set indices {}
set area 0
set cell_count 0
foreach point $points {
    lassign $point domain x y around
    set index [expr {[dict exists $indices $domain] ? [dict get $indices $domain] : 0}]
    dict set indices $domain [expr {$index + 1}]
    set prefix spare_${domain}_$index

    set kinds {}
    set members {}
    set inputs {}
    foreach master [concat [list $spare_flop] $spare_gates] {
        regsub {_[0-9]+$} [string map {sg13g2_ {}} $master] {} kind
        set number [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
        dict set kinds $kind [expr {$number + 1}]
        set inst [odb::dbInst_create $block [dict get $masters $master] ${prefix}_${kind}_$number]
        lappend members $inst
        if {$master eq $spare_flop} {
            set flop $inst
            lappend inputs [$inst findITerm D]
            continue
        }
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                lappend inputs [$inst findITerm [$mterm getName]]
            }
        }
    }

    [$flop findITerm CLK] connect [[$block findBTerm $domain] getNet]
    [$flop findITerm SCE] connect $scan_enable_net
    [$flop findITerm RESET_B] connect [nearest_copy [dict get $reset_copies $domain] $x $y $fanout_limit]

    # Ties, each within the fanout limit
    set ties {}
    foreach iterm $inputs {
        if {![llength $ties] || [llength [input_loads $tie_net]] >= $fanout_limit} {
            set number [llength $ties]
            set tie [odb::dbInst_create $block [dict get $masters sg13g2_tielo] ${prefix}_tielo_$number]
            set tie_net [odb::dbNet_create $block ${prefix}_low_$number]
            [$tie findITerm L_LO] connect $tie_net
            lappend ties $tie
        }
        $iterm connect $tie_net
    }
    lappend members {*}$ties

    # Rows of the box, filled widest cell first
    set x0 [expr {max([$core xMin], $x - $half)}]
    set x1 [expr {min([$core xMax], $x0 + $box_side)}]
    set box_rows {}
    foreach row $rows {
        set bounds [$row getBBox]
        if {[$bounds yMin] < $y - $half || [$bounds yMax] > $y + $half} continue
        if {[$bounds xMin] > $x0 || [$bounds xMax] < $x1} continue
        lappend box_rows [list [$bounds yMin] $row]
    }
    set box_rows [lmap entry [lsort -integer -index 0 $box_rows] { lindex $entry 1 }]
    if {![llength $box_rows]} { utl::error FLW 936 "no row under the spare box of $prefix" }
    set site_width [[[lindex $box_rows 0] getSite] getWidth]
    set origin_x [lindex [[lindex $box_rows 0] getOrigin] 0]
    set x0 [expr {$origin_x + (($x0 - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    set x1 [expr {$origin_x + (($x1 - $origin_x) / $site_width) * $site_width}]
    set ordered [lsort -integer -decreasing -index 0 [lmap inst $members { list [[$inst getMaster] getWidth] $inst }]]
    set row_index 0
    set cursor $x0
    foreach entry $ordered {
        lassign $entry width inst
        if {$cursor + $width > $x1} {
            incr row_index
            set cursor $x0
        }
        if {$row_index >= [llength $box_rows]} { utl::error FLW 937 "the cells of $prefix do not fit a box of $::env(SPARE_BOX) um" }
        set row [lindex $box_rows $row_index]
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor [[$row getBBox] yMin]
        $inst setPlacementStatus PLACED
        incr cursor $width
        set area [expr {$area + double($width) * [[$inst getMaster] getHeight]}]
        incr cell_count
    }

    set region [odb::dbRegion_create $block ${prefix}_box]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 [[[lindex $box_rows 0] getBBox] yMin] $x1 [[[lindex $box_rows end] getBBox] yMax]
    set group [odb::dbGroup_create $region $prefix]
    foreach inst $members {
        $group addInst $inst
        if {$inst ne $flop} { $inst setDoNotTouch 1 }
    }
    puts [format "Spares: %s at (%.1f, %.1f) um, %d registers of %s within reach" \
        $prefix [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $around $domain]
}
dict for {domain count} $indices {
    puts "Spares: $domain $count groups"
}
puts [format "Spares: %d groups, %d cells, %.1f um2" [llength $points] $cell_count [expr {$area / $dbu / $dbu}]]
