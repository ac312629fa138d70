Compact derivative 1.0: layout
==============================

The derivative was laid out by main's flow from synthesis in the outline of
``flow/compact.mk`` (``make compact``, eight threads, each stage's database
kept under build/compact). All five runs placed the same netlist to the same
placed database; each later run changed the clock-tree steps, which the
notes give. Run 5 is the sign-off layout. Flow figures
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

After the repair at global route the runs kept 1,250 to 1,620 gcell
edges over the adjusted capacity by 1,850 to 2,300 tracks (run 5: 1,620
edges, 2,303 tracks), all with free tracks, so no edge overflowed its real
capacity. The congestion picture (``congestion_compact.png``, run 5) shows the edges over the adjusted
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
its gates, for power (below), run 4 added phy_txclk to the balancing stage,
and run 5 took the SRAM early branches off the clock pins' own nets (under
"Views"). The routed figures:

===================================  ========  ========  ========  ========  ========
figure                               run 1     run 2     run 3     run 4     run 5
===================================  ========  ========  ========  ========  ========
core_clk skew before balancing       1.331 ns  0.677 ns  0.678 ns  0.678 ns  0.667 ns
core_clk skew after balancing        1.129 ns  0.374 ns  0.425 ns  0.425 ns  0.408 ns
phy_txclk skew after balancing       not       not       not       0.551 ns  0.561 ns
                                     balanced  balanced  balanced
core_clk domain skew (clock check)   not run   0.417 ns  0.444 ns  0.444 ns  0.447 ns
phy_txclk domain skew (clock check)  not run   0.544 ns  0.616 ns  0.588 ns  0.598 ns
TX launch insertion, port 0 and 1    not run   0.904,    0.903,    0.903,    0.903,
                                               0.929 ns  0.925 ns  0.925 ns  0.931 ns
===================================  ========  ========  ========  ========  ========

The phy_txclk trunk was built in four stages of at most 260 um (spans of
795 and 861 um), and the link branch left at stage 2, as planned.

In every run the latest phy_txclk registers are port 1's link control,
which the placer put in channel C1 (y = 170 to 430 um) rather than in the
lane and C2 as on release 2.0's outline, so their clock runs back down from
the mouth of C2. In run 3 the latest was a gated read-pointer register at
y = 185 um, whose gate the balancing stage of run 4 moved to an earlier
net; in run 5 it is an ungated synchronizer stage on a link root's tree
(1.498 ns against the launch registers' 0.900 ns), which the balancing
stage does not move. The 0.6 ns limit is met with 2 ps to spare.

Routing and ECO
---------------

=====================================  ========  ========  ========  ========  ========
figure                                 run 1     run 2     run 3     run 4     run 5
=====================================  ========  ========  ========  ========  ========
setup at global route (estimate)       +0.430    +0.209    +0.426    +0.426    +0.521
hold at global route (estimate)        +0.135    +0.097    +0.108    +0.108    +0.092
setup before the ECO                   -0.186    -0.439    +0.075    +0.075    +0.140
hold before the ECO                    -0.423    -0.110    -0.044    -0.044    -0.024
cells new or resized, rounds 1 and 2   2,316, 1  323, 7    249, 0    219, 0    309, 0
setup after the ECO                    not       +0.066    +0.076    +0.076    +0.137
                                       timed
hold after the ECO (fast corner)       not       +0.036    +0.051    +0.046    +0.079
                                       timed
design-rule violations after the ECO   3 slew    0         0         0         0
routed wire length (mm)                4,406     4,427     4,415     4,415     4,380
=====================================  ========  ========  ========  ========  ========

Slacks are in ns, from the flow's final timing of each stage's layout.
Run 1 was stopped at global route and read before detailed routing. Runs 2
to 5 went to the routed layout in one make call, since what they changed
(clock branches and the balancing stage) shows only on the extracted,
routed trees; each had no edge over its real capacity and positive setup
slack at global route before its detailed route started.

In run 2 the worst setup paths before the ECO (-0.439 ns) ended on the AXI
master's write address registers, whose gate the balancing stage had moved
earlier; the ECO's first round repaired them.

Power
-----

Sign-off's power check on run 2 (an ``--only`` run of slack, clocks,
power and IR drop) gave 52.301 mW against the goal of 52.3 mW and release
2.1's 51.771 mW. The wire capacitance fell by 4 pF (804 against 808 pF at
the slow corner), and on run 3 the clock nets' by 1.2 pF (49.1 against
50.3 pF nominal), but:

=========================  ==========  ==========
item                       release 2.1 run 2
=========================  ==========  ==========
clock tree cells           15.620 mW   15.718 mW
repair buffers             2.285 mW    2.492 mW
phy_txclk gate and link    0.696 mW    0.852 mW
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
um, got its root in C1, about 200 um from that gate. Run 4 gave 52.116 mW
and run 5, the sign-off layout, 52.187 mW, 0.113 mW inside the goal and
0.416 mW (0.8%) above release 2.1. No single fault explains the rise: the
shorter wires save less than the larger repair drivers, the spare flops and
the longer phy_txclk roots of port 1 cost.

Views
-----

On run 4 ``make check-views`` failed at every mode and corner with 88 to 91
differences, all on port 1's RX pins and its rxclk reset:

::

   FAIL: p1_rx_data[15] setup differs by -0.0250 ns (flat -0.1121, view -0.1371)
   FAIL: p1_rx_data[15] hold differs by +0.0278 ns (flat 0.5637, view 0.5914)

The SRAM early branches of port 1's RX banks hung on the ``p1_rxclk`` pin's
own net, which the timing view lumps into the pin capacitance, so the view's
clock reached the capture registers 25 ps off flat timing. They had hung
there in every run; release 2.0's hung on tree nets. Since run 5 the pin's
own net takes no branch, and the view check passes at both corners in both
modes.

Run 5
-----

Run 5 meets every clock and TX target by the project's checks: core_clk
skew 0.447 ns, phy_txclk 0.598 ns, p0_rxclk 0.458 ns and p1_rxclk 0.304 ns
at the slow corner, TX launch insertion 0.903 and 0.931 ns with 4 and 3 ps
of spread, and TX setup margins of 1.114 ns on port 0 and 1.118 ns on port 1
against release 2.1's bars of 1.010 and 1.088 ns (the derivation on this
layout gives 0.943 and 0.953 ns). TX hold is at least 2.487 ns (slow) and
2.364 ns (fast). Its sign-off is recorded in "Compact derivative 1.0:
sign-off".
