# One RX data pin of port 0 moved from the south edge to the north edge.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach pin [[$block findBTerm {p0_rx_data[3]}] getBPins] {
    set box [lindex [$pin getBoxes] 0]
    $pin setPlacementStatus PLACED
    odb::dbBox_destroy $box
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer Metal2] 1000000 [expr {[$die yMax] - 720}] 1000200 [$die yMax]
}
