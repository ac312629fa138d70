set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root_net [[$block findBTerm scan_en] getNet]

# TREE AS PLACED
# Placement repair buffers scan_en by fanout alone, as chains of small
# buffers and inverter pairs over 40 levels and more. Those cells are taken
# out and their loads collected.
set queue [list $root_net 0]
set sinks {}
set old_cells {}
set old_nets {}
while {[llength $queue]} {
    set queue [lassign $queue net parity]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master -> kind]} {
            lappend old_cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend old_nets [$output getNet]
                    lappend queue [$output getNet] [expr {$kind eq "inv" ? !$parity : $parity}]
                }
            }
        } else {
            if {$parity} { utl::error FLW 920 "[$inst getName] takes scan_en inverted" }
            lappend sinks $iterm
        }
    }
}
foreach iterm $sinks { $iterm disconnect }
foreach inst $old_cells { odb::dbInst_destroy $inst }
foreach net $old_nets { odb::dbNet_destroy $net }

# NEW TREE
# Loads are taken in a serpentine over rows of the band height and cut into
# groups of eight, each driven by a buffer at its centre. The buffers form
# the next level in the same way, with the band widened, until at most eight
# are left on the pin.
proc pin_location {iterm} {
    set box [$iterm getBBox]
    list [$box xCenter] [$box yCenter]
}

set items [lmap iterm $sinks { concat $iterm [pin_location $iterm] }]
set band [expr {40 * $dbu}]
set level 0
set cells {}
while {[llength $items] > 8} {
    incr level
    set keyed [lmap item $items {
        lassign $item iterm x y
        set row [expr {$y / $band}]
        list $row [expr {$row % 2 ? -$x : $x}] $item
    }]
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
    set master [expr {[llength $ordered] > 64 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
    set next {}
    for {set first 0} {$first < [llength $ordered]} {incr first 8} {
        set group [lrange $ordered $first [expr {$first + 7}]]
        set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group]}]
        set index [llength $next]
        set net [odb::dbNet_create $block scan_en_${level}_$index]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] scan_en_buffer_${level}_$index]
        [$buffer findITerm X] connect $net
        foreach item $group { [lindex $item 0] connect $net }
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        lappend cells $buffer
        lappend next [list [$buffer findITerm A] $x $y]
    }
    set items $next
    set band [expr {$band * 3}]
}
foreach item $items { [lindex $item 0] connect $root_net }
puts "Scan: scan_en tree of [llength $cells] buffers in $level levels for [llength $sinks] loads, replacing [llength $old_cells] cells"
global_connect
