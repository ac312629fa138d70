foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(STITCHED_DB)
set block [ord::get_db_block]
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
    puts "Planting the fault of $::env(FAULT)"
    source $::env(FAULT)
}

# NETLIST
# Written with the scan ports, unlike the netlist for the equivalence check.
write_verilog $::env(NETLIST)

# CHAIN WALK
# Follow each chain from its scan input through SCD and Q pins. Placement
# repair puts buffers and inverters on some scan nets, so these are passed
# through and the chain's inversion is counted, as is the AND with scan_en
# in front of each scan output. A fork, a dead end or a loop stops the walk.
proc scan_loads {net} {
    set loads {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend loads [list port [$bterm getName] $inverted] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend loads [list flop $inst $inverted]
                continue
            }
            # The stitch gates each scan output with scan_en, which is 1 in shift.
            if {[string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
                set kind buf
            } elseif {![regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
                }
            }
        }
    }
    return $loads
}

# SPARE FLOPS
# An ECO may add spare scan flops by name, which are counted on each chain
# and must sit only on the chains given.
set spare_pattern ""
if {[info exists ::env(SPARE_FLOPS)]} { set spare_pattern $::env(SPARE_FLOPS) }
set spare_chains {}
if {[info exists ::env(SPARE_CHAINS)]} { set spare_chains $::env(SPARE_CHAINS) }

set failures 0
set walked 0
set spares_walked 0
set lengths [open $::env(CHAIN_LENGTHS) w]
set flop_limit [llength [$block getInsts]]
for {set chain 0} {$chain < 12} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        puts "FAIL: scan_in\[$chain\] is not connected"
        incr failures
        continue
    }
    set net [$scan_in getNet]
    set flops 0
    set spares 0
    set inversions 0
    set end ""
    while {$flops <= $flop_limit} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set end "[llength $loads] scan loads on net [$net getName]"
            break
        }
        lassign [lindex $loads 0] kind target inverted
        incr inversions $inverted
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$chain\]"} { set end "reaches $target" }
            break
        }
        incr flops
        if {$spare_pattern ne "" && [string match $spare_pattern [$target getName]]} { incr spares }
        set net [[$target findITerm Q] getNet]
        if {$net eq "NULL"} {
            set end "flop [$target getName] has no Q net"
            break
        }
    }
    if {$flops > $flop_limit} { set end "loops" }
    if {$end ne ""} {
        puts "FAIL: chain $chain $end after $flops flops"
        incr failures
        continue
    }
    set inverting [expr {$inversions % 2}]
    set spare_note [expr {$spare_pattern ne "" ? ", $spares spare" : ""}]
    puts "Chain $chain: $flops flops$spare_note[expr {$inverting ? ", inverting" : ""}]"
    puts $lengths "$chain $flops $inverting"
    incr walked $flops
    incr spares_walked $spares
    if {$spares && [llength $spare_chains] && $chain ni $spare_chains} {
        puts "FAIL: chain $chain holds $spares spare flops, which belong on chains [join $spare_chains {, }]"
        incr failures
    }
}
close $lengths

# Full scan leaves no scan flop off the chains.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
}
puts "$walked of $scan_flops scan flops on the chains"
if {$walked != $scan_flops} {
    puts "FAIL: [expr {$scan_flops - $walked}] scan flops are on no chain"
    incr failures
}
if {$spare_pattern ne ""} {
    set spare_flops 0
    foreach inst [$block getInsts] {
        if {[string match $spare_pattern [$inst getName]] && [$inst findITerm SCD] ne "NULL"} { incr spare_flops }
    }
    puts "$spares_walked of $spare_flops spare flops on the chains"
    if {[info exists ::env(SPARE_COUNT)] && $::env(SPARE_COUNT) ne "" && $spare_flops != $::env(SPARE_COUNT)} {
        puts "FAIL: the layout holds $spare_flops spare flops, the ECO placed $::env(SPARE_COUNT)"
        incr failures
    }
    if {$spares_walked != $spare_flops} {
        puts "FAIL: [expr {$spare_flops - $spares_walked}] spare flops are on no chain"
        incr failures
    }
}
if {$failures} {
    puts "Scan chain walk failed"
    exit 1
}
