# The TX setup margin of port 1 at the slow corner shrinks by 12 ps.
set margin(p1,tx,setup) [format %.3f [expr {$margin(p1,tx,setup) - 0.012}]]
