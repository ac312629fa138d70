# Removes the cells that hold repair put between each TX launch register and
# its pin, keeping the output buffer, and fills the sites they leave. Every
# other cell keeps its place and its wiring.
read_db $::env(TX_INPUT_DB)
set block [ord::get_db_block]

# The DEF carries no don't-touch marks, so the finish step sets them again.
set stream [open $::env(TX_DIR)/dont_touch.txt w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} { puts $stream [$inst getName] }
}
close $stream

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    return $inputs
}

proc signal_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "[$inst getName] has no output"
}

# TX PATHS
# From each TX pin back to its launch register. Between them lie the output
# buffer, the inverter of a register that resets to 1, and what hold repair
# added, which are buffers and delay cells.
set removed {}
set chains {}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![regexp {^p[01]_tx_} $port]} continue
    set cells {}
    set driver [driver_of [$bterm getNet]]
    while {1} {
        if {$driver eq ""} { error "$port: a net on its path has no driver" }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} break
        set inputs [signal_inputs $inst]
        if {[llength $inputs] != 1} { error "$port: [$inst getName] ([$master getName]) has [llength $inputs] inputs" }
        lappend cells $inst
        set driver [driver_of [[lindex $inputs 0] getNet]]
    }
    set register [$inst getName]
    if {![string match "u_port?.u_link.u_link_ctrl.tx_launch_*" $register]} { error "$port starts at $register, not at a TX launch register" }

    set buffers {}
    foreach cell $cells {
        set name [[$cell getMaster] getName]
        if {[string match "sg13g2_inv_*" $name]} continue
        if {![regexp {^sg13g2_(buf|dlygate4sd[13])_[0-9]+$} $name]} { error "$port: [$cell getName] ($name) is neither a buffer nor a delay cell" }
        lappend buffers $cell
    }
    set output [lsearch -inline -all -glob [lmap cell $buffers {$cell getName}] output*]
    if {[llength $output] != 1} { error "$port: [llength $output] output buffers on its path" }
    foreach cell $buffers {
        if {[$cell getName] ne [lindex $output 0]} { lappend removed [list $port $cell] }
    }
    dict set chains $port [list $register [lmap cell $cells {$cell getName}]]
}
if {[dict size $chains] != 42} { error "[dict size $chains] TX pins found, not 42" }

# REMOVAL
# A removed cell's output net hands its loads to the input net, except where
# it is the port's own net: that net stays, and takes the input net's driver.
set report [open $::env(TX_DIR)/removed_cells.txt w]
set changed {}
foreach item $removed {
    lassign $item port cell
    set input_net [[lindex [signal_inputs $cell] 0] getNet]
    set output_net [[signal_output $cell] getNet]
    lassign [$cell getLocation] x y
    puts $report [format "%s\t%s\t%s\t%.2f\t%.2f" $port [$cell getName] [[$cell getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    odb::dbInst_destroy $cell
    if {[llength [$output_net getBTerms]]} {
        if {[llength [$input_net getITerms]] != 1 || [llength [$input_net getBTerms]]} {
            error "$port: the net ahead of the port has other loads"
        }
        set driver [driver_of $input_net]
        set driver_inst [$driver getInst]
        set driver_pin [[$driver getMTerm] getName]
        $driver disconnect
        [$driver_inst findITerm $driver_pin] connect $output_net
        dict unset changed [$input_net getName]
        odb::dbNet_destroy $input_net
        dict set changed [$output_net getName] $port
    } else {
        foreach iterm [$output_net getITerms] {
            set load_inst [$iterm getInst]
            set load_pin [[$iterm getMTerm] getName]
            $iterm disconnect
            [$load_inst findITerm $load_pin] connect $input_net
        }
        dict unset changed [$output_net getName]
        odb::dbNet_destroy $output_net
        dict set changed [$input_net getName] $port
    }
}
close $report

# The nets whose pins changed are rerouted; the removed cells' nets go with
# their wiring.
set stream [open $::env(TX_DIR)/touched_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "touched net $name is missing" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts $stream $name
}
close $stream

# Each path after the edit, from register to pin
set stream [open $::env(TX_DIR)/paths.txt w]
dict for {port chain} $chains {
    lassign $chain register cells
    set kept {}
    foreach cell $cells {
        if {[$block findInst $cell] ne "NULL"} { lappend kept $cell }
    }
    puts $stream "$port\t$register\t[join [lreverse $kept] { }]"
}
close $stream

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose

puts [format "TX edit: %d cells removed from %d TX paths, %d nets to reroute" \
    [llength $removed] [llength [lsort -unique [lmap item $removed {lindex $item 0}]]] [dict size $changed]]
write_db $::env(TX_DIR)/edit.odb
write_def $::env(TX_DIR)/edit.def
