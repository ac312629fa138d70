Compact derivative 1.0: layout
==============================

The derivative was laid out by main's flow from synthesis in the outline of
``flow/compact.mk`` (``make compact``, eight threads, each stage's database
kept under build/compact). Runs 1 to 3 share synthesis and placement; each
later run changed one clock-tree step, which the notes give. Flow figures
are at the slow corner unless named, and the clock figures of the routed
layouts come from ``make check-clocks`` on the ECO layout and its
extraction.

Placement
---------

Synthesis gave 38,760 cells, the same count as release 2.0. The floorplan
script measured 61.8% at the floorplan (63.5% with the planned placement
growth), and the floorplan check measured 65.7% on the placed database,
against the plan's 65.9%:

::

   Floorplan: cells 1008445 um2, macros 871111 um2, core 3080.64 x 986.58 um, die 3141.12 x 1047.06 um, utilization 0.618, with placement growth 0.635
   Placed: 52835 instances, area 1996515 um2, core 3039298 um2, utilization 0.657
   ok: utilization 0.657, target 0.66

The placer's own figures, against release 2.0's placement:

===========================================  ================  ================
figure                                       release 2.0       compact
===========================================  ================  ================
minimum feasible density (GPL-1004)          0.4154            0.5823
placed cell area over free area, middle      48.5%             60.2%
final HPWL                                   3,428,728 um      3,212,947 um
worst setup slack at placement (estimate)    +0.369 ns         +0.364 ns
===========================================  ================  ================

The routability estimate at global placement put the top 1% of bins at
1.297 times the target and the top 5% at 0.886 (horizontal) and 0.915
(vertical); the target density stayed at 0.72, so the placer inflated no
cells.

Congestion
----------

Global routing of run 1, before any repair, left 2,730 tracks over the
adjusted capacity (release 2.0: 6,555), with 0.4% of the die above what
detailed routing can fill (1.1%). The tightest gcell lies at the east mouth
of the tag-context channel, as in release 2.0:

::

   [INFO GRT-9011] Tightest area (1872.0, 633.6) (1900.8, 662.4) um: 108% of what detailed routing can fill; 0.4% of the die is above 100%.

After the repair at global route every run kept 1,250 to 1,370 gcell
edges over the adjusted capacity by 1,850 to 1,990 tracks, all with free
tracks, so no edge overflowed its real capacity. The congestion picture
(``congestion_compact.png``, run 4) shows the edges over the adjusted
capacity after the last repair at global route: most lie in the east half
of the tag-context channel and at its two mouths, and a few in port 1's
lane beside channel C1. None lies along the realigner's nets or the AXI
master, and the worst setup paths before the ECO ran inside the AXI master,
so the realigner region was not tried again. Detailed routing ended with 0
violations in every run.

Clock trees
-----------

Run 1 missed the core_clk skew by far:

::

   Balance input, core_clk: 1.560 to 2.891 ns, skew 1.331 ns
   Balance result, core_clk: 1.722 to 2.851 ns, skew 1.129 ns

The latest registers lay south and east of the tag-context stack. Their
clock passed ``clkbuf_3_5_0_core_clk``, a buf_1 of the tree's third level,
which also drove the SRAM early branch of port 1's RX bank 1 (``B_CLK``),
951 um away at the east column. The branch had been hung on that net for its
arrival alone, and its wire gave the buf_1 0.15 pF, 0.92 ns of slew and
0.82 ns of delay. Release 2.0's branches all hung on buf_8 and buf_16 nets
but one (a buf_4). Since run 2 a branch hangs only on the pin's own net or a
net driven by a buf_8 or buf_16.

Run 3 moved each phy_txclk gate root from the mouth of C2 to the median of
its gates, for power (below), and run 4 added phy_txclk to the balancing
stage. The routed figures:

==========================================  =========  =========  =========  =========
figure                                      run 1      run 2      run 3      run 4
==========================================  =========  =========  =========  =========
core_clk skew before balancing              1.331 ns   0.677 ns   0.678 ns
core_clk skew after balancing               1.129 ns   0.374 ns   0.425 ns
core_clk domain skew (clock check)          not run    0.417 ns   0.444 ns
phy_txclk domain skew (clock check)         not run    0.544 ns   0.616 ns
TX launch insertion, port 0 and 1           not run    0.904,     0.903,
                                                       0.929 ns   0.925 ns
==========================================  =========  =========  =========  =========

The phy_txclk trunk was built in four stages of at most 260 um (spans of
795 and 861 um), and the link branch left at stage 2, as planned.

In run 2 and 3 the latest phy_txclk registers are port 1's link control,
which the placer put in channel C1 (y = 170 to 430 um) rather than in the
lane and C2 as on release 2.0's outline, so their clock runs back down from
the mouth of C2.

Routing and ECO
---------------

==========================================  =========  =========  =========  =========
figure                                      run 1      run 2      run 3      run 4
==========================================  =========  =========  =========  =========
setup before the ECO                        -0.186 ns  -0.439 ns  +0.075 ns
hold before the ECO                         -0.423 ns  -0.110 ns  -0.044 ns
cells new or resized, rounds 1 and 2        2,316, 1   323, 7     249, 0
setup after the ECO                         not timed  +0.066 ns  +0.076 ns
hold after the ECO (fast)                   not timed  +0.036 ns  +0.051 ns
design-rule violations after the ECO        3 slew     0          0
wire length                                 4,405,889  4,426,562  4,415,494
                                            um         um         um
==========================================  =========  =========  =========  =========

In run 2 the worst setup paths before the ECO (-0.439 ns) ended on the AXI
master's write address registers, whose gate the balancing stage had moved
earlier; the ECO's first round repaired them.

Power
-----

Sign-off's power check on run 2 (``--only`` runs of slack, clocks, power
and IR drop) gave 52.301 mW against the goal of 52.3 mW and release 2.1's
51.771 mW. The wire capacitance fell by 4 pF (804 against 808 pF at the
slow corner) and the clock nets' by 1.2 pF, but:

=========================  ==========  ==========
item                       release 2.1 run 2
=========================  ==========  ==========
clock tree cells           15.620 mW   15.718 mW
repair buffers             2.285 mW    2.492 mW
phy_txclk gate and link    0.852 mW    0.985 mW
roots
spare cells                0.258 mW    0.301 mW
hold buffers               0.220 mW    0.193 mW
=========================  ==========  ==========

The repair buffers are as many as in release 2.1 but larger (inv_4 and
inv_8 where release 2.1 had buf_1), the spare grid has seven more clocked
spare flops at its smaller pitch, and port 1's gate roots at the mouth of
C2 drove gates in C1 about 400 um away. Run 3's roots at their gates' median
brought the power to 52.162 mW, and its phy_txclk skew to 0.616 ns, over the
0.6 ns limit: the slice that holds port 1's read-pointer gate, at y = 185
um, got its root in C1, about 200 um from that gate.
