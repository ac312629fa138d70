# Port 0's RX bank 0 turned to R0, so that its pins face the link band instead of channel C1.
set macro [[ord::get_db_block] findInst u_port0.u_link.u_rx_buffer.u_bank0.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM
