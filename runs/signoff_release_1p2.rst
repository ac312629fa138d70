Sign-off of release 1.2
=======================

``make signoff`` ran on a clean clone of commit 2b6a1dc with an empty build
folder on 2026-12-24 and ended with status 0 after 93 minutes. It rebuilt
release 1.0 from the RTL to GDS, ran that release's checks and sign-off,
built the ECO of release 1.1 on that layout and ran its checks, views and
sign-off, then built the metal-only ECO of release 1.2 on the 1.1 layout
and ran its checks, views and sign-off. All three layouts came out
identical to the ones recorded in "Release 1.1: overflow status ECO" and
"Release 1.2: CAP.SCLO as a metal-only ECO" (the DEFs have the same
checksums).

Release 1.0 and release 1.1 gave the same results as in "Sign-off of
release 1.1"::

    SIGNOFF PASS mansard_ahci: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS mansard_ahci_ofs: 33 passed; not applicable: levels

Release 1.2::

    Held wiring: 17720 nets listed (clock 2024, scan_en 2152, reset 934, phy 12610), 0 differ (clock 0, scan_en 0, reset 0, phy 0)
    Scan shift passed on 12 chains
    Control outputs known in all 1600 samples over 400 core cycles after reset
    Clock check passed at the slow corner
    Clock check passed at the fast corner
    Interface sheet of port 0: positive margins, spreads within limit
    Interface sheet of port 1: positive margins, spreads within limit
    Sheet comparison passed: 28 figures within 5 ps
    View check passed for func at the slow corner (and fast, and for shift)
    PASS  frozen       14 of 14 items passed
    PASS  goals        9 of 9 items passed
    PASS  faults       2 of 2 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS mansard_ahci_sclo: 33 passed; not applicable: levels

The record check of all three configurations passed (19 of 19 items within
2% of runs/signoff.csv), as did the faults of each (six for release 1.0,
three for 1.1, two for 1.2). The frozen check of release 1.2 held ports,
pins, pin order, outline, base layers, clock tree and the eight layers from
Via3 up, and its goals gave 0 cells added, removed, resized and moved and 5
nets rerouted. The correlation of the flow's timing with sign-off ran on
the release 1.0 layout. The sheets that the run drew differ from the
committed ones only in their commit line and are committed from it.

Figures of release 1.2 from this run: setup WNS +0.0405 ns (func, slow),
hold WNS +0.0742 ns, 59,010 synthesized cells (the patched RTL, read only
by the equivalence checks), cell area 1,384,823 um2, wire length 4,825,493
um, power 113.76 mW on the workload, data_mbps 296.3, tag_switch_cycles 2.

``signoff run signoff/mansard_ahci_sclo.toml --release`` on the same clone
and layout then gave SIGNOFF PASS (33 checks passed, levels not applicable)
in 28 minutes.

CI (``.ci/run`` with an empty HOME) passed on another clean clone of
2b6a1dc in 734 s, while the ``--release`` run above shared the machine. It
now includes the lock, design and bench checks of release 1.2 and ``make
bench-sclo-release``, which printed::

    caught: BENCH FAIL CAP reads c0241f01, expected c1241f01 with SCLO (test sclo, 274000 ps)
    ofs_same_cycle on release 1.1: BENCH PASS

The bench check of release 1.0 in that CI run noted that its runs took 52 s
together, over the 40 s that the sign-off command asks for, with the
machine loaded by the other run.
