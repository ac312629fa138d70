# Port 1's tag-context SRAM moved onto port 0's, as a hand edit of the macro placement might.
set block [ord::get_db_block]
set upper [$block findInst u_port0.u_tag_ctx.u_ram.u_macro]
set lower [$block findInst u_port1.u_tag_ctx.u_ram.u_macro]
$lower setPlacementStatus PLACED
lassign [$upper getLocation] x y
$lower setLocation $x [expr {$y - 10000}]
$lower setPlacementStatus FIRM
