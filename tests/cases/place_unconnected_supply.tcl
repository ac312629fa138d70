# The VDD pin of one placed flop left without a net.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *sdfrbpq* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
