Release 2.3: sign-off
=====================

Release 2.3's layout is the last run of "Release 2.3: layout" (the RTL of
8b815fe with the clock tree changes of 0739270, db2b3b3, 52da43b and
cefaf61). Its DEF SHA-256 is in runs/release_2p3_def.sha256.

Recording runs
--------------

``make signoff SIGNOFF_ARGS=--record`` ran three times, in the working tree
at eight threads and eight jobs. The first two were stopped once they had
shown a failure that needed a new layout:

- bb9ab5b (RTL of 1aa219d): the floorplan check failed with utilization
  0.542 against 0.52 and its two points; LVS, DRC, crossings, the bench,
  coverage, power and slack had passed when it was stopped.
- 52da43b: sign-off's fanout check failed, ``p0_txclk_link_root_1/X`` with
  ten loads, in every mode and corner; the rest that had run passed.

The third, on cefaf61, ended in 2,088 s::

    FAIL  rebuilt      0 of 7 items passed, 1 s
    PASS  faults       9 of 9 items passed, 343 s
    PASS  mutants      2 of 2 items passed, 1415 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL mansard_ahci (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, record

``rebuilt`` compares the committed views with those built from the layout,
and the committed ones were still release 2.2's; f860bbc commits the new
views with the interface sheets and runs/signoff.csv that the run wrote.
Every other check passed, mutants with 27 of 30 and 14 of 20 (the system
testbench counted), coverage with 97.4% of lines and 96.2% of branches
(97.1% and 95.8% by the locked bench alone), and the bench runs took
101 s. Every project check passed: scan shift on 12 chains, the reset
check, the clock check at both corners, both interface sheets, the four
view checks, the floorplan check (utilization 0.535) with its three planted
faults, the constant registers (7), the gating report, the TX check at both
corners and the correlation (0 endpoints apart by over 0.025 ns in each mode
and corner).

===================================  =====================  =====================
figure                               release 2.2            release 2.3
===================================  =====================  =====================
synthesized cells                    39,888                 41,445
setup WNS, func slow                 +0.092 ns              +0.028 ns
hold WNS                             +0.051 ns              +0.066 ns
clock skew (sign-off)                0.468 ns               0.534 ns
port skew (sign-off)                 0.287 ns               0.418 ns
TX setup, slow (port 0, 1)           1.228, 1.203 ns        1.211, 1.224 ns
power on the workload                52.92 mW               55.77 mW
static IR drop                       0.1772%                0.2085%
bench runs                           128 s                  101 s
===================================  =====================  =====================

Clean checkout
--------------

``make signoff`` on a clean clone of commit f860bbc beside the locked
files, with an empty build folder and an empty HOME, at eight threads and
eight jobs, exited 0 in 2,662 s::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  faults       9 of 9 items passed, 337 s
    PASS  mutants      2 of 2 items passed, 1422 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mansard_ahci: 32 passed; not applicable: frozen, levels

Its DEF has the SHA-256 of runs/release_2p3_def.sha256, its views equal
the committed ones, its figures line equals the recording run's, every
project check passed as in the recording run (correlation 0 endpoints
apart in each mode and corner), and its interface sheets differed from the
committed ones only in their commit line; they are committed with it.

CI (``.ci/run`` with an empty HOME) on a clean clone of f860bbc, run beside
the clean sign-off, passed in 1,252 s, over the 20 minutes that CI aims at.
