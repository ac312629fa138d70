Release 2.0: phy_txclk clock tree
=================================

Release 2.0 missed two phy_txclk targets at the slow corner on the routed,
extracted layout: the domain skew of the clock check (0.773 ns against
0.6 ns) and the sign-off port rule, which holds the TX launch registers
within 0.5 ns of the domain's mean clock arrival (0.606 ns). We set the
budget as the 22 launch pins of each port within their 1.0 ns of insertion
and every other phy_txclk sink at most 0.55 ns after the earliest launch
register, which keeps 50 ps for later changes.

Every run below starts from the same placement of the current RTL. The
trials of attempt 2 stopped at the tree stage; the other runs went on to
the ECO layout and its extraction. Figures
are late arrivals at the slow corner with the functional constraints and
their derates. The domain columns count every flop and macro clock pin, as
the clock check does. The mean is the one that sign-off's port rule uses
(registers only, midway between early and late arrival), read with the
constraints' helper in a timer session of the place-and-route tool outside
the repository. The port rule distance is the largest gap between a launch
pin and that mean. Skew, insertion and the other domains on the extracted
layout are from ``make check-clocks``. Sign-off itself was not run.

Where the time goes
-------------------

Most of the port's phy_txclk logic does not stand at the south band. Of the
149 other sinks of port 0 (136 ungated registers and 13 gates), all but a
few stand in the lane and in channel C2, 550 to 1,000 um north of the trunk,
and port 1's from 300 um north. The out_data registers (a gate and a copy of 32
each) spread along the whole 700 um of the TX banks' pins in C2, and the
crc and slot groups (32 and 40) over 170 to 380 um of it.

The tree builder balanced every link sink to the deepest gated tree, the
ungated registers included. On port 0 before any change (tree stage):

================================================  ===========  =========
cell on the path to out_data_q[32]                 input at     step
================================================  ===========  =========
link root at the lane's foot (trunk stage 2)      0.458 ns
first tree buffer in C2, 700 um north             0.687 ns     0.229 ns
tree buffer                                       0.921 ns     0.234 ns
out_data gate                                     1.102 ns     0.181 ns
buffer below the gate                             1.334 ns     0.232 ns
leaf buffer                                       1.519 ns     0.185 ns
register                                          1.652 ns     0.133 ns
================================================  ===========  =========

The lane itself costs one hop of about 0.23 ns. The rest is two tree
levels across the channel to the gates, and a gate with two buffer levels
below it, since the gate cell is weak and its 32 registers span 270 um.
Routing error is not the cause: the same structure is seen on the flow's
estimates.

Results
-------

All values are in ns. "Kept" is attempt 2 in its last form, at 0875f51. A
second run of the branch's head, whose later changes are to comments only,
gave the same extracted figures to the last digit.

==========================  =============  =============  =============  =============  =============  =============
figure                      before,        before,        attempt 1,     attempt 1,     kept,          kept,
                            tree stage     extracted      tree stage     extracted      tree stage     extracted
==========================  =============  =============  =============  =============  =============  =============
p0 launch registers         0.948-0.949    0.919-0.921    0.956-0.957    0.912-0.913    0.956-0.957    0.923-0.925
p1 launch registers         0.949-0.951    0.913-0.915    0.958-0.959    0.924-0.926    0.958-0.959    0.928-0.930
phy_txclk min               0.948          0.913          0.956          0.912          0.956          0.923
phy_txclk mean (sign-off)   1.564          1.482          1.373          1.281          1.256          1.107
phy_txclk max               1.748          1.641          1.525          1.432          1.446          1.280
phy_txclk skew              0.801          0.728          0.570          0.520          0.490          0.356
port rule distance          0.617          0.569          0.462          0.412          0.345          0.227
core_clk                    1.741-1.963    skew 1.231     1.741-1.963    skew 1.208     1.741-1.963    skew 1.154
p0_rxclk, p1_rxclk skew     0.403, 0.434   0.396, 0.452   0.403, 0.434   0.394, 0.456   0.403, 0.434   0.400, 0.458
==========================  =============  =============  =============  =============  =============  =============

The core_clk row gives its registers' arrivals at the tree stage and the
clock check's domain skew once extracted. Its tree, and the rxclk trees,
are the same as before at the tree stage in every run in the table. Once
extracted their skews move by a few ps (rxclk) and up to 77 ps (core_clk)
with the routing. Attempt 1 leaves two clock nets over the fanout limit
(below), and the kept run none.

The flow's final timing before the ECO, in the same runs:

================================  =========  =========  =========
figure                            before     attempt 1  kept
================================  =========  =========  =========
setup WNS, func, slow (ns)        +0.180     +0.396     +0.402
hold WNS, fast (ns)               +0.082     +0.079     +0.041
fanout violations                 0          2          0
design area with macros (um2)     2,190,619  2,189,999  2,189,872
================================  =========  =========  =========

The worst hold endpoint of the kept run is an RX bank write data pin on
p1_rxclk (A_DIN[24]), which no phy_txclk change touches. The ECO found no
endpoint below its margins in any run, and the router left no violations.
Clock pin slew at the typical corner is at most 65 ps.

Attempt 1: a branch up the lane
-------------------------------

The link clock left trunk stage 2 on a buffer at the lane's foot, which
drove 700 um of wire to the first tree buffer in C2. We replaced both by a
branch of two strong buffers, one at the lane's foot and one at the mouth
of C2, and built the tree from there. Sinks in the link band stay on it,
since only a few stand there.

The first run of it put the trunk tap at 1.150 ns and the launch registers
at 1.407 ns. The early branches of the TX banks' read clocks could no longer
take their clock from the held lane nets, and two of them took it from the
pin's own net, ahead of the trunk root, with 1.9 mm of wire. The pin's net
is now held to the trunk root alone.

With that, the gates came to 0.89 to 0.92 ns and the domain spread
0.570 ns at the tree stage. Once extracted it spread 0.520 ns, within the
specification's 0.6 ns and the 0.55 ns budget. But the tree builder had hung
10 gates and 3 tree buffers directly on the mouth's root (13 and 12 loads),
and the flow's final timing reports two fanout violations at every mode
and corner::

    Design rules func fast: 0 slew, 0 capacitance, 2 fanout violations

Freeing the root from its hold left the same 13 loads, so attempt 1 is not
a layout that can be signed off. We kept the branch, the held pin net and a
free root, and built attempt 2 on them.

Attempt 2: shallower gated trees
--------------------------------

The deepest paths run through the gates, so we cut the gate count per
level and the depth below each gate. Four trial runs were judged at the
tree stage only, 2a to 2d:

======================================================  ==============  ================
trial                                                   phy_txclk       core_clk
                                                        registers       registers
======================================================  ==============  ================
2a: copies of at most 8 registers, one root at the      0.956-1.628     1.950-2.315
mouth
2b: copies of at most 16, gates on a root of their own  0.956-1.593     1.775-2.333
2c: as 2a with the gates on their own root, and their   0.956-1.604     1.950-2.315
gated trees built in a call of their own
2d: as 2a, with the gates hung by hand on roots of      0.956-1.470     1.873-2.657
eight at the mouth
======================================================  ==============  ================

- Behind a gate with 8 registers the tree builder puts one buffer level
  (0.38 to 0.41 ns below the gate clock pin). With 16 registers it still put
  two (0.52 to 0.54 ns), so 8 is the size kept.
- More gates on one root took two levels of the tree builder above them,
  which cost what the shallower trees below gave back (2a to 2c). Roots of
  eight gates each at the mouth (2d) bring the gates to 0.97 to 0.99 ns.
- Every trial moved the core_clk tree, although no core_clk gate or
  register was cut. The scan enable tree is built after the gate copies and
  cuts all its 12,315 loads into groups of eight in a serpentine order, so
  each added test enable shifted every group behind it. About 13,000 cells
  stood elsewhere after the tree stage, and the core_clk tree came out with
  other levels and sizes (on one path a buffer of size 2 took 0.4 ns to
  drive its net).
  Building the phy_txclk gated trees in a call of their own (2c) changed
  nothing, which rules the tree builder's grouping of calls out.

Trial 2e therefore makes the copies of eight after the scan enable tree.
Each sliced gate's test enable goes through a new buffer that takes the
gate's place on its scan enable net, so no scan enable net gains a load.
The core_clk and rxclk trees came back exactly as before, and phy_txclk
spread 0.495 ns at the tree stage and 0.392 ns once extracted (0.918 to
1.310 ns, port rule distance 0.275 ns).

Its latest sinks were then ungated registers, about 136 a port on one root,
three tree levels deep and 0.05 ns behind the latest gated register. The
kept run (2f) cuts them into slices of at most 64 on three roots at the
mouth, which two levels reach. Its tree stage reported::

    Clock: 394 clock gates moved to the median of their registers, 102 copies for wide groups
    Clock: 40 more copies of phy_txclk gates, at most 8 registers each
    Clock: 34 phy_txclk gates of port 0 on 5 roots
    Clock: 34 phy_txclk gates of port 1 on 5 roots
    Clock: 136 other phy_txclk sinks of port 0 on 3 roots
    Clock: 135 other phy_txclk sinks of port 1 on 3 roots
    Clock figures: core_clk registers          9856 pins  slow 1.741 to 1.963 ns (spread 0.222)  fast 0.764 to 0.909 ns (spread 0.145)
    Clock figures: phy_txclk registers          759 pins  slow 0.956 to 1.445 ns (spread 0.490)  fast 0.410 to 0.719 ns (spread 0.309)

and the clock check on the extracted ECO layout::

    p0 tx_launch                       insertion   0.925 ns  limit 1.000 ns  ok
    p1 tx_launch                       insertion   0.930 ns  limit 1.000 ns  ok
    phy_txclk domain                   skew        0.356 ns  limit 0.600 ns  ok
      earliest 0.923 ns at u_port0.u_link.u_link_ctrl.tx_launch_cominit$_DFF_PP0_/CLK
      latest   1.280 ns at u_port1.u_link.u_tx_buffer.out_data_q\[43\]$_DFF_P_/CLK

Every other phy_txclk sink now lies within 0.36 ns of the earliest launch
register, against the 0.55 ns budget, and the launch registers lie 0.23 ns
from the domain's mean, against 0.5 ns. The clock check still fails at the
slow corner on core_clk alone (1.154 ns), which the balancing step on the
routed layout in the plan ("Clock trees") is to address.

Launch branch and floorplan
---------------------------

- Raising the launch registers toward 0.95 to 1.0 ns was not needed, since
  the rest of the domain now ends 0.36 ns after them. PORT BRANCH DELAY adds
  buffers of about 0.1 ns each, and one more would put the extracted launch
  registers over their 1.0 ns limit, so PORT_BRANCH_LIMIT stays 0.85 ns.
- A new stack order or macro orientation, to bring the TX banks' read side
  nearer the trunk, was not tried. It would rerun placement and move the
  rxclk domains that share the strip, and attempts 1 and 2 met the target
  without it.

What was not checked
--------------------

- Sign-off was not run on these layouts. The port rule distance is our
  reading of its mean with the same helper, not sign-off's report.
- The floorplan, placement and scan checks were not rerun, since neither
  the floorplan nor the placement changed before the tree stage. The scan
  chains and the scan enable tree are as before; the new test enable
  buffers were not simulated.
- The fast corner passes the clock check in every run (phy_txclk skew
  0.175 ns, core_clk 0.518 ns in the kept one).
