Sign-off of release 1.1
=======================

``make signoff`` ran on a clean clone of commit f667c38 with an empty build
folder on 2026-12-23 and ended with status 0 after 64 minutes. It rebuilt
release 1.0 from the RTL to GDS, ran that release's checks and sign-off,
then built the ECO of release 1.1 on that layout and ran its checks, views
and sign-off. The ECO layout came out identical to the one recorded in
"Release 1.1: overflow status ECO".

Release 1.0::

    Scan shift passed on 12 chains
    Control outputs known in all 1600 samples over 400 core cycles after reset
    Clock check passed at the slow corner
    Clock check passed at the fast corner
    Interface sheet of port 0: positive margins, spreads within limit
    Interface sheet of port 1: positive margins, spreads within limit
    View check passed for func at the slow corner (and fast, and for shift)
    SIGNOFF PASS mansard_ahci: 32 passed; not applicable: frozen, levels

Release 1.1::

    Scan shift passed on 12 chains
    Control outputs known in all 1600 samples over 400 core cycles after reset
    Clock check passed at the slow corner
    Clock check passed at the fast corner
    Interface sheet of port 0: positive margins, spreads within limit
    Interface sheet of port 1: positive margins, spreads within limit
    Sheet comparison passed: 28 figures within 5 ps
    View check passed for func at the slow corner (and fast, and for shift)
    SIGNOFF PASS mansard_ahci_ofs: 33 passed; not applicable: levels

The record check of both configurations passed (19 of 19 items within 2% of
runs/signoff.csv), as did the three faults of the ECO configuration and the
six of release 1.0. The correlation of the flow's timing with sign-off ran
on the release 1.0 layout. The sheets that the run drew differ from the
committed ones only in their commit line and are committed from it.

Figures of release 1.1 from this run: setup WNS +0.0405 ns (func, slow),
hold WNS +0.0742 ns, 59,144 synthesized cells, cell area 1,384,820 um2,
wire length 4,825,410 um, power 113.76 mW on the workload, data_mbps 296.3,
tag_switch_cycles 2.

``signoff run signoff/mansard_ahci_ofs.toml --release`` on the same clone
and layout then gave SIGNOFF PASS (33 checks passed, levels not applicable)
in 26 minutes.
