Release 2.4: sign-off
=====================

Release 2.4's layout is the last run of "Release 2.4: layout" (the RTL of
05615d3 with the clock tree change of a8b52c0). Its DEF SHA-256 is in
runs/release_2p4_def.sha256.

Recording runs
--------------

``make signoff SIGNOFF_ARGS=--record`` ran twice, in the working tree at
eight threads and eight jobs.

The first, on f87e6d3 (RTL of 66a99f9), ended in 3,638 s with SIGNOFF FAIL:
``rebuilt`` (views of release 2.3), ``parasitics`` (a spare tie net with
partial parasitics), ``electrical`` (slew at two pins) and ``mutants``
(control draw 13 of 20, at least 14) failed, and of the project checks the
clock check (core_clk skew 0.807 ns) and the gating check
(``ahead_before_q``) failed. "Release 2.4: layout" and "Release 2.4: tests
of the functional faults" give the causes and fixes.

The second, on 4d1ebff, ended in 3,306 s::

    FAIL  rebuilt      0 of 7 items passed, 2 s
    PASS  mutants      2 of 2 items passed, 1804 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       9 of 9 items passed, 421 s
    SIGNOFF FAIL mansard_ahci (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, record

``rebuilt`` compares the committed views with those built from the layout,
and the committed ones were still release 2.3's; 03d495a commits the new
views with the interface sheets and runs/signoff.csv that the run wrote.
Every other check passed, mutants with 27 of 30 and 14 of 20 (the system
testbench counted), coverage with 97.9% of lines and 97.2% of branches
(96.5% and 95.4% by the locked bench alone), and the bench runs took
157 s while a second sign-off run of the bench, coverage and mutants shared
the machine. Every project check passed: scan shift on 12 chains, the
reset check, the clock check at both corners, both interface sheets, the
four view checks, the floorplan check (utilization 0.537) with its three
planted faults, the constant registers (7), the gating report, the TX check
at both corners and the correlation (0 endpoints apart by over 0.025 ns in
each mode and corner).

===================================  =====================  =====================
figure                               release 2.3            release 2.4
===================================  =====================  =====================
synthesized cells                    41,445                 41,942
setup WNS, func slow                 +0.028 ns              +0.262 ns
hold WNS                             +0.066 ns              +0.076 ns
clock skew (sign-off)                0.534 ns               0.413 ns
port skew (sign-off)                 0.418 ns               0.287 ns
TX setup, slow (port 0, 1)           1.211, 1.224 ns        1.218, 1.215 ns
power on the workload                55.77 mW               56.41 mW
static IR drop                       0.2085%                0.1646%
bench runs                           101 s                  157 s
===================================  =====================  =====================

Clean checkout
--------------

``make signoff`` on a clean clone of commit 03d495a beside the locked
files, with an empty build folder and an empty HOME, at eight threads and
eight jobs, exited 0 in 3,484 s while a CI run shared the machine::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  mutants      2 of 2 items passed, 1837 s
    PASS  faults       9 of 9 items passed, 492 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mansard_ahci: 32 passed; not applicable: frozen, levels

Its DEF has the SHA-256 of runs/release_2p4_def.sha256, its views equal
the committed ones, its figures line equals the recording run's, every
project check passed as in the recording run (correlation 0 endpoints
apart in each mode and corner), and its interface sheets differed from the
committed ones only in their commit line; they are committed with it. The
bench runs took 147 s.

CI
--

CI (``.ci/run`` with an empty HOME) on a clean clone of 03d495a failed in
1,382 s at ``make spares-case``: on release 2.4's placement the planted
spare margin of 300 um left p0_rxclk two groups, and the flow stopped on
FLW-0932 for p1_rxclk rather than on the FLW-0933 that the case looks for.
211a530 sets the margin to 350 um, which leaves p0_rxclk with no group
(FLW-0933); scratch runs with 400 to 600 um left the core_clk grid without
a group instead. The rest of CI, run on from that step in the same clone,
passed (the compact placement at utilization 0.678). CI on a clean clone
of 211a530 then passed in 1,551 s, over the 20 minutes that CI aims at,
part of it beside the clean sign-off.
