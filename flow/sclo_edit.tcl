# The reply register's bit 24 takes the CAP term through two spare gates of
# release 1.1. Nothing is placed: cells, fill and every untouched wire stay
# as they are, and only the touched nets lose their wiring.
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]
set fanout_limit $::env(FANOUT_LIMIT)

proc register_name {inst} {
    regsub {\$.*$} [$inst getName] {} name
    return [string map {\\\[ \[ \\\] \]} $name]
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend pins $iterm }
    }
    return $pins
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# REGISTERS
set registers {}
foreach inst [$block getInsts] {
    set name [register_name $inst]
    if {[string match u_hba_regs.* $name] && [$inst findITerm CLK] ne "NULL"} { dict set registers $name $inst }
}
proc register {name} {
    if {![dict exists $::registers $name]} { error "no register $name" }
    dict get $::registers $name
}
set target [register u_hba_regs.reply_data_q\[24\]]
set old_next [[$target findITerm D] getNet]
puts "ECO: register [$target getName], next state on [$old_next getName]"

# CAP TERM BY FUNCTION
# Every net behind the access registers is evaluated over all 2048 states of
# the eleven registers that the term reads, one bit a state, and the nets
# equal to the term are its copies.
set inputs {decode_q port0_q port1_q global_q we_q addr_q[2] addr_q[3] addr_q[4] addr_q[5] addr_q[6] addr_q[7]}
set states [expr {1 << [llength $inputs]}]
set full [expr {(1 << $states) - 1}]
set value {}
set index 0
foreach input $inputs {
    set half [expr {1 << $index}]
    set unit [expr {((1 << $half) - 1) << $half}]
    set mask 0
    for {set offset 0} {$offset < $states} {incr offset [expr {2 * $half}]} {
        set mask [expr {$mask | ($unit << $offset)}]
    }
    set net [[[register u_hba_regs.$input] findITerm Q] getNet]
    dict set value [$net getName] $mask
    set var($input) $mask
    incr index
}
set term [expr {$var(decode_q) & ~$var(port0_q) & ~$var(port1_q) & $var(global_q) & ~$var(we_q)}]
foreach bit {2 3 4 5 6 7} { set term [expr {$term & ~$var(addr_q\[$bit\])}] }
set term [expr {$term & $full}]

foreach inst [$block getInsts] {
    foreach {master pin constant} [list sg13g2_tielo L_LO 0 sg13g2_tiehi L_HI $full] {
        if {[[$inst getMaster] getName] ne $master} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { dict set value [$net getName] $constant }
    }
}

proc cell_function {master pin} {
    set key $master/$pin
    if {![info exists ::functions($key)]} {
        set function [get_property [get_lib_pins $key] function]
        set expression [string map {! ~ * & + |} $function]
        regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {$pins(&)} expression
        set ::functions($key) $expression
    }
    return $::functions($key)
}

set pending [dict keys $value]
set evaluated {}
while {[llength $pending]} {
    set pending [lassign $pending net_name]
    foreach load [signal_loads [$block findNet $net_name]] {
        set inst [$load getInst]
        if {[dict exists $evaluated [$inst getName]]} continue
        set output [output_pin $inst]
        if {$output eq "" || [$output getNet] eq "NULL" || [$inst findITerm CLK] ne "NULL"} continue
        if {[[$inst getMaster] isBlock]} continue
        set known 1
        array unset pins
        foreach input [input_pins $inst] {
            set net [$input getNet]
            if {$net eq "NULL" || ![dict exists $value [$net getName]]} { set known 0; break }
            set pins([[$input getMTerm] getName]) [dict get $value [$net getName]]
        }
        if {!$known} continue
        set expression [cell_function [[$inst getMaster] getName] [[$output getMTerm] getName]]
        if {$expression eq ""} continue
        dict set evaluated [$inst getName] 1
        set out_net [[$output getNet] getName]
        if {[catch {expr "($expression) & \$full"} mask]} continue
        dict set value $out_net $mask
        lappend pending $out_net
    }
}

set copies {}
dict for {name mask} $value {
    if {$mask == $term} { lappend copies [$block findNet $name] }
}
puts "ECO: [dict size $evaluated] cells evaluated, [llength $copies] nets equal the CAP term: [lmap net $copies {$net getName}]"
if {![llength $copies]} { error "no net carries the CAP term" }

# FREE SPARE GATES
# A spare is free while every input is on a tie net and its output drives
# nothing. Its roles are read from its function with the inputs that it
# keeps on the low tie: a NOR of two inputs, or an inverter of one.
proc is_tie_net {net} {
    set driver [driver_of $net]
    expr {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}
}
proc roles {inst} {
    set output [output_pin $inst]
    if {$output eq "" || [$inst findITerm CLK] ne "NULL"} { return {} }
    if {[$output getNet] ne "NULL" && [llength [signal_loads [$output getNet]]]} { return {} }
    set inputs {}
    foreach iterm [input_pins $inst] {
        if {[$iterm getNet] eq "NULL" || ![is_tie_net [$iterm getNet]]} { return {} }
        lappend inputs [[$iterm getMTerm] getName]
    }
    set expression [cell_function [[$inst getMaster] getName] [[$output getMTerm] getName]]
    if {$expression eq ""} { return {} }
    set found {}
    foreach a $inputs {
        foreach b [concat [list ""] $inputs] {
            if {$b eq $a} continue
            array unset pins
            foreach pin $inputs { set pins($pin) 0 }
            set pins($a) 0b0101
            if {$b ne ""} { set pins($b) 0b0011 }
            if {[catch {expr "($expression) & 15"} result]} continue
            if {$b eq "" && $result == 0b1010} { lappend found [list inverter $a] }
            if {$b ne "" && $result == 0b1000} { lappend found [list nor $a $b] }
        }
    }
    return $found
}

# Layers that a net's wiring reaches, by routing level
proc top_level {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set item [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set top 0
    $item begin $wire
    while {[$item next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layer [expr {$via ne "NULL" ? [$via getTopLayer] : [[$shape getVia] getTopLayer]}]
        } else {
            set layer [$shape getTechLayer]
        }
        set level [$layer getRoutingLevel]
        if {$level > $top} { set top $level }
    }
    return $top
}
set top_layer [[[ord::get_db] getTech] findLayer $::env(TOP_LAYER)]
set top_level [$top_layer getRoutingLevel]

set nor_roles {}
set inverter_roles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    foreach role [roles $inst] {
        set pins [lrange $role 1 end]
        set tall 0
        foreach pin $pins {
            if {[top_level [[$inst findITerm $pin] getNet]] > $top_level} { set tall 1 }
        }
        if {$tall} continue
        if {[lindex $role 0] eq "nor"} {
            lappend nor_roles [list $inst {*}$pins]
        } else {
            lappend inverter_roles [list $inst {*}$pins]
        }
    }
}
puts "ECO: [llength $nor_roles] NOR and [llength $inverter_roles] inverter roles of free spares whose tie nets stay within $::env(TOP_LAYER)"

# CHOICE OF GATES
# The new term is the old next state NOR the CAP term, inverted into the
# register. Pairs are ranked by the wire that they need: the old next state's
# driver and the nearest term copy with room to the NOR gate, the gates to
# each other and the inverter to the register.
set old_driver [center [[driver_of $old_next] getInst]]
set register_point [center $target]
set pairs {}
foreach nor_role $nor_roles {
    set nor [lindex $nor_role 0]
    set nor_point [center $nor]
    set best_copy ""
    set best_copy_distance 1e12
    foreach copy $copies {
        if {[llength [signal_loads $copy]] >= $fanout_limit} continue
        set nearest 1e12
        foreach iterm [$copy getITerms] {
            set d [distance [center [$iterm getInst]] $nor_point]
            if {$d < $nearest} { set nearest $d }
        }
        if {$nearest < $best_copy_distance} {
            set best_copy $copy
            set best_copy_distance $nearest
        }
    }
    if {$best_copy eq ""} continue
    foreach inverter_role $inverter_roles {
        set inverter [lindex $inverter_role 0]
        if {$inverter eq $nor} continue
        set inverter_point [center $inverter]
        set cost [expr {[distance $old_driver $nor_point] + $best_copy_distance \
            + [distance $nor_point $inverter_point] + [distance $inverter_point $register_point]}]
        lappend pairs [list $cost $nor_role $inverter_role $best_copy]
    }
}
set pairs [lsort -real -index 0 $pairs]
set choice $::env(SPARE_CHOICE)
if {$choice >= [llength $pairs]} { error "no spare pair $choice among [llength $pairs]" }
lassign [lindex $pairs $choice] cost nor_role inverter_role copy
lassign $nor_role nor nor_a nor_b
lassign $inverter_role inverter inverter_a
set dbu [$block getDbUnitsPerMicron]
puts [format "ECO: pair %d of %d, %s (%s, %s) and %s (%s), term copy %s (%d loads), %.1f um of estimated wire" \
    $choice [llength $pairs] [$nor getName] $nor_a $nor_b [$inverter getName] $inverter_a \
    [$copy getName] [llength [signal_loads $copy]] [expr {double($cost) / $dbu}]]

# REWIRING
# Inputs that the roles leave stay on their tie.
set touched {}
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}
set used [list [$nor findITerm $nor_a] [$nor findITerm $nor_b] [output_pin $nor] \
    [$inverter findITerm $inverter_a] [output_pin $inverter] [$target findITerm D]]
foreach iterm $used { touch [$iterm getNet] }
touch $copy
$nor setDoNotTouch 0
$inverter setDoNotTouch 0
foreach iterm $used { $iterm disconnect }
[$nor findITerm $nor_a] connect $old_next
[$nor findITerm $nor_b] connect $copy
set inverted [odb::dbNet_create $block sclo_reply_data_24_n]
set next [odb::dbNet_create $block sclo_reply_data_24]
[output_pin $nor] connect $inverted
[$inverter findITerm $inverter_a] connect $inverted
[output_pin $inverter] connect $next
[$target findITerm D] connect $next
touch $inverted
touch $next

# Nets of the spare outputs that now drive nothing are removed.
dict for {name net} $touched {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $touched] touched nets: [lsort [dict keys $touched]]"

# OUTPUTS
set out [open $::env(ECO_DIR)/touched_nets.txt w]
puts $out [join [lsort [dict keys $touched]] \n]
close $out
set out [open $::env(ECO_DIR)/gates.txt w]
puts $out "[$nor getName]\t[[$nor getMaster] getName]\t[lmap p [center $nor] {expr {double($p) / $dbu}}]"
puts $out "[$inverter getName]\t[[$inverter getMaster] getName]\t[lmap p [center $inverter] {expr {double($p) / $dbu}}]"
close $out
set out [open $::env(ECO_DIR)/dont_touch.txt w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { puts $out [$inst getName] }
}
close $out
write_def $::env(EDIT_DEF)

# The netlist for the equivalence check goes without its scan outputs, which
# the RTL ties low.
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $::env(EDIT_NETLIST)
