Release 2.4: layout
===================

Release 2.4 is the RTL of the tag-switch mend laid out anew by the flow at
the specification's outline, as releases 2.2 and 2.3 were. The mend changes
the RX buffer, the transport and the PRD walker of both ports, which an ECO
on release 2.3's layout would have had to place and route as new logic in
every port.

Runs
----

The first run went through placement only; the others went from synthesis
to the ECO stage at eight threads.

=========================  ==========  ==========  ===============  ============================================
layout                     setup WNS   hold WNS    skew, slow       outcome
=========================  ==========  ==========  ===============  ============================================
walker entry in a          not run     not run     not run          placed at utilization 0.541, over the
register of its own                                                 floorplan check's band; not committed
f87e6d3                    +0.034 ns   +0.068 ns   core_clk 0.807   clock check failed on core_clk; gating
                                                                    check, parasitics and slew failed
a8b52c0, trial in a        +0.262 ns   +0.076 ns   core_clk 0.374   slack, electrical, parasitics, clock and
worktree                                                            gating checks passed
4d1ebff (RTL of 05615d3,   +0.262 ns   +0.076 ns   core_clk 0.374   the sign-off layout
flow of a8b52c0)
=========================  ==========  ==========  ===============  ============================================

Setup and hold are sign-off's slack figures. The skew column is the
project's clock check at the slow corner, for the domain that decided the
run. The trial and the recording run of the same commits gave the same DEF
(SHA-256 b1eee80b...).

core_clk skew
-------------

On the layout of f87e6d3 the project's clock check failed at the slow
corner::

  core_clk domain                    skew        0.807 ns  limit 0.600 ns  MISS
  FAIL: core_clk domain skew 0.807 ns over 0.600 ns
    earliest 1.644 ns at u_port1.u_transport.fifo_dwords\[1\]$_DFF_PN0_/CLK
    latest   2.451 ns at u_axi_master.hold_addr_q\[426\]$_DFF_P_/CLK

The balance stage had started from 1.435 to 2.556 ns (skew 1.121 ns) and
ended at 0.736 ns. The clock path to the latest pin, slow corner with
extracted parasitics:

=========================================================  ==========
pin                                                        arrival
=========================================================  ==========
``clkbuf_leaf_3_core_clk/X``                               1.094 ns
``g_hold[6].g_outside.u_hold_address_gate.u_cell_copy_4``  1.308 ns
``clkbuf_0__01135__copy_4/X``                              1.469 ns
``clkbuf_1_0__f__01135__copy_4/X`` (fanout 7, 0.37 pF)     1.791 ns
``clkbuf_leaf_2__01135__copy_4/X``                         2.217 ns
``hold_addr_q[426]/CLK``                                   2.218 ns
=========================================================  ==========

The arrivals are those of ``report_checks -format full_clock_expanded``
with the flow's SDC, less the 6.666 ns period. The clock check printed
2.451 ns for the same pin; the difference from 2.218 ns was not looked
into, since the fix below removes the path's extra levels either way.

Copy 4 of that gate drove 17 registers, 13 of them near y = 715 um and 4
near y = 963 um, so its own tree had three levels and a 0.198 ns wire to one
leaf buffer. The second cut of a wide cluster assigned registers to the
nearest median centre, and a centre kept at the median of the near group
pulled the far registers back. A cluster still wider than
``GATE_CLUSTER_SPAN`` is now halved along its wider side at the widest gap
that leaves a quarter of its registers on each side, until none is wider
(a8b52c0). On the same RTL the skews became core_clk 0.374, phy_txclk
0.434, p0_rxclk 0.279 and p1_rxclk 0.324 ns at the slow corner.

Other failures of f87e6d3
-------------------------

The recording sign-off of f87e6d3 also failed on checks that the next
layout passed without a change aimed at them:

- Clock gating: ``ahead_before_q`` of each walker was an ungated enable
  group of 8 bits. It loads on a clock gate of its own since 05615d3.
- Parasitics: the tie net ``spare_core_clk_15_low_0`` of a spare group had
  no or partial parasitics at every corner.
- Slew: ``load_slew40240/A`` at 0.921 ns and ``remap27704/B`` at 0.699 ns
  (at most 0.6 ns), after the ECO had resized ``load_slew40240`` to a
  ``buf_2``.

The last two were not investigated further, since the layout they belong
to was replaced; the new layout has neither.

Figures
-------

From the recording sign-off of 4d1ebff and its project checks:

===================================  =====================  =====================
figure                               release 2.3            release 2.4
===================================  =====================  =====================
synthesized cells                    41,445                 41,942
placed utilization                   0.535                  0.537
cell area after the ECO              1,416,950 um2          1,402,680 um2
wire length                          4.64 m                 4.62 m
core_clk, phy_txclk skew, slow       0.548, 0.452 ns        0.374, 0.434 ns
p0_rxclk, p1_rxclk skew, slow        0.561, 0.264 ns        0.279, 0.324 ns
insertion, other flops and macros    2.07 ns                2.11 ns
power on the workload                55.77 mW               56.41 mW
clock power                          21.41 mW               22.05 mW
===================================  =====================  =====================

The halving made more gate copies, each a short tree of its own, and clock
power rose by 0.64 mW, the whole of the power increase.
