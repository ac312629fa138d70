source $::env(FLOW_DIR)/scan_cells.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc new_buffer {name master input output x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc centre_of {insts} {
    set xs [lmap inst $insts { [$inst getBBox] xCenter }]
    set ys [lmap inst $insts { [$inst getBBox] yCenter }]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
        [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
}

proc is_flop {inst} {
    set master [[$inst getMaster] getName]
    expr {$master in [dict values $::scan_twin]}
}

proc port_of {inst} {
    if {[regexp {^u_port([01])\.} [$inst getName] -> port]} { return $port }
    set centre [[[ord::get_db_block] getCoreArea] xCenter]
    expr {[[$inst getBBox] xCenter] < $centre ? 0 : 1}
}

# SRAM CLOCK PINS
# The macros are taken off the clock nets here and hung on early branches once
# the trees stand, so that the tree builder does not balance them with the
# registers.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {A_CLK B_CLK}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}
puts "Clock: [llength $::sram_clock_pins] SRAM clock pins held for early branches"

# PHY_TXCLK TRUNK
# A chain of strong buffers runs from the centre pin along the south band to a
# tap at each port's TX launch registers. The tap feeds two roots: one for the
# launch registers and the forwarded-clock inverter, one for the rest of the
# port's phy_txclk logic.
set trunk_step 260.0                                 ;# um between trunk buffers at most
set trunk_y [expr {double([$core yMin]) / $dbu + 20.0}]
set source_net [[$block findBTerm phy_txclk] getNet]
set port_sinks {0 {} 1 {}}
set gate_sinks {0 {} 1 {}}
set link_sinks {0 {} 1 {}}
foreach iterm [$source_net getITerms] {
    set inst [$iterm getInst]
    set port [port_of $inst]
    set name [$inst getName]
    if {[string match *.u_fwd_clk.u_cell $name] || ([string match *tx_launch_* $name] && [is_flop $inst])} {
        dict lappend port_sinks $port $iterm
    } elseif {[[$inst getMaster] getName] eq $::clock_gate_master} {
        dict lappend gate_sinks $port $iterm
    } else {
        dict lappend link_sinks $port $iterm
    }
}
foreach iterm [$source_net getITerms] { $iterm disconnect }

lassign [[$block findBTerm phy_txclk] getFirstPinLocation] found pin_x pin_y
set pin_x [expr {double($pin_x) / $dbu}]
set trunk_net [new_net phy_txclk_trunk]
set trunk_cells [list [new_buffer phy_txclk_trunk_root sg13g2_buf_16 $source_net $trunk_net $pin_x $trunk_y]]
set trunk_nets [list $trunk_net]
set branch_cells {}
set branch_nets {}
set clock_roots {}
foreach port {0 1} {
    set sinks [dict get $port_sinks $port]
    if {[llength $sinks] != 22} { utl::warn FLW 910 "port $port TX branch has [llength $sinks] sinks, not 22" }
    lassign [centre_of [lmap iterm $sinks { $iterm getInst }]] tap_x tap_y
    set span [expr {abs($tap_x - $pin_x)}]
    set stages [expr {max(1, int(ceil($span / $trunk_step)))}]
    set net $trunk_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set x [expr {$pin_x + ($tap_x - $pin_x) * $stage / $stages}]
        set next [new_net p${port}_txclk_trunk_$stage]
        lappend trunk_cells [new_buffer p${port}_txclk_trunk_buffer_$stage sg13g2_buf_16 $net $next $x $trunk_y]
        lappend trunk_nets $next
        if {$stage == $::env(TX_LINK_TRUNK_STAGE)} { set link_source $next }
        set net $next
    }
    if {$::env(TX_LINK_TRUNK_STAGE) == 0 || $stages < $::env(TX_LINK_TRUNK_STAGE)} { set link_source $trunk_net }

    set port_net [new_net p${port}_txclk_port]
    new_buffer p${port}_txclk_port_root sg13g2_buf_8 $net $port_net $tap_x [expr {$trunk_y + 8.0}]
    foreach iterm $sinks { $iterm connect $port_net }

    # The rest of the port's logic stands mostly in the lane and in channel C2,
    # 550 to 1,000 um north of the trunk, and most of it sits behind clock
    # gates. Its clock leaves the trunk at the stage that TX_LINK_TRUNK_STAGE
    # names and runs up the lane on strong buffers, at most TX_LANE_STEP
    # apart, to the mouth of C2. There the clock gates hang on roots of their
    # own, and the ungated registers on roots whose trees the tree builder
    # grows (ROOTS AT THE MOUTH below), so that the gates, whose trees are the
    # deepest, are not levels below the registers' tree.
    set bank0 [[$block findInst u_port${port}.u_link.u_tx_buffer.u_bank0.u_macro] getBBox]
    set bank1 [[$block findInst u_port${port}.u_link.u_tx_buffer.u_bank1.u_macro] getBBox]
    set lane_x [expr {$port == 0 ? [$bank0 xMax] / double($dbu) + 30.0 : [$bank0 xMin] / double($dbu) - 30.0}]
    set mouth_y [expr {([$bank0 yMax] + [$bank1 yMin]) / 2.0 / $dbu}]
    set lane_stages [expr {max(1, int(ceil(($mouth_y - $trunk_y) / $::env(TX_LANE_STEP))))}]
    set net $link_source
    for {set stage 0} {$stage < $lane_stages} {incr stage} {
        set y [expr {$trunk_y + 8.0 + ($mouth_y - $trunk_y - 8.0) * $stage / $lane_stages}]
        set next [new_net p${port}_txclk_lane_$stage]
        lappend branch_cells [new_buffer p${port}_txclk_lane_buffer_$stage sg13g2_buf_16 $net $next $lane_x $y]
        lappend branch_nets $next
        set net $next
    }
    set gate_net [new_net p${port}_txclk_gates]
    new_buffer p${port}_txclk_gate_root sg13g2_buf_16 $net $gate_net $lane_x [expr {$mouth_y + 4.0}]
    foreach iterm [dict get $gate_sinks $port] { $iterm connect $gate_net }
    set link_net [new_net p${port}_txclk_link]
    new_buffer p${port}_txclk_link_root sg13g2_buf_16 $net $link_net $lane_x $mouth_y
    foreach iterm [dict get $link_sinks $port] { $iterm connect $link_net }
    lappend clock_roots $port_net $link_net
    puts [format "Clock: phy_txclk trunk to port %d, %.0f um in %d stages, %d port sinks, %d gates and %d others up the lane in %d stages" \
        $port $span $stages [llength $sinks] [llength [dict get $gate_sinks $port]] [llength [dict get $link_sinks $port]] [expr {$lane_stages + 1}]]
}
set ::clock_trunk_cells [lmap inst $trunk_cells { $inst getName }]
set ::clock_trunk_nets [lmap net $trunk_nets { $net getName }]
set ::clock_branch_cells [lmap inst $branch_cells { $inst getName }]
set ::clock_branch_nets [lmap net $branch_nets { $net getName }]

# RXCLK ROOTS
# Each rxclk pin feeds two roots at the port's pin group: one for the 21 RX
# capture registers and one for the rest of the domain.
foreach port {0 1} {
    set source_net [[$block findBTerm p${port}_rxclk] getNet]
    set capture {}
    set others {}
    foreach iterm [$source_net getITerms] {
        set inst [$iterm getInst]
        if {[string match *rx_capture_* [$inst getName]] && [is_flop $inst]} {
            lappend capture $iterm
        } else {
            lappend others $iterm
        }
    }
    if {[llength $capture] != 21} { utl::warn FLW 911 "port $port RX branch has [llength $capture] sinks, not 21" }
    foreach iterm [$source_net getITerms] { $iterm disconnect }
    lassign [centre_of [lmap iterm $capture { $iterm getInst }]] x y
    set port_net [new_net p${port}_rxclk_port]
    new_buffer p${port}_rxclk_port_root sg13g2_buf_8 $source_net $port_net $x $y
    foreach iterm $capture { $iterm connect $port_net }
    set link_net [new_net p${port}_rxclk_link]
    new_buffer p${port}_rxclk_link_root sg13g2_buf_8 $source_net $link_net $x [expr {$y + 8.0}]
    foreach iterm $others { $iterm connect $link_net }
    lappend clock_roots $port_net $link_net
    puts "Clock: p${port}_rxclk, [llength $capture] capture registers, [llength $others] others"
}

# CLOCK GATES BESIDE THEIR REGISTERS
# The placer puts a gate near its enable logic, and the registers of one
# group can spread over a millimetre, pulled apart by their data. The tree
# behind such a gate grew to 0.7 to 0.86 ns, against 0.2 ns for a compact
# group, and the trees above it could not make that up. Each gate therefore
# moves to the median of its registers, and a group wider than
# GATE_CLUSTER_SPAN (half the perimeter of its box) is cut into clusters by
# location, each driven by its own copy of the gate on the same clock,
# enable and test enable. A cluster that still spans more is halved at its
# widest gap until none does, since one copy of the AXI master's write strobe
# gate kept three registers over 681 um behind three buffer levels, and a
# cluster of one hold address gate kept 13 registers and 4 more 250 um away
# behind three (2.45 ns, core_clk skew 0.81 ns). A copy changes no
# register's clock or enable.
proc median {values} {
    set values [lsort -real $values]
    lindex $values [expr {[llength $values] / 2}]
}

proc span_of {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Splits points {x y iterm} into count clusters: slices along the wider
# side, then a few rounds of nearest-centre assignment.
proc clusters_of {points count {rounds 10}} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set total [llength $sorted]
    set groups {}
    for {set index 0} {$index < $count} {incr index} {
        lappend groups [lrange $sorted [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    }
    for {set round 0} {$round < $rounds} {incr round} {
        set centres [lmap group $groups { list [median [lmap point $group { lindex $point 0 }]] [median [lmap point $group { lindex $point 1 }]] }]
        set groups [lrepeat $count {}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance Inf
            for {set index 0} {$index < $count} {incr index} {
                lassign [lindex $centres $index] cx cy
                set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            lset groups $best [concat [lindex $groups $best] [list $point]]
        }
        set groups [lmap group $groups { if {![llength $group]} continue; set group }]
        set count [llength $groups]
    }
    return $groups
}

# Halves a cluster along its wider side at the widest gap that leaves a
# quarter of its registers or more on each side, until it spans no more
# than the limit.
proc split_wide {group limit} {
    set total [llength $group]
    if {$total < 2 || [span_of $group] <= $limit} { return [list $group] }
    set xs [lmap point $group { lindex $point 0 }]
    set ys [lmap point $group { lindex $point 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -real -index $axis $group]
    set least [expr {max(1, $total / 4)}]
    set cut $least
    set widest -1
    for {set index $least} {$index <= $total - $least} {incr index} {
        set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $index
        }
    }
    concat [split_wide [lrange $sorted 0 [expr {$cut - 1}]] $limit] [split_wide [lrange $sorted $cut end] $limit]
}

set gate_span [expr {$::env(GATE_CLUSTER_SPAN) * $dbu}]
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::clock_gate_master} { lappend gates $inst }
}
set moved_gates 0
set gate_copies 0
foreach inst $gates {
    set points {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend points [list [$box xCenter] [$box yCenter] $iterm]
    }
    if {![llength $points]} continue
    set count [expr {max(1, int(ceil([span_of $points] / $gate_span)))}]
    set groups [expr {$count > 1 ? [clusters_of $points $count] : [list $points]}]
    set groups [concat {*}[lmap group $groups { split_wide $group $gate_span }]]
    set width [[$inst getMaster] getWidth]
    set copy 0
    foreach group $groups {
        if {$copy == 0} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy_$copy"]
            foreach pin {CLK GATE SCE} { [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet] }
            set net [odb::dbNet_create $block "[[[$inst findITerm GCLK] getNet] getName]_copy_$copy"]
            $net setSigType CLOCK
            [$gate findITerm GCLK] connect $net
            foreach point $group {
                set iterm [lindex $point 2]
                $iterm disconnect
                $iterm connect $net
            }
            incr gate_copies
        }
        $gate setLocation [expr {round([median [lmap point $group { lindex $point 0 }]] - $width / 2)}] \
            [expr {round([median [lmap point $group { lindex $point 1 }]])}]
        $gate setPlacementStatus PLACED
        incr copy
    }
    incr moved_gates
}
global_connect
detailed_placement
puts "Clock: $moved_gates clock gates moved to the median of their registers, $gate_copies copies for wide groups"

# SCAN ENABLE TREE
# Built once the gate copies stand, since each copy's test enable is one
# more load of scan_en, and legalized before the clock trees look for room.
source $::env(FLOW_DIR)/scan_enable_tree.tcl
detailed_placement

# PHY_TXCLK GATE SLICES
# The gated trees of phy_txclk set its latest arrival. Behind a gate with up
# to eight registers the tree builder puts one buffer level, behind one with
# 32 it put two (0.4 against 0.55 ns), so each phy_txclk gate is cut into
# slices of at most TX_GATE_CLUSTER_SIZE registers along its wider side, one
# more copy of the gate for each. Slices cut along one side can still hold
# registers far apart on the other (port 1's read gate kept three over
# 550 um, behind two buffer levels), so a slice wider than GATE_CLUSTER_SPAN
# is cut again. These copies are made after the scan enable
# tree, whose groups of eight run through all its loads in order: made
# before it, they moved every group behind them, and the placement and the
# core_clk tree changed with them (core_clk registers spread 0.36 to 0.79 ns
# at the tree stage against 0.22 ns). Their test enable comes through a
# buffer that takes the gate's place on its scan enable net.
set tx_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::clock_gate_master} continue
    if {[string match p?_txclk_gates [[[$inst findITerm CLK] getNet] getName]]} { lappend tx_gates $inst }
}
set slice_copies 0
foreach gate $tx_gates {
    set points {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend points [list [$box xCenter] [$box yCenter] $iterm]
    }
    set count [expr {int(ceil([llength $points] / double($::env(TX_GATE_CLUSTER_SIZE))))}]
    set groups [expr {$count > 1 ? [clusters_of $points $count 0] : [list $points]}]
    set groups [concat {*}[lmap group $groups {
        set pieces [expr {min([llength $group], int(ceil([span_of $group] / double($gate_span))))}]
        expr {$pieces > 1 ? [clusters_of $group $pieces 0] : [list $group]}
    }]]
    if {[llength $groups] < 2} continue
    set enable_net [odb::dbNet_create $block "[$gate getName]_test_enable"]
    set enable_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "[$gate getName]_test_enable_buffer"]
    [$enable_buffer findITerm A] connect [[$gate findITerm SCE] getNet]
    [$enable_buffer findITerm X] connect $enable_net
    [$gate findITerm SCE] disconnect
    [$gate findITerm SCE] connect $enable_net
    lassign [$gate getLocation] gate_x gate_y
    $enable_buffer setLocation $gate_x $gate_y
    $enable_buffer setPlacementStatus PLACED
    set width [[$gate getMaster] getWidth]
    for {set index 0} {$index < [llength $groups]} {incr index} {
        set group [lindex $groups $index]
        if {$index == 0} {
            set slice $gate
        } else {
            set slice [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_slice_$index"]
            foreach pin {CLK GATE} { [$slice findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            [$slice findITerm SCE] connect $enable_net
            set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_slice_$index"]
            $net setSigType CLOCK
            [$slice findITerm GCLK] connect $net
            foreach point $group {
                set iterm [lindex $point 2]
                $iterm disconnect
                $iterm connect $net
            }
            incr slice_copies
        }
        $slice setLocation [expr {round([median [lmap point $group { lindex $point 0 }]] - $width / 2)}] \
            [expr {round([median [lmap point $group { lindex $point 1 }]])}]
        $slice setPlacementStatus PLACED
    }
}
global_connect
detailed_placement
puts "Clock: $slice_copies more copies of phy_txclk gates, at most $::env(TX_GATE_CLUSTER_SIZE) registers each"

# GATE ROOTS
# The phy_txclk gates of each port, copies included, are cut into slices of
# at most CTS_CLUSTER_SIZE gates by location, and each slice gets a root of
# its own fed from the top of the lane. The tree builder would put two
# levels between the mouth of C2 and the gates, about 0.5 ns at the slow
# corner. Each root stands at the median of its gates: on the compact
# outline one port's link logic lies in C1, and roots at the mouth of C2 ran
# seven wires of about 400 um each on a net that toggles every cycle.
foreach port {0 1} {
    set first [$block findInst p${port}_txclk_gate_root]
    set source [[$first findITerm A] getNet]
    set points {}
    foreach iterm [[$block findNet p${port}_txclk_gates] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend points [list [$box xCenter] [$box yCenter] $iterm]
    }
    set count [expr {int(ceil([llength $points] / double($::env(CTS_CLUSTER_SIZE))))}]
    set groups [expr {$count > 1 ? [clusters_of $points $count 0] : [list $points]}]
    lappend ::clock_branch_cells [$first getName]
    lappend ::clock_branch_nets p${port}_txclk_gates
    set centres [lmap group $groups {
        list [expr {[median [lmap point $group { lindex $point 0 }]] / double($dbu)}] \
            [expr {[median [lmap point $group { lindex $point 1 }]] / double($dbu)}]
    }]
    $first setLocation {*}[lmap value [lindex $centres 0] { expr {round($value * $dbu)} }]
    for {set index 1} {$index < [llength $groups]} {incr index} {
        set net [new_net p${port}_txclk_gates_$index]
        set root [new_buffer p${port}_txclk_gate_root_$index sg13g2_buf_16 $source $net {*}[lindex $centres $index]]
        foreach point [lindex $groups $index] {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $net
        }
        lappend ::clock_branch_cells [$root getName]
        lappend ::clock_branch_nets [$net getName]
    }
    puts "Clock: [llength $points] phy_txclk gates of port $port on [llength $groups] roots"
}

# The ungated registers of a port, about 136, took three tree levels below
# one root and came last, 0.05 ns behind the gated ones once extracted. They
# are cut the same way into slices of at most 64, which two levels reach.
foreach port {0 1} {
    set first [$block findInst p${port}_txclk_link_root]
    set source [[$first findITerm A] getNet]
    lassign [$first getLocation] root_x root_y
    set points {}
    foreach iterm [[$block findNet p${port}_txclk_link] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend points [list [$box xCenter] [$box yCenter] $iterm]
    }
    set size [expr {$::env(CTS_CLUSTER_SIZE) * $::env(CTS_CLUSTER_SIZE)}]
    set count [expr {int(ceil([llength $points] / double($size)))}]
    set groups [expr {$count > 1 ? [clusters_of $points $count 0] : [list $points]}]
    for {set index 1} {$index < [llength $groups]} {incr index} {
        set net [new_net p${port}_txclk_link_$index]
        new_buffer p${port}_txclk_link_root_$index sg13g2_buf_16 $source $net \
            [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu - 4.0 * $index}]
        foreach point [lindex $groups $index] {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $net
        }
        lappend clock_roots $net
    }
    puts "Clock: [llength $points] other phy_txclk sinks of port $port on [llength $groups] roots"
}
global_connect
detailed_placement

# TREES
# The nets behind the clock gates are built first, so that the trees above
# them are balanced with the delay of each gate and its own tree. The trunk
# itself is left as built.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::clock_gate_master} { lappend gated_nets [[[$inst findITerm GCLK] getNet] getName] }
}
lappend clock_roots [[$block findBTerm core_clk] getNet]
global_connect
foreach name [concat $::clock_trunk_cells $::clock_branch_cells] { set_dont_touch [get_cells $name] }
foreach name [concat $::clock_trunk_nets $::clock_branch_nets] { set_dont_touch [get_nets $name] }
# The pin's own net is kept to the trunk root. An SRAM early branch once took
# its clock there, and its 1.9 mm of wire delayed the whole trunk by 0.3 ns.
set_dont_touch [get_nets [[[$block findBTerm phy_txclk] getNet] getName]]
if {[info exists ::env(CLOCK_TRUNK_ROUTING_TCL)]} { source $::env(CLOCK_TRUNK_ROUTING_TCL) }

set tree_args [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE)]
if {[info exists ::env(CLOCK_TREE_TOOL_ARGS)]} { lappend tree_args {*}$::env(CLOCK_TREE_TOOL_ARGS) }
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_args
set ::env(CTS_ARGS) [concat [list -clk_nets [lmap net $clock_roots { $net getName }]] $tree_args]
puts "Clock: trees on [llength $gated_nets] gated nets, then on [llength $clock_roots] roots"
