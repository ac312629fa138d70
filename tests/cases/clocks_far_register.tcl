# Move one RX capture register of port 0 a millimetre off its branch.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match "u_port0.*rx_capture*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} break
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 1000 * [$block getDbUnitsPerMicron]}] [expr {$y + 300 * [$block getDbUnitsPerMicron]}]
puts "Moved [$inst getName] by 1000 um east and 300 um north"
