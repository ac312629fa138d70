Release 2.3: layout
===================

Release 2.3 is the RTL of the tag-switch and cut-FIS mends laid out anew by
the flow at the specification's outline, as release 2.2 was. The mends add
a look-ahead read to each RX buffer, an early context to each transport and
a read-ahead entry to each PRD walker, which an ECO on release 2.2's layout
would have had to place and route as new logic in every port, so the whole
flow ran again.

Runs
----

Each run went from synthesis to the ECO stage at eight threads. The first
two were judged by the flow's final timing, the second also by ``signoff
run --only slack,clocks,power,electrical,ir`` and the project's clock
check.

======================  ==========  ==========  ===============  ==========================================
RTL and flow of commit  setup WNS   hold WNS    skew, slow       outcome
======================  ==========  ==========  ===============  ==========================================
3cee60d                 +0.030 ns   +0.075 ns   not checked      superseded by the look-ahead's pass-over
7947efe                 +0.033 ns   +0.062 ns   phy_txclk 0.640  clock check failed on phy_txclk
7947efe, TX slices cut  +0.025 ns   +0.053 ns   phy_txclk 0.411  clock check passed (trial in a worktree)
again
1aa219d                 +0.140 ns   +0.075 ns   phy_txclk 0.455  floorplan check failed: utilization 0.542
e35d04b                 +0.140 ns   +0.075 ns   core_clk 0.601   clock check failed on core_clk
52da43b                 met         met         core_clk 0.394   sign-off's fanout check failed
cefaf61                 +0.028 ns   +0.066 ns   core_clk 0.548   the sign-off layout
======================  ==========  ==========  ===============  ==========================================

Setup and hold are the flow's own final figures at the slow and fast
corner, except on 7947efe, where they are sign-off's (power 54.00 mW, IR
drop 0.192%), on 52da43b, whose slack check passed in a recording run
stopped after its fanout failure, and on the last row, where they are the
recording sign-off's ("Release 2.3: sign-off"). The skew column is the project's clock check at
the slow corner, for the domain that decided the run.

phy_txclk skew
--------------

On the layout of 7947efe the project's clock check failed at the slow
corner::

  phy_txclk domain                   skew        0.640 ns  limit 0.600 ns  MISS
  FAIL: phy_txclk domain skew 0.640 ns over 0.600 ns
    earliest 0.922 ns at u_port0.u_link.u_link_ctrl.tx_launch_data\[0\]$_DFF_PN0_/CLK
    latest   1.562 ns at u_port1.u_link.u_tx_buffer.read_address_q\[5\]$_DFF_P_/CLK

The path to the latest pin, at the slow corner with extracted parasitics:

===============================================  ==========
pin                                              arrival
===============================================  ==========
``p1_txclk_lane_buffer_0/X``                     0.598 ns
``p1_txclk_gate_root_4/X`` (8 gates, 372 um)     0.953 ns
``u_read_gate.u_cell/GCLK``                      1.208 ns
``clkbuf_0__01176_/X`` (buf_8, 234 um)           1.402 ns
``clkbuf_leaf_1__01176_/X``                      1.561 ns
===============================================  ==========

The trunk script cuts each phy_txclk gate into slices of at most eight
registers along the wider side of their box. Port 1's read gate kept two
registers at (3130, 760) um and ``read_eof_q`` at (2750, 601) um, 550 um
apart, and the tree builder put two buffer levels behind it. Adding
phy_txclk to the balance stage was tried first: it found no net within
reach with room for the gate, and the skew stayed at 0.611 ns. A slice
wider than ``GATE_CLUSTER_SPAN`` (200 um) is now cut again (0739270). The
flow then made 43 gate copies instead of 39, still on five roots a port,
and the clock check passed with 0.411 ns on 7947efe and 0.455 ns on the
sign-off layout.

Starting utilization
--------------------

The recording sign-off of bb9ab5b (RTL of 1aa219d) failed the floorplan
check::

  FAIL: utilization 0.542, target 0.52

The look-ahead had added 418 registers (12,625 against release 2.2's
12,207) and about 38,000 um2 of cells at the floorplan, and the outline is
fixed. Each step was placed in a worktree and measured to five places:

========================================================  ===========
RTL                                                       utilization
========================================================  ===========
release 2.2 (1ef5995)                                     0.52919
walker's adopt out of the first-entry adder               0.54010
skip pointer read from the mark entry                     0.54087
read-ahead entry kept in the PRD FIFO (8b815fe)           0.53499
========================================================  ===========

The first two steps are within the placement's own spread. Keeping the
read-ahead entry in the walker's FIFO, in place of 85 registers of its own,
is what brought the design inside the check's two points (0.535 on the
sign-off layout).

core_clk skew
-------------

On the layout of e35d04b the clock check failed by 1 ps::

  core_clk domain                    skew        0.601 ns  limit 0.600 ns  MISS
    earliest 1.756 ns at u_port1.u_prd_walker.fifo_dwords_q\[54\]$_DFF_P_/CLK
    latest   2.357 ns at u_axi_master.axi_wlast$_DFF_P_/CLK

``axi_wlast`` hung behind copy 2 of the AXI master's write strobe gate,
whose cluster kept three registers over 681 um, and the tree builder put
three buf_16 levels (0.69 ns) behind the gate. The balance stage began at
0.993 ns (0.58 to 0.65 ns on the earlier layouts of this release) and
stopped at 0.571 ns when its third pass made it worse; the ECO and the final
extraction then read 0.601 ns. A gate cluster that still spans more than
``GATE_CLUSTER_SPAN`` after clustering is now cut again, into no more pieces
than it has registers (db2b3b3, 52da43b). The flow then made 454 gate copies
for wide groups instead of 175, the balance stage began at 0.908 ns and
ended at 0.383 ns, and the clock check passed:

==============================  ==================  ==================
figure, slow corner             e35d04b             52da43b
==============================  ==================  ==================
core_clk skew                   0.601 ns            0.394 ns
phy_txclk skew                  0.461 ns            0.450 ns
p0_rxclk skew                   0.427 ns            0.536 ns
p1_rxclk skew                   0.305 ns            0.275 ns
==============================  ==================  ==================

Clock fanout
------------

The recording sign-off of 52da43b failed the fanout check in every mode and
corner::

  fail fanout/func/slow_1p08V_125C: 1 pins over; worst p0_txclk_link_root_1/X 10 (at most 8)

The trunk script cuts port 0's 146 ungated phy_txclk registers into three
slices for roots of its own, and the tree builder hung ten leaf buffers on
the second. After the tree stage, a clock net with more loads than the
fanout limit now hands its farthest loads, all but seven, to a buffer of its
own at their median (cefaf61). On the next run one net was split, and every
check passed; the balance stage ended with core_clk at 0.505 ns, and the
clock check read 0.548 ns at the slow corner:

==============================  ==================  ==================
figure, slow corner             52da43b             cefaf61
==============================  ==================  ==================
fanout over 8                   1 pin (10)          none
core_clk skew                   0.394 ns            0.548 ns
phy_txclk skew                  0.450 ns            0.452 ns
p0_rxclk skew                   0.536 ns            0.561 ns
p1_rxclk skew                   0.275 ns            0.264 ns
==============================  ==================  ==================

The layout of cefaf61 was made twice, in a worktree and in the main tree,
with the same DEF SHA-256 (82eeb92b...).
