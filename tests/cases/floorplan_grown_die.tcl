# Deliberate fault: the die grows by one row height at the top, as a netlist
# that sized its own outline would move it.
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 3780}]]
