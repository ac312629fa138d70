# MACRO-EDGE DIODES
# The SRAM views carry no antenna values, so the router's antenna repair
# cannot see a long wire into an SRAM input, or from an SRAM output to a
# gate. Each such input, and each gate that an SRAM drives, gets a diode
# beside its pin before global routing. Clock pins are left out, since
# their early buffers stand next to them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set at_inputs 0
set at_gates 0
proc add_diode {net iterm} {
    set block [ord::get_db_block]
    set name "macro_diode_[incr ::macro_diode_count]"
    set diode [odb::dbInst_create $block $::diode_master $name]
    [$diode findITerm A] connect $net
    set box [$iterm getBBox]
    $diode setLocation [$box xCenter] [$box yCenter]
    $diode setPlacementStatus PLACED
}
set ::macro_diode_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$iterm isInputSignal]} {
            add_diode $net $iterm
            incr at_inputs
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isOutputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                if {[[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
                add_diode $net $load
                incr at_gates
            }
        }
    }
}
global_connect
detailed_placement
check_placement
puts "Diodes: $at_inputs at SRAM inputs, $at_gates at gates that SRAMs drive"
