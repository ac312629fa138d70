Scan outputs held low, and the setup margin of repair
=====================================================

The whole sign-off run on the balanced layout found the workload failing on
the final netlist, so that power and ir could not run::

    error run: the workload test=workload fails on the final netlist: BENCH FAIL
        scan_out is 400 in functional mode (test workload, 208000 ps)

The interface specification (section "Test mode") has scan_out at 0 in
functional mode, and the RTL ties it low, but the stitching drove each scan
output straight from the last flop of its chain. Each chain now reaches its
output through an AND with scan_en and a buffer, which repair is kept from
removing. The floorplan check holds every chain to that, and failed on the
earlier layout::

    FAIL: scan_out[0] is not held low by scan_en

The RTL changed under this run (59,056 cells, 11,996 registers), and the new
placement left the tag-context SRAM reads at the slow corner 6 ps short in
sign-off (u_port0.u_tag_ctx.u_ram.u_macro/A_DOUT[41] to word1_held[41]).
Sign-off extracts with 12% more capacitance than the flow's estimate, which
read the same path at +0.062 ns, so setup is now repaired with 0.1 ns in
hand. A capacitance margin of 10% on global routes was tried as well. It
mended the one pin over its limit but moved the SRAM reads to -0.010 ns and
put two pins over the slew limit, so it was taken out again.

============================  ============  ============  ============
figure                        no margin     setup 0.1     setup 0.1,
                                                          cap 10%
============================  ============  ============  ============
setup WNS, func, slow         -0.006 ns     +0.025 ns     -0.010 ns
shift TX output hold          -1.022 ns     -0.986 ns     -0.987 ns
capacitance, pins over        0             1 (318 fF)    0
slew, pins over               0             0             2
scan_out port buffers         missing       present       present
router violations             0             0             0
============================  ============  ============  ============

The middle column is the layout left in the build. On its routed and
extracted design, with the flow's nominal RC:

=============================  =======================  ======================
figure                         slow                     fast
=============================  =======================  ======================
TX launch branch, p0 and p1    0.887 and 0.894 ns       0.355 and 0.359 ns
RX capture branch, p0 and p1   0.720 and 0.828 ns       0.279 and 0.321 ns
spread on each port branch     at most 1 ps             at most 1 ps
phy_txclk trunk to the tap     0.637 and 0.642 ns       0.256 and 0.259 ns
core_clk registers             1.397 to 1.604 ns        0.557 to 0.651 ns
phy_txclk registers            0.887 to 1.269 ns        0.355 to 0.504 ns
p0_rxclk registers             0.719 to 0.930 ns        0.279 to 0.360 ns
p1_rxclk registers             0.827 to 1.080 ns        0.320 to 0.415 ns
=============================  =======================  ======================

The SRAM branches miss their aim. Against the mean of their domain's
registers at the slow corner, the core_clk pins lead by 0.36 to 0.57 ns, the
rxclk pins by 0.31 to 0.50 ns and port 0's TX pins by 0.35 ns, but port 1's
TX pins come 0.23 to 0.26 ns late. The pick of the source net counts wires
at a fixed 0.4 ps/um on placement estimates, which does not hold once the
trees are routed.

Still failing, or not checked: the shift-mode TX output hold (42 outputs),
the capacitance pin above, the SRAM branch leads, and the testbench failures
of the RTL in power, ir, gatesim and mutants. Drc and lvs ran only on the
balanced layout, before these changes.
