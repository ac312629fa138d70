First routed layout
===================

The first run past placement took the placed design through the clock
trees, global and detailed routing, fill and the GDS merge, and was judged by
the slack and electrical checks of sign-off alone.

Clock structure
---------------

- The phy_txclk trunk runs from the centre pin along the south band, four
  sg13g2_buf_16 stages a side over about 1,030 um, to a tap at each port's
  TX launch registers. The tap drives one root for the 21 launch registers
  and the forwarded-clock inverter, and one for the rest of the port's
  phy_txclk logic.
- Each rxclk pin drives one root for its 21 capture registers and one for
  the rest of the domain.
- The tree builder works on those roots, on core_clk and on the nets behind
  the six clock gates. The SRAM clock pins are taken off the nets first and
  hung on early branches once the trees stand.

The first attempt built the gated trees as separate nets, and their
registers came about 0.5 ns after the rest of core_clk (1.116 to 2.298 ns
at placement, slow corner). Moving each gate up its tree by hand brought
core_clk to 0.51 to 0.59 ns of spread at placement. The rest of phy_txclk was 0.65 ns
after the launch registers until its root was taken two trunk stages before
the tap.

Results
-------

The routed design had no router violations and no overflow beyond the
adjusted capacities (687 gcell edges over them, all with free tracks).
Setup was met at every corner. Two hold checks failed::

    fail hold/func/fast_1p32V_m40C -0.009772 ns (at least 0), scan_in[1] to
        u_realigner.g_port[0].buf_q[2][6]$_DFFE_PP_/SCD; 1 of 24119 endpoints miss
    fail output_hold/shift/fast_1p32V_m40C -0.99386 ns (at least 0),
        u_port1.u_link.u_link_ctrl.tx_launch_data[5]$_DFF_PP0_/Q to p1_tx_data[5];
        42 of 318 endpoints miss, by 41.17 ns in all

===============================  ============
figure                           value
===============================  ============
setup WNS, func, slow            +0.238 ns
setup TNS                        0
worst hold, func, fast           -0.010 ns
worst output hold, shift, fast   -0.994 ns
router violations                0
electrical checks                all passed
===============================  ============

The scan input missed by 10 ps on routed wires, after repair had left it
with the 0.1 ns of margin. The hold margin was raised to 0.15 ns for the
next run.

The shift-mode TX output hold is not a layout fault. In shift mode the TX
outputs are timed against the mean phy_txclk arrival with the functional
window (-1.0 to 1.5 ns), so the data must change at least 1.05 ns after the
mean clock edge. The launch registers sit on the early port branch and
change about 0.4 ns after it, so all 42 outputs miss by about 1 ns. Padding
them would take the same 1 ns out of the functional setup margin at the
pins (1.16 ns), so the window is left for the constraint owner to decide.

Not checked in this run: every sign-off check other than slack and
electrical.
