Release 2.2: layout
===================

Release 2.2 is the mended RTL laid out anew by the flow at the
specification's outline (3,515.52 x 1,171.80 um), with the settings that
release 2.0's layout and the compact derivative left in the flow. Release
2.1 was an ECO on release 2.0's layout, and seventeen functional mends
across the link, the crossings, the port registers and the transport are
too many for another ECO on it, so the whole flow ran again.

Runs
----

Each run went from synthesis to the ECO stage at eight threads and was
judged by ``signoff run --only slack,clocks,power,electrical,ir`` and, for
the last two, by the project's clock and TX checks.

======================  ==========  ==========  ========  ==============  ========================================
RTL of commit           setup WNS   hold WNS    power     p0_rxclk skew   outcome
======================  ==========  ==========  ========  ==============  ========================================
0fff8f5 (unmended)      +0.047 ns   +0.078 ns   51.742    0.367 ns        the flow at this outline is healthy
a7a3dcb                 +0.023 ns   +0.071 ns   52.744    not checked     core_clk tree 0.8 mW above the first
55249a1                 +0.125 ns   +0.072 ns   52.495    not checked     the same tree shape
280bb47                 +0.049 ns   +0.068 ns   52.158    0.721 ns        clock check failed on p0_rxclk
280bb47, span 200 um    +0.092 ns   +0.172 ns   52.923    0.351 ns        the sign-off layout
======================  ==========  ==========  ========  ==============  ========================================

Power is in mW on the workload, from sign-off's power check. Setup and
hold are sign-off's, except in the last row, where they are the flow's own
final timing; that layout's sign-off figures are in "Release 2.2:
sign-off".

p0_rxclk skew
-------------

On 280bb47 the project's clock check failed at the slow corner::

  p0_rxclk domain                    skew        0.721 ns  limit 0.600 ns  MISS
  FAIL: p0_rxclk domain skew 0.721 ns over 0.600 ns
    earliest 0.824 ns at u_port0.u_link.u_link_rx.rx_capture_data\[0\]$_DFF_PN0_/CLK
    latest   1.544 ns at u_port0.u_link.u_rx_buffer.event_holdoff_q\[1\]\[0\]$_DFFE_PN0P_/CLK

The tree builder builds the gated nets first and balances the tree above
them to the slowest. Port 0's ``u_dword_gate`` kept its 32 registers over a
box of 240 um half perimeter, just under the 250 um at which a gate gets a
copy for each cluster, and its own tree took 0.685 ns (0.504 ns on the
a7a3dcb layout, where the box was 221 um). The ``p0_rxclk_link`` tree above
was padded to it: 72 buffers at depth 7 to 9 and 1.25 to 1.30 ns of
latency, against 41 to 46 buffers at depth 5 to 7 and about 1.0 ns for
port 1 and for the earlier layouts. The balancing stage moved 29 gate
clock pins and left the skew at 0.707 ns, since the whole link tree was
late. ``GATE_CLUSTER_SPAN`` is now 200 um, so that such a gate is split.
On the next run the balancing stage started from a p0_rxclk skew of
0.351 ns, and both clock and TX checks passed:

==============================  ==================  ==================
figure, slow corner             span 250 um         span 200 um
==============================  ==================  ==================
p0_rxclk skew                   0.721 ns            0.351 ns
p1_rxclk skew                   not judged          0.359 ns
core_clk skew                   0.378 ns            0.421 ns
phy_txclk skew                  0.483 ns            0.491 ns
TX setup, port 0 and 1          not judged          1.228, 1.203 ns
setup WNS (flow)                +0.049 ns           +0.092 ns
==============================  ==================  ==================

Workload power
--------------

The mended RTL drew 52.74 and 52.50 mW on its first two layouts, against
51.74 mW for the unmended RTL on the same flow. By the power table the
units are within 0.1 mW of each other, and the difference is the core_clk
tree: 197 buf_4 and 63 buf_8 leaves on the unmended layout, against 82 to
100 buf_4 and 176 to 201 buf_8 on the mended ones, with 394 buffers under
the ungated root against 435 to 496 for 0.8% more sinks. The tree builder's
choice follows the placement, and we found no single cause. The sign-off
layout, with its gates split at 200 um, drew 52.923 mW: its core_clk tree
took 0.91 mW more than on 280bb47 with fewer but larger buffers (450
against 523), and its 68 more gate copies 0.19 mW. The goal of at most
52.3 mW was set before these runs, and the sign-off layout missed it
("Release 2.2: sign-off").
