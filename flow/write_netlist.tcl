# The scan outputs are taken off a copy of the netlist, since the RTL
# ties them low and the equivalence check compares the functional ports.
foreach lib $::env(LIB_FILES) { read_liberty $lib }
if {[info exists ::env(NETLIST_VERILOG)]} {
    read_verilog $::env(NETLIST_VERILOG)
    link_design $::env(NETLIST_TOP)
} else {
    read_db $::env(NETLIST_DB)
}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $::env(NETLIST)
