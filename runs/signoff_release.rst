Sign-off of release 1.0
=======================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
879811d with an empty build folder. It synthesized the frozen RTL, ran the
flow, the ECO (by analysis, 25 cells), the views, the whole sign-off and the
project's own checks. The ECO layout it built was identical to the one the
full decks ran on (the DEF matched line for line, dates aside).
runs/signoff.csv is the record that this run wrote.

::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  bench        14 of 14 items passed, 71 s
    PASS  electrical   19 of 19 items passed, 263 s
    PASS  slack        39 of 39 items passed, 270 s
    PASS  clocks       28 of 28 items passed, 521 s
    PASS  drc          3 of 3 items passed, 757 s
    PASS  lvs          11 of 11 items passed, 822 s
    PASS  mutants      2 of 2 items passed, 869 s
    PASS  faults       6 of 6 items passed, 348 s
    SIGNOFF PASS mansard_ahci: 31 passed; not applicable: frozen, levels, record

    Scan shift passed on 12 chains
    Control outputs known in all 1600 samples over 400 core cycles after reset
    Clock check passed at the slow corner
    Clock check passed at the fast corner
    Interface sheet of port 0: positive margins, spreads within limit
    Interface sheet of port 1: positive margins, spreads within limit
    View check passed for func at the slow corner (and fast, and shift at both)
    Correlation func slow: 0 endpoints apart by over 0.025 ns (and the other three)

==============================  ======================  ======================
figure                          commit 326dafb          release (879811d)
==============================  ======================  ======================
setup WNS, func slow            +0.178 ns               +0.040 ns
hold WNS, worst                 +0.072 ns (shift fast)  +0.074 ns (func fast)
synthesized cells               58,944                  59,159
cell area                       1,303,739 um2           1,379,281 um2
wire length                     4,601,711 um            4,796,087 um
power on the workload           112.8 mW                113.5 mW
IR drop, worst rail             0.14%                   0.13% (VSS)
lines, branches                 98.1%, 97.5%            98.1%, 97.6%
mutants caught                  26 of 30, 19 of 20      28 of 30, 19 of 20
faults planted and caught       none configured         6 of 6
DRC markers, LVS                0, clean                0, clean
==============================  ======================  ======================

The sheets say "with uncommitted changes" because the run had written
runs/signoff.csv before it drew them; nothing else in the clone differed
from the commit.

``signoff run signoff/mansard_ahci.toml --release`` then ran on the same
clone and layout::

    PASS  faults       6 of 6 items passed, 359 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mansard_ahci: 32 passed; not applicable: frozen, levels
