# PATCHED NETLIST
# The changed registers' next-state cones are read from the resynthesized
# netlist and written as a list of cells, which the layout ECO copies into
# the routed database. A cone ends at registers, macros and ports, which
# keep their names in both netlists.
foreach lef $::env(LEF_FILES) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(PATCHED_NETLIST)
link_design $::env(TOP)
set block [ord::get_db_block]

proc register_name {inst} {
    regsub {\$.*$} [$inst getName] {} name
    return [string map {\\\[ \[ \\\] \]} $name]
}

proc is_boundary {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] eq "CLK"} { return 1 }
    }
    return 0
}

# TARGET REGISTERS
set patterns {}
set in [open $::env(ECO_REGISTERS)]
while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend patterns $line }
}
close $in

set targets {}
foreach inst [$block getInsts] {
    if {![is_boundary $inst]} continue
    set name [register_name $inst]
    foreach pattern $patterns {
        if {[string match $pattern $name]} { lappend targets $inst }
    }
}
if {[llength $targets] == 0} {
    puts "FAIL: no register of the patched netlist matches $patterns"
    exit 1
}

# CONE WALK
# Each register gets a cone of its own, so that the layout can place it
# beside that register. A leaf is a register output, a macro output or a
# port.
set cones {}
set leaves {}
set registers {}
foreach target $targets {
    set cells {}
    set d_net [[$target findITerm D] getNet]
    set pending [list $d_net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            set bterms [$net getBTerms]
            if {[llength $bterms] != 1} {
                puts "FAIL: net [$net getName] has no driver"
                exit 1
            }
            dict set leaves [$net getName] [list port [[lindex $bterms 0] getName]]
            continue
        }
        set inst [$driver getInst]
        if {[is_boundary $inst]} {
            dict set leaves [$net getName] [list register [register_name $inst] [[$driver getMTerm] getName]]
            continue
        }
        if {[dict exists $cells [$inst getName]]} continue
        set pins {}
        foreach iterm [$inst getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$iterm isSpecial]} continue
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            lappend pins [[$iterm getMTerm] getName] [$pin_net getName]
            if {[$iterm isInputSignal]} { lappend pending $pin_net }
        }
        dict set cells [$inst getName] [list [[$inst getMaster] getName] $pins]
    }
    lappend registers [register_name $target] [$d_net getName]
    dict set cones [register_name $target] $cells
}

# CONE LIST
set out [open $::env(CONE_FILE) w]
puts $out "# Written by flow/ofs_cone.tcl from $::env(PATCHED_NETLIST)"
puts $out [list set cone_registers $registers]
puts $out [list set cone_leaves $leaves]
puts $out [list set cones $cones]
close $out
set count 0
dict for {register cells} $cones {
    incr count [dict size $cells]
    dict for {name cell} $cells { puts "Cone cell: $register $name [lindex $cell 0]" }
}
puts [format "Cone: %d registers, %d cells, %d leaves" [expr {[llength $registers] / 2}] $count [dict size $leaves]]
dict for {net leaf} $leaves { puts "Cone leaf: $net $leaf" }
