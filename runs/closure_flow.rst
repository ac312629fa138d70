Closure in the flow
===================

The layout of commit 326dafb passed sign-off only after an ECO that named
its cells (an inverter on one RX buffer path and 42 TX hold delay cells).
We moved both fixes to their causes in the flow and rebuilt the layout from
the frozen RTL on commit 5cdf17b (flow, ECO, views and sheets as committed
in 879811d). Every figure below is from that layout unless a line says
otherwise. Timing is the flow's final timing, which agrees with sign-off
(see "Timing correlation with sign-off").

Changes
-------

- The outline is fixed in the settings (3,612.96 x 1,205.34 um). The placed
  design reaches 53.2% of the core, against the 52% that sized it.
- The flow reads its own SDC with ``scan_en`` and ``test_mode`` free and
  both modes' PHY budgets, so that clock-tree and global-route repair see
  shift-mode hold beside the functional paths.
- Transition is limited to 0.6 ns and repaired to 0.51 ns. A first run also
  limited capacitance to 0.3 pF over the design, which failed sign-off on
  three core_clk tree nets (0.33 pF at a 0.14 ns slope), so capacitance
  keeps the cells' own limits.
- A diode stands beside each of the 3,002 SRAM inputs and the 404 gates
  that SRAMs drive, placed before global routing.
- The flow's estimates take the kit's cut resistances (20 ohm, where the
  platform's RC file has 2 ohm).
- The ECO selects by analysis. On this layout it found 17 setup endpoints
  below its 0.02 ns margin and 25 nets over the transition limit.

Results
-------

::

    flow, global route (estimate)   setup WNS +0.236 ns after repair, -0.165 ns after rerouting
    flow, routed, func slow         setup WNS -0.114 ns (17 endpoints), 25 slew violations
    ECO                             0 hold, 17 setup, 50 design-rule items (25 nets, both modes)
                                    25 cells new or resized, 50 nets rerouted, 0 router violations
    after ECO, func slow            setup WNS +0.040 ns, hold +0.262 ns
    after ECO, func and shift fast  hold WNS +0.074 ns
    after ECO, shift slow           setup WNS +0.819 ns

================================  =====================  ==================
figure                            commit 326dafb (ECO)   this layout
================================  =====================  ==================
shift-mode TX hold, fast          +0.072 ns (ECO cells)  +0.074 ns (flow)
worst TX setup margin, slow       0.973 ns               0.431 ns
func setup WNS, slow              +0.178 ns              +0.040 ns
ECO cells                         43, by name            25, by analysis
router violations                 0                      0
global-route edges over capacity  507                    858 (all with free tracks)
================================  =====================  ==================

The flow now closes shift-mode TX hold itself, with hold buffers on the TX
pins. That cost 0.54 ns of the functional TX setup margin, which stays
positive on both ports (0.431 and 0.534 ns at the slow corner, interface
sheets).

The 17 endpoints that the ECO repaired are tag-context SRAM reads of port 1
(``word0_held`` and ``word1_held``). Timing after global-route repair read
+0.236 ns; the incremental reroute after repair detoured the SRAM output
nets through the crowded area beside the tag-context macros, and the
repair buffer on the worst one (an X1 driving 118 fF at 0.75 ns) was left
over the limit. Repair at global route does not run again after that
reroute, so the ECO takes them.

Design rules per net class
--------------------------

Worst transition and capacitance after the ECO, from ``flow/net_classes.tcl``
on the extracted layout. Clock nets are held to the tree builder's target
and the cells' limits, the rest to 0.6 ns.

======  =====================  ======================  =====================  ======================
class   slow transition        slow capacitance        fast transition        fast capacitance
======  =====================  ======================  =====================  ======================
clock   0.275 ns (buf_16)      377 fF (buf_16)         0.197 ns               320 fF
data    0.514 ns (dlygate)     287 fF (inv_8)          0.295 ns               228 fF
scan    0.420 ns (buf_2)       268 fF (inv_8)          0.202 ns               212 fF
reset   0.356 ns (buf_1)       239 fF (tie cell)       0.151 ns               191 fF
======  =====================  ======================  =====================  ======================

On the layout of commit 326dafb the worst data net read 1.914 ns and the
worst scan net 1.030 ns at the slow corner.

Clock structure
---------------

``make clock-figures`` at the slow corner, after extraction:

::

    p0 phy_txclk trunk tap       0.667 ns   (trunk 1,034 um in four stages at the tree step)
    p0 TX launch branch          22 pins  0.913 to 0.918 ns
    p0 RX capture branch         21 pins  0.820 to 0.822 ns
    core_clk registers        10,068 pins  1.773 to 2.071 ns (spread 0.298)
    core_clk macros              10 pins  1.488 to 1.649 ns

The core_clk domain skew of the clock check, 0.584 ns at the slow corner
(limit 0.6 ns), runs from an SRAM clock pin on its early branch
(``u_port0.u_link.u_tx_buffer.u_bank1.u_macro/B_CLK``, 1.488 ns) to the
latest register (``u_cmd_engine.cfis_ctba_q[0][37]``, 2.071 ns). The
registers alone spread by 0.298 ns. The early branch is the SRAM rule of the
plan, and the binding paths are exactly these SRAM reads, so a smaller lead
would trade skew for the setup margin that the ECO had to recover. We left
the tree script as it is. The SRAM branches land 0.25 to 0.44 ns ahead of
their domain's mean on the layout of the first run of this series
(17430e9) and 0.21 to 0.41 ns on this one; the plan states the trunk and
branch figures as built.

Not done
--------

- The flow alone does not close setup after routing on this layout, as
  said above; the ECO does, by analysis.
- The placement picture shows the realigner along the south middle of the
  die, where the plan then put it under the AXI pins at the north edge. No
  region holds it, and the layout was left as placed. The plan now gives
  its placed position and the reason (section "Middle and south band").
