Balanced gated trees and the scan-enable tree
=============================================

The first full sign-off run failed every check that reads the final
netlist, and the routed core_clk tree spread by 0.59 ns. This run mends
both and gives scan_en a real buffer tree.

Causes and fixes
----------------

- Netlist names. The trunk and port-branch delay buffers had the same
  names as the nets they drive (``p0_txclk_trunk_1``, ``p0_rxclk_port_delay_1``
  and 11 more). The netlist reader of sign-off stopped on the first of them,
  so rtl, structure, crossings, equiv, power and ir could not run, and
  parasitics counted those 13 nets as unrouted::

      ERROR: Cannot add cell `\p0_rxclk_port_delay_1' because a signal with
      the same name was already created

  The buffers now carry ``_buffer`` in their names.
- Gated trees. Built as separate nets in the same call, the trees behind
  the six clock gates were not counted when the trees above them were
  balanced, and moving each gate up its tree by hand missed by up to 0.22 ns.
  The gated nets are now built first, in a call of their own, so that the
  trees above them are balanced with each gate's delay and its tree.
  The hand moves of the gates were dropped.
- Scan ports. Sign-off reads the scan port budgets against the mean clock
  arrival, and the constraints gave them against the ideal clock, which the
  sdc check failed (for example scan_in[0] at -1.69 to -0.36 ns against
  the mean, for 0 to 1.3 ns). The scan ports now use the mean-arrival
  reference like the other ports.
- scan_en. Placement repair had buffered it by fanout alone, 2,128 cells in
  chains up to 46 levels deep. The clock-tree step now replaces them with a
  tree of groups of eight, taken in a serpentine by location: 1,708 buffers
  in 4 levels for 11,948 loads.
- A second balance with the tree builder's own repair on global routes was
  tried. Once the gated trees were balanced it changed core_clk by nothing,
  so it was left out.

Results
-------

Clock arrivals on the routed and extracted design (nominal RC, both
corners), and slack from the sign-off check:

==================================  ===================  ===================
figure                              first full run       this run
==================================  ===================  ===================
core_clk registers, slow            1.211 to 1.804 ns    1.439 to 1.669 ns
core_clk registers, fast            0.483 to 0.738 ns    0.589 to 0.670 ns
phy_txclk registers, slow           0.896 to 1.342 ns    0.897 to 1.266 ns
p0_rxclk registers, slow            0.758 to 1.050 ns    0.722 to 0.991 ns
p1_rxclk registers, slow            0.736 to 1.117 ns    0.718 to 0.995 ns
TX launch branch, slow              0.896 to 0.905 ns    0.897 to 0.901 ns
RX capture branch, slow             0.736 to 0.759 ns    0.718 to 0.722 ns
spread on each port branch          at most 1 ps         at most 1 ps
phy_txclk trunk to the tap          0.639 to 0.646 ns    0.648 to 0.650 ns
setup WNS, func, slow               +0.238 ns            +0.319 ns
worst hold, func                    met                  met
router violations                   0                    0
==================================  ===================  ===================

The trunk of about 1,030 um gives 0.65 ns at the slow corner and 0.26 ns at
the fast one, against the 0.6 ns that the plan budgets in its section
"Middle and south band" for a trunk of about 600 um. The
launch branch adds 0.25 ns, so the launch registers stand at 0.90 ns,
within the 1.0 ns of insertion.

Still failing: the shift-mode TX output hold (42 outputs, -0.88 to
-1.00 ns), as in the first layout.

A whole sign-off run was then made on this layout. Placement, grid, macros,
antenna, routing, parasitics, electrical, corners, clocks, constrained,
exceptions, sdc, equiv, bench, coverage and lvs passed. Slack failed on the
shift TX outputs alone. Power and ir could not run, because the workload
failed on the final netlist with the scan outputs high in functional mode,
which the next run mends. The rtl check failed on 20 registers because the
RTL had changed after this synthesis, and structure and crossings failed on
items that the configuration does not list. The drc decks front, back,
wells and extra 1 to 5 gave no marker; extra0 was still running after 50
minutes when this record was written.
