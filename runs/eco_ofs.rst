Release 1.1: overflow status ECO
================================

Release 1.1 adds PxIS.OFS and PxIE.OFE as a functional ECO on the sign-off
layout of release 1.0 (``make eco-ofs``). The figures below are from
``make signoff-1.1 SIGNOFF_ARGS=--record`` in the working tree of commit
3a7061f, on the release 1.0 layout that ``make`` rebuilt from the committed
files, unless a line names another run. The sign-off command gave SIGNOFF
PASS on ``signoff/mansard_ahci_ofs.toml`` (32 checks passed, levels and
record not applicable since this run wrote the record), and every project
check on the ECO layout passed in the same run.

What the patch changed
----------------------

The RTL patch gives the PRD walker an output ``prd_overflow_rx``
(``prd_overflow`` and ``dir_q``) and sets PxIS bit 24 from it, with bit 24
added to the stored PxIS bits and the PxIE mask. Synthesis of the patched
copy gave 59,144 cells (59,159 for release 1.0). Four registers change their
next state: ``is_q[24]`` and ``ie_q[24]`` of both ports.

=================================  ==========================================
item                               count
=================================  ==========================================
cone cells in the patched netlist  74, of which 27 buffers left out
cone cells copied                  47 (a copy per register)
repair buffers on touched nets     24
spare cells                        406 (29 groups of 14, 4,946 um2)
cells added                        477 (goal: at most 554)
cells removed                      2 (``_072782_`` and ``_080969_``, the
                                   and2 gates of the old ie_q[24] next state)
cells resized                      0
start cells moved                  0 (frozen placement passed)
nets routed again                  306 (187 new, 121 with other pins)
other nets with changed wiring     172
fill cells                         501 removed, 233 added, 108 reused names
=================================  ==========================================

The release's repair by analysis then ran on the result and found 0
endpoints below its 0.02 ns margins and 0 design-rule violations, so it
wrote the layout unchanged::

    ECO: 0 endpoints below 0.020 ns of setup, 0 below 0.020 ns of hold, 0 design-rule violations
    ECO: nothing violates; the layout is written out unchanged

Other wires
-----------

The ECO destroys the wires of the touched nets only, but the router moved
the wiring of 172 other nets to reach the new pins. They are listed in
eco_ofs_moved_nets.txt beside this record (from ``make ofs-record``). Among
them are 12 core_clk leaf nets and one level-8 core_clk net
(``clknet_8_163__f_core_clk``) and 8 scan_en tree nets. No net of
phy_txclk, p0_rxclk or p1_rxclk, and no PHY port net, is among them. The
held-net method, which would keep these wires, was not tried.

The held-wiring check written for release 1.2 (``make held-wiring
HELD_BEFORE_DEF=build/flow/eco/mansard_ahci.def
HELD_AFTER_DEF=build/ofs/eco/mansard_ahci.def``, run on both layouts of
that session) classes nets more widely than the count above. Among the
nets whose wiring alone moved, it finds 13 clock nets, 10 scan_en nets (two
of them with generic names, ``net33045`` and ``net35145``), 6 reset-tree nets
and 17 PHY-domain data nets, that is nets with a pin on PHY-clocked logic,
such as ``u_port1.u_link.u_link_ctrl.kind_q[1]`` and two synchronizer first
stages. The statement above holds for the nets of the PHY clocks alone.

Timing before and after
-----------------------

The flow's final timing (OpenROAD on each corner's extracted parasitics),
which agrees with sign-off on the worst slacks (setup +0.0405 ns and hold
+0.0742 ns in this sign-off run):

==============  ====================  ====================
mode, corner    release 1.0           release 1.1
==============  ====================  ====================
func slow       setup +0.040 ns,      setup +0.041 ns,
                hold +0.262 ns        hold +0.262 ns
func fast       setup +1.143 ns,      setup +1.143 ns,
                hold +0.074 ns        hold +0.074 ns
shift slow      setup +0.819 ns,      setup +0.819 ns,
                hold +0.262 ns        hold +0.262 ns
shift fast      setup +1.284 ns,      setup +1.284 ns,
                hold +0.074 ns        hold +0.074 ns
==============  ====================  ====================

Worst paths through the new logic (``flow/ofs_paths.tcl``)::

    func slow, setup  u_hba_regs.preg_addr_q[2] -> u_port1.u_port_regs.ie_q[24]   slack +3.241 ns
    func fast, hold   u_port0.u_port_regs.ie_q[24] -> u_port0.u_port_regs.ie_q[24]  slack +0.307 ns

Clocks, scan and sheets
-----------------------

The clock check on both layouts, slow corner (fast in brackets), in ns:

=====================================  =====  ===============  ===============
figure                                 limit  release 1.0      release 1.1
=====================================  =====  ===============  ===============
port register insertion, worst         1.000  0.933 (0.380)    0.933 (0.380)
port register spread, worst            0.150  0.005 (0.005)    0.005 (0.005)
core_clk insertion, other registers    3.000  2.071 (0.850)    2.087 (0.855)
core_clk skew                          0.600  0.584 (0.223)    0.595 (0.227)
phy_txclk, p0_rxclk, p1_rxclk skew     0.600  0.520, 0.349,    unchanged
                                              0.420
=====================================  =====  ===============  ===============

The spare flops add 29 sinks to ungated core_clk leaves, which raised the
core_clk skew by 11 ps to 0.595 ns, 5 ps inside the limit. The scan shift
passed on all 12 chains with the 29 spare flops on chains 3 (15), 4 (10)
and 5 (4); the longest chain went from 1,259 to 1,274 flops. All 28 margins
and spreads of the two interface sheets of release 1.1 equal those of
release 1.0 (sheet comparison, 0 ps apart, limit 5 ps).

Picture
-------

.. image:: eco_ofs.png

The next-state logic stands beside the port registers at the north-west of
the middle, and the spare groups on their grid.

What failed on the way
----------------------

- The router's own netlist update (tools/README.rst) swapped all 12,004 scan
  flops back and removed 2,529 cells, so the cones are copied by script.
- The first target check required a tie on each old next state; ie_q[24]
  had an and2 gate (its enable kept q), so the check now only reports the
  old driver and the sweep removes what is left dead.
- Spare flops first took the reset of the nearest register, which was a
  tie-high net at its fanout limit, and the scan enable of inverter pairs.
  They now take the core reset tree and the scan_en copy of the right
  polarity, each nearest with room.
- With the patched netlist's buffers left out, the first layout had slews of
  1.79 ns on a cone net and a fanout of 9 on ``hba_reset_q``; the repair of
  the touched nets alone (every other cell and net don't-touch) cleared
  them, so the release's repair by analysis finds nothing.
- A layout with each spare flop at its group failed the sign-off clock slew
  (192.86 ps against 150 ps on 28 pins) and the project's skew check
  (0.707 ns). Each spare flop now stands beside its leaf buffer.

Not done
--------

- The held-net method for the untouched wires, which the 172 moved nets
  would need.
- The same-cycle meeting of an overflow with a write of 1 to OFS is specified
  (the set wins) but no test hits that cycle.
