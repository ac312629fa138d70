Release 2.0: layout
===================

The gated netlist of release 2.0 was laid out anew (``make place``, ``make
cts``, ``make route``, ``make eco``, eight threads), judged at placement and
at the tree stage. Flow figures are at the slow corner unless named; the
netlist changed between some rows (the gates that open in reset, the
constants that gating uncovered), which the notes say.

Outline and placement
---------------------

On the outline of release 1.2 the gated netlist placed at 49.0%, with
1,992,886 um2 of cells and macros, 171,700 um2 less than release 1.2. The
outline derived from it (plan, "Outline") is 3,515.52 x 1,171.80 um, 5.4%
smaller, and the floorplan check measured 52.2% on it.

The plan held the realigner by a region between the transports and the AXI
master. Every region tried cost the layout:

====================================  ===================  ===========================================
realigner region                      placed setup         outcome
====================================  ===================  ===========================================
none                                  +0.369 ns            placer puts it south-middle, as in 1.2
strip north of the tag-context stack  -1.251 ns            AXI arbitration paths crowd and detour
band to the top of the stack          -0.292 ns            channel packed, gated trees up to 1.1 ns
band and strips beside the stack      after tree +0.10 ns  channel's east mouth overflowed (845 tracks)
band below the stack                  after tree +0.10 ns  after routing 72 slew violations, -0.164 ns
====================================  ===================  ===========================================

The last three kept the stack and its channel out; the channel widened
from 100 to 140 um for the context logic after the mouth overflow. Release
2.0 has no region, and the plan keeps the item open.

Clock trees
-----------

Spread of register arrivals at the tree stage, slow corner (registers only;
the clock check later adds the SRAM early branches):

=================================================  ========  =========  =========
tree step                                          core_clk  phy_txclk  TX launch
=================================================  ========  =========  =========
gated nets first, link trees from trunk stage 2    0.55      0.94       0.96 ns
link trees from the trunk's root                   0.83      0.66       1.03 ns
... and gates moved to their registers' median     1.45      0.85       1.04 ns
band and strips region, link from root             0.24      0.73       1.05 ns
link trees from trunk stage 1                      0.22      0.84       1.09 ns
final RTL, link from stage 2, gates moved          0.29      0.94       0.98 ns
band-only region                                   0.82      0.96       0.98 ns
gate copies for wide groups                        0.45      1.02       0.98 ns
link root at the centre of its sinks               0.46      1.00       1.05 ns
scan enable tree built after the copies            0.80      0.86       0.96 ns
... and legalized before the trees                 0.53      0.89       0.96 ns
no realigner region                                0.23      0.82       0.95 ns
=================================================  ========  =========  =========

The core_clk figure moved with the trees behind far-flung gates. The placer
leaves a gate by its enable logic, and the registers of one group were
found over up to 1,280 um (the command engine's FIS words) and 760 um (a
transport's slot words); the trees behind them took 0.7 to 1.1 ns where a
compact group's took 0.2 ns. Copies of a gate for each cluster of a wide
group (97 copies for 394 gates) kept the deepest tree under 0.66 ns.

phy_txclk stays over its limit whenever the TX launch registers keep their
1.0 ns insertion: its link trees are about 0.45 ns deeper than in release
1.2, since most link registers now stand behind gates.

Routing and ECO
---------------

Global routing left incremental overflow (about 1,000 tracks on some runs)
that detailed routing cleared: every routed run had 0 router violations.
The detailed route was started before that overflow was judged, against
the project's rule, and its DRC result is what carried the decision. The
layout of the final RTL (packed register arrays) routed with setup
+0.007 ns and hold +0.071 ns before the ECO; the ECO sized 31 cells for 18
design-rule violations, among them the scan output buffers with long
routes to their pins, and left setup at -0.007 ns on one AXI master
counter (``wr_count_q[1][5]``), which a margin of 0.05 ns for the ECO's setup
repair did not move.
