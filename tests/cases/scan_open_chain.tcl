# Disconnect the scan data input of the first flop that takes it from another
# flop, which opens one chain in the middle.
foreach inst [[ord::get_db_block] getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL" || [$scd getNet] eq "NULL"} continue
    set from_flop 0
    foreach iterm [[$scd getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q"} { set from_flop 1 }
    }
    if {$from_flop} break
}
puts "Disconnected [$inst getName]/SCD"
$scd disconnect
