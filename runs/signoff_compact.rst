Compact derivative 1.0: sign-off
================================

The derivative's layout is run 5 of "Compact derivative 1.0: layout". Its
DEF SHA-256 is in runs/compact_1p0_def.sha256.

Recording run
-------------

``make signoff-compact SIGNOFF_ARGS=--record`` in the working tree of
commit 885f1d6, whose only uncommitted changes were documents, at eight
jobs, in 2,083 s (10:08 to 10:43 on 2026-12-25), beside the extra DRC
rules on a copy of the same layout. It found the layout and views as
``make compact`` and ``make compact-views`` had built them, ran every
project check and ended::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       9 of 9 items passed, 395 s
    SIGNOFF PASS mansard_ahci_compact: 31 passed; not applicable: frozen, levels, record

The goals read ``die_area_um2`` 3,288,941 (at most 3,300,000) and
``power_mw`` 52.187 (at most 52.3). The nine faults include the TX check's
new case, ``tx_far_output_buffer``, which the check failed on release 2.1's
bar (``FAIL: p1 TX setup margin``). runs/signoff.csv gained the
derivative's 17 figures. Every project check passed: scan shift on 12
chains, the reset check (1,600 samples), the clock check at both corners,
both interface sheets, the four view checks, the floorplan check with its
three planted faults, the constant registers, the gating report, the TX
check at both corners and the correlation (0 endpoints apart by over 0.025
ns in each mode and corner). The bench runs took 121 s. The interface
sheets it wrote are commit 537c477.

===================================  =====================  =====================
figure                               release 2.1            compact 1.0
===================================  =====================  =====================
setup WNS, func slow                 +0.086 ns              +0.137 ns
setup WNS, shift slow                +0.664 ns              +0.683 ns
hold WNS, fast                       +0.067 ns              +0.079 ns
clock skew (sign-off)                0.451 ns               0.570 ns
port skew (sign-off)                 0.362 ns               0.344 ns
core_clk latency (sign-off)          2.004 ns               1.732 ns
cell area                            1,326,952 um2          1,317,416 um2
placed cells                         65,892                 65,497
wire length                          4,537,623 um           4,382,947 um
power on the workload                51.771 mW              52.187 mW
static IR drop                       0.14708%               0.15817%
line and branch coverage             98.5%, 98.0%           98.5%, 98.0%
mutants                              26 of 30, 17 of 20     26 of 30, 17 of 20
===================================  =====================  =====================

Release run
-----------

``signoff run signoff/mansard_ahci_compact.toml --release --out
build/compact/signoff/release -j 6`` at commit 537c477, on the same
layout, beside the clean-checkout run below and the extra DRC rules, in
1,990 s (10:45 to 11:18)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mansard_ahci_compact: 32 passed; not applicable: frozen, levels

Its figures line equals the recording run's.

Clean checkout
--------------

``make signoff`` on a clean clone of commit 537c477, with the locked files
beside it, an empty build folder and an empty HOME, at eight jobs, beside
the release run and CI, in 7,560 s (10:44 to 12:51). It rebuilt release 2.0
from its commit and signed off each product after the one before:

::

    release 2.0 DEF SHA-256 7a2fa035... (recorded 7a2fa035...)
    SIGNOFF PASS mansard_ahci: 31 passed; not applicable: lock, frozen, levels
    SIGNOFF PASS mansard_ahci_tx: 33 passed; not applicable: levels
    SIGNOFF PASS mansard_ahci_compact: 32 passed; not applicable: frozen, levels

Release 2.1's DEF has the SHA-256 of runs/release_2p1_def.sha256. The
derivative's DEF has the SHA-256 of runs/compact_1p0_def.sha256, its
committed views equal the rebuilt ones (rebuilt 7 of 7), its figures line
equals the recording run's (record 19 of 19), and its sheets differ from
the committed ones only in their commit line. Every project check of both
products passed, among them release 2.1's comparison with release 2.0 and
both correlations.

CI (``.ci/run``, empty HOME) on a clean clone of commit 8f79b02 passed in
875 s, with the derivative's placement, outline case, floorplan check,
equivalence and early sign-off, and on a clean clone of commit a819ecb,
whose changes since are documents and records, in 790 s.

Release 2.1 again, with the derivative in place
-----------------------------------------------

``make signoff-2.1`` in the same clean checkout, started once the
derivative's layout, views, project checks and interface sheets were in
place (12:32, while the derivative's sign-off command ran), in 1,896 s. It
reused release 2.0 (DEF hash equal) and release 2.1's ECO layout, and
ended::

    Release comparison: 88 figures outside the TX paths, 0 apart by over 0.005 ns
    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  faults       10 of 10 items passed, 335 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mansard_ahci_tx: 33 passed; not applicable: levels

So each product signed off with the other's outputs in place: the
derivative after release 2.1 in the first call, and release 2.1, with its
comparison and its ``compare_moved_margin`` fault, after the derivative.
