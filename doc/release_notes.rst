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
