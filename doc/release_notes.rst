Release 2.1
===========

Release 2.1 is commit f2355ef. It is an ECO on the routed layout of
release 2.0 and keeps its RTL, function, register map, outline, pins and
clock trees. The recording sign-off on commit 6aeceda gave SIGNOFF OPEN:
every check passed but one goal of the release, a static IR drop 0.005
points above release 2.0's, so release 2.1 is not signed off.

Changed
-------

- Constraints: the TX pins are timed in shift mode with the functional
  window against each port's forwarded clock, as in functional mode, and
  no longer from the mean phy_txclk arrival. The hand-off SDC of shift mode
  changes with them.
- Layout: the 83 buffers and delay cells that hold repair had put between
  the TX launch registers and their pins for the old window are removed
  (41 on port 0, 42 on port 1), their sites filled, and the 42 nets whose
  pins changed rerouted on Metal2 and Metal3 with every other net held.
  Every layer from Via4 up is unchanged.
- Views: TX clock-to-output arcs 0.66 to 0.89 ns shorter at the slow
  corner. The LEF keeps every pin shape and obstruction; the antenna
  figures of 37 TX pins change.
- Test mode: the SoC must hold each PHY during shift so that it does not
  act on the TX pins, which toggle with the chain data (interface
  specification, "Test mode").
- Build: ``make signoff`` rebuilds release 2.0 from commit b4abc96 with
  ``make release-2.0``, which must reproduce the recorded DEF hash, and
  then builds and signs off release 2.1.

Figures
-------

Figures come from ``make signoff SIGNOFF_ARGS=--record`` on commit
6aeceda ("Release 2.1: sign-off" under runs/), and the release 2.0
column from the rebuild of release 2.0 that the same make signoff reused.

===============================  =====================  =====================
figure                           release 2.0            release 2.1
===============================  =====================  =====================
TX setup, slow (port 0, 1)       0.421, 0.389 ns        1.180, 1.257 ns
TX hold, slow and fast           3.132, 2.636 ns        2.439, 2.346 ns
setup WNS, func slow             +0.086 ns              +0.086 ns
hold WNS, fast                   +0.067 ns              +0.067 ns
port skew (sign-off), slow       0.362 ns               0.362 ns
power on the workload            51.85 mW               51.77 mW
static IR drop                   0.14175%               0.14708% (open)
cells                            65,975 placed          65,892 placed (83 removed)
mutants                          26 of 30, 17 of 20     26 of 30, 17 of 20
===============================  =====================  =====================

Known weaknesses
----------------

- The static IR drop rose from 0.14175% to 0.14708% (limit 3%): the TX
  pin loads are now driven by the output buffers, on port 1's row where the
  worst node lies. It is the release's open item (tb/pending).
- Port 0's worst TX pin (``p0_tx_data[15]``) gained less than the others:
  its register now drives the long wire to its output buffer.
- Two scan paths that leave TX launch registers lost about 0.3 ns of hold
  at the fast corner with the removed cells (0.113 and 0.174 ns left).
- The bench runs take well over the 40 s that sign-off asks for, and seven
  mutants of the sign-off draw survive the locked bench; each is caught by
  a unit bench outside it. This release does not touch either.


Release 2.0
===========

Release 2.0 is commit b4abc96. It has the function and register map of
release 1.2 and a new layout. It gates the clocks of every register group
that loads under one condition, as the requirements ask (releases 1.0 to
1.2 gated six groups), and removes the registers whose next state is
constant. The recording sign-off on commit c09b42e gave SIGNOFF PASS.

Changed
-------

- RTL: 394 clock gates through ``clock_gate`` (release 1.2: 6), one per
  enable group of four bits or more, at most 64 registers a gate; gates of
  reset registers also open while their reset is asserted. 82.8% of the
  registers of the synthesized netlist stand behind a gate (release 1.2:
  4.8%). The constant registers are removed but seven flops with a reason
  each. Synthesis: 38,760 cells and 11,769 registers (release 1.2: 59,020
  and 12,004).
- RTL after the freeze, each with its reason in the README ("RTL freeze"):
  the AXI master counts a write grant a cycle after the grant (the setup
  miss of the first layout), the TX buffer drops ``frame_ready`` when the
  last pair of a FIS leaves (failing unit tests), and each reset
  synchronizer's scan bypass is a kit multiplexer cell (sign-off's
  crossings check). No change is visible at the ports or registers.
- Sources: main holds one design; the patches and ECO scripts of releases
  1.1 and 1.2 stay at their commits, and ``make release-1.1`` and ``make
  release-1.2`` rebuild those releases.
- Layout: a new outline of 3,515.52 x 1,171.80 um (4,119,486 um2, 5.4% below
  release 1.2), new pin positions on the same edges and in the same order,
  spare groups in every clock domain, a wider tag-context channel, copies of
  a clock gate for wide groups, a buffered phy_txclk branch up each port's
  lane with shallower gated trees, and a balancing stage of the core_clk and
  rxclk trees on the routed layout.
- Views: a new abstract, timing views and interface sheets. The ports are
  those of release 1.2.

Figures
-------

Figures come from ``make signoff SIGNOFF_ARGS=--record`` on commit c09b42e
("Release 2.0: sign-off" under runs/) and, for the clock check, from the
project checks of the same run.

===========================  ==========================================
figure                       release 2.0 (release 1.2)
===========================  ==========================================
power on the workload        51.85 mW (113.76 mW)
setup WNS, func slow         +0.086 ns (+0.041 ns)
hold WNS, fast               +0.067 ns (+0.074 ns)
core_clk skew, slow          0.453 ns (0.595 ns), limit 0.6 ns
phy_txclk skew, slow         0.360 ns, limit 0.6 ns
port skew (sign-off), slow   at most 0.362 ns, limit 0.5 ns
port margins, both ports     all positive, worst TX setup 0.389 ns
die                          3,515.52 x 1,171.80 um (3,612.96 x 1,205.34)
data_mbps                    296.3 (296.3)
mutants                      26 of 30, 17 of 20 in control
===========================  ==========================================

Known weaknesses
----------------

- The worst TX setup margin is 0.389 ns against 0.43 ns in release 1.2:
  the TX outputs carry delay cells for the shift-mode window, which counts
  from the mean phy_txclk arrival (integration notes, "TX setup margin by
  release").
- The realigner is left to the placer; the planned region cost the layout.
- The bench runs take well over the 40 s that sign-off asks for (127 s in
  the recording run).
- Seven mutants of the sign-off draw survive the locked bench; each is
  caught by a unit bench outside it.

Release 1.2
===========

Release 1.2 sets CAP.SCLO (bit 24, supports command list override), so that
CAP reads C124_1F01h. PxCMD.CLO works as in every earlier release: a write
of CLO clears PxTFD.STS.BSY and DRQ, whether ST is set or clear. Drivers
that check SCLO before they use CLO now use it, for example to recover a
port whose device is left busy after a COMRESET. The outcome of CLO against
a FIS, COMINIT, a command issue, COMRESET and GHC.HR in the same cycle is
stated in the interface specification. Nothing else that software sees
changes.

Changed
-------

- RTL, testbench and model: patches in eco/ with the prefix ``sclo_``,
  applied after those of release 1.1 to a copy of the sources, which stay as
  they are. The bench gains the sclo run, which fails on the release 1.1
  RTL at its CAP read, and the ofs_same_cycle run, which passes on both.
- Layout: a metal-only ECO on the routed database of release 1.1. Two spare
  gates of group 8 (a NOR gate and an AND-OR-invert gate used as an
  inverter) are wired in. No cell is added, removed, moved or resized, fill
  stays, and five nets are routed again. No other net changes its wiring.
- Masks: the geometry of Via1, Metal2, Via2 and Metal3 changes. Every other
  layer of the GDS, Metal1 and the front-end layers among them, is the same
  as in release 1.1.
- Views: views/1.2 beside those of the earlier releases, and the interface
  sheets of release 1.2 in doc/.

Figures
-------

Release 1.2 is commit 2b6a1dc. ``make signoff`` on a clean clone of it gave
SIGNOFF PASS for releases 1.0, 1.1 and 1.2 with every project check
passing, and ``--release`` on ``signoff/mansard_ahci_sclo.toml`` gave
SIGNOFF PASS ("Sign-off of release 1.2" under runs/). The figures come from
that run and from "Release 1.2: CAP.SCLO as a metal-only ECO", which gave
the same layout.

===========================  ==========================================
figure                       value
===========================  ==========================================
setup WNS, func slow         +0.041 ns
hold WNS                     +0.074 ns (func and shift, fast)
port margins and spreads     all 28 equal to release 1.1
core_clk skew, slow          0.595 ns (limit 0.6)
cells added or changed       0
nets rerouted                5, no other net changed
data_mbps                    296.3
===========================  ==========================================

Known weaknesses
----------------

- Clock gating covers six register groups only: per port, the link's RX
  primitive storage and the frame FIFO words of the RX and TX buffers, 576
  of the 12,004 registers (4.8%) in the synthesized netlist of release 1.2.
  Every other register with an enable loads through a feedback multiplexer
  and sees every clock edge, against the requirement that clock gating
  applies throughout. The synthesis keeps every register, which also keeps
  its own gating off. Release 2.0 gates the enable groups in the RTL.
- Some same-cycle outcomes of CLO are specified from the RTL and not tested
  (a PIO Setup FIS, the end of PIO data-in, a Set Device Bits FIS, COMRESET
  and GHC.HR).
- Spare groups stand only among core_clk logic; a change in a link layer
  finds no spare cell of its own clock domain nearby.
- The core_clk skew still has 5 ps of margin left.

Release 1.1
===========

Release 1.1 adds PxIS.OFS (bit 24, RW1C) and PxIE.OFE (bit 24) of AHCI 1.3
to release 1.0 as a functional ECO on its routed database. OFS is set with
IFS when a device-to-host transfer brings more data than the command's PRD
table holds; a host-to-device command that asks for too much sets IFS
alone, as before. The command still fails with the same error recovery.
OFS reaches IS.IPS and ``irq`` through OFE, is cleared by the core_clk reset
and GHC.HR, and is kept through a link reset and a COMRESET (interface
specification, port registers).

Changed
-------

- RTL and testbench: patches in eco/, applied by make to a copy of the
  release sources, which stay as they are. The bench gains the overflow run
  on each port, which fails on the release 1.0 RTL.
- Layout: the next-state logic of ``is_q[24]`` and ``ie_q[24]`` of both
  ports (47 cells and 24 buffers), two swept gates, and 29 spare groups of
  14 cells (406 cells, 4,946 um2), with 29 spare scan flops on the core_clk
  chains. No cell of release 1.0 moved or changed size.
- Views: views/1.1 beside those of release 1.0, and the interface sheets of
  release 1.1 in doc/.

Figures
-------

Release 1.1 is commit f667c38. ``make signoff`` on a clean clone of it gave
SIGNOFF PASS for release 1.0 and for the ECO configuration
``signoff/mansard_ahci_ofs.toml``, with every project check passing, and
``--release`` on the ECO configuration gave SIGNOFF PASS ("Sign-off of
release 1.1" under runs/). The figures come from that run and from "Release
1.1: overflow status ECO", which gave the same layout.

===========================  ==========================================
figure                       value
===========================  ==========================================
setup WNS, func slow         +0.041 ns
hold WNS                     +0.074 ns (func and shift, fast)
port margins and spreads     all 28 equal to release 1.0
core_clk skew, slow          0.595 ns (limit 0.6)
cells added                  477 (goal: at most 554), 0 moved
power on the workload        113.8 mW
data_mbps                    296.3
===========================  ==========================================

Known weaknesses
----------------

- Clock gating covers six register groups only: per port, the link's RX
  primitive storage and the frame FIFO words of the RX and TX buffers, 576
  of the 12,004 registers (4.8%) in the synthesized netlist of release 1.2.
  Every other register with an enable loads through a feedback multiplexer
  and sees every clock edge, against the requirement that clock gating
  applies throughout. The synthesis keeps every register, which also keeps
  its own gating off. Release 2.0 gates the enable groups in the RTL.
- The router moved the wiring of 172 nets that the ECO did not reroute,
  listed in runs/. No net of a PHY clock is among them, but the held-wiring
  check of release 1.2 finds 17 PHY-domain data nets and 6 reset-tree nets
  among them.
- The core_clk skew has 5 ps of margin left.
- The same-cycle meeting of an overflow with a write of 1 to OFS was
  specified but not tested in this release. The ofs_same_cycle run of
  release 1.2 has since run it on the release 1.1 RTL: the set wins, as
  specified.

Release 1.0
===========

Release 1.0 is commit 879811d of the flat Mansard-AHCI block in IHP SG13G2
at 150 MHz. It is built from the RTL frozen at commit 00eee8f with the flow
settings of commit 5cdf17b. The commits after it, up to b72e698, add only
run records and documents. ``make signoff`` on a clean clone of 879811d
gave SIGNOFF PASS with every project check passing. ``signoff run
signoff/mansard_ahci.toml --release`` on the same clone and layout gave
SIGNOFF PASS with 32 checks passed, the record check among them.

Delivered
---------

- The RTL, the testbench with eight runs, the reference model and the
  Murphi models.
- The flow, which rebuilds the layout from the RTL, ECO included, with
  ``make signoff``.
- The hand-off views under views/ (LEF, Liberty for func and shift at the
  slow and fast corners, one SDC per mode); ``make views`` also builds the
  GDS, the netlist and the per-corner SPEF, which are not committed.
- The two port interface sheets and the integration notes in doc/.

Figures
-------

The figures come from ``make signoff`` on 879811d ("Sign-off of release
1.0" under runs/), and the port margins from the two interface sheets that
it wrote. The full decks ran by hand on the layout of commit 5cdf17b, which
is identical ("Full decks" under runs/).

===========================  ==========================================
figure                       value
===========================  ==========================================
setup WNS, func slow         +0.040 ns
hold WNS                     +0.074 ns (func and shift, fast)
worst port margins           RX setup 1.694 ns (port 1, fast,
                             ``p1_rx_data[5]``), RX hold 0.872 ns
                             (port 0, slow, ``p0_rx_data[4]``),
                             TX setup 0.431 ns (port 0, slow,
                             ``p0_tx_data[12]``), TX hold 2.633 ns
                             (port 1, fast, ``p1_tx_data[14]``)
die                          3,612.96 x 1,205.34 um (4,354,845 um2)
cells                        59,159 synthesized
power on the workload        113.5 mW
IR drop                      0.13% (VSS)
DRC, LVS                     0 markers, clean
extra DRC rules              0 markers in 2,925 s ("Full decks")
strict antenna deck          0 markers ("Full decks")
data_mbps                    296.3
coverage                     98.1% lines, 97.6% branches
mutants                      28 of 30, 19 of 20 in control
===========================  ==========================================

Not run
-------

- The kit's density rules, since the layout carries no metal fill.
- The typical-corner timing views are built but not compared with flat
  timing.

Known weaknesses
----------------

- Clock gating covers six register groups only: per port, the link's RX
  primitive storage and the frame FIFO words of the RX and TX buffers, 576
  of the 12,004 registers (4.8%) in the synthesized netlist of release 1.2.
  Every other register with an enable loads through a feedback multiplexer
  and sees every clock edge, against the requirement that clock gating
  applies throughout. The synthesis keeps every register, which also keeps
  its own gating off. Release 2.0 gates the enable groups in the RTL.
- The flow alone leaves 17 tag-context SRAM read endpoints (-0.114 ns) and
  25 nets over the transition limit after routing; the ECO stage repairs
  them by analysis.
- The core_clk domain skew of the clock check is 0.584 ns at the slow
  corner, against a limit of 0.6 ns, set by the SRAM early branches.
- Three mutants survive at the pins (an idle TX-bank enable, a clock gate's
  test enable, a frame-result branch in link control). No pin shows them;
  the link unit testbench checks each, and sign-off does not run it.
- The pad-dword rule and the reset handshake are exercised with random
  synchronizer delay only in the testbench's own jitter runs, outside
  sign-off; a surviving peer-request mutant of the reset handshake was not
  identified.
