source $::env(FLOW_DIR)/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP FLOPS
# The scan twin has two more pins, so each flop is rebuilt under its own name.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $::scan_twin $name]} continue
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster [dict get $::scan_twin $name]] $inst_name]
    foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}

# CLOCK GATES
# Gates that synthesis inferred have their test enable tied off, so they are
# opened by scan_en like the ones the RTL instantiates.
set opened 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::clock_gate_master} continue
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    if {$net ne "NULL" && [$net getName] eq [$scan_enable getName]} continue
    if {$net ne "NULL"} { $test_enable disconnect }
    $test_enable connect $scan_enable
    incr opened
}
puts "Scan: $swapped flops replaced, $opened clock gates joined to scan_en"
