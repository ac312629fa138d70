Release 2.0: sign-off
=====================

Release run and clean-clone rebuild
-----------------------------------

Both started at commit b4abc96, the recording run's commit with its
runs/signoff.csv, and ran side by side (eight and six jobs), with the
extra-rule DRC of "Full decks" also running.

- ``signoff run signoff/mansard_ahci.toml --release --out
  build/signoff/release -j 6`` in the working tree of the recording run, on
  its layout: ``SIGNOFF PASS mansard_ahci: 32 passed; not applicable:
  frozen, levels``, about 64 minutes. The record check passed 19 of 19:
  every figure of runs/signoff.csv measured again within its bound, and
  equal to the recorded value at the digits written. The bench runs took
  141 s there.
- ``make signoff`` in a clean clone of b4abc96, with the locked files
  beside it and an empty build folder: synthesis, the flow at eight
  threads, the balancing stage, both ECO rounds, the views, the project
  checks and the whole sign-off, exit 0 in 52 minutes, ``SIGNOFF PASS``
  with 32 checks and the record check passing 19 of 19. Its figures line
  equals the recording run's, its DEF has the same SHA-256 (``7a2fa035...``)
  as the recording run's, its views equal the committed ones byte for byte,
  and its interface sheets differ only in the commit line. The GDS bytes
  differ; the two GDS files were not compared layer by layer.
- ``.ci/run`` in a clean clone of commit e35f828 (documents only after
  b4abc96), with an empty HOME, the tool paths alone in the environment
  and the locked files beside it: exit 0 in about 14 minutes.

Recording run on the closure layout
-----------------------------------

``make signoff SIGNOFF_ARGS=--record`` on commit c09b42e with a clean tree,
eight jobs, on the layout of the two-round ECO (commit 7182f2b; "Release
2.0: closure of setup and core_clk skew"), about 36 minutes. It wrote
runs/signoff.csv (commit b4abc96) and ended::

    SIGNOFF PASS mansard_ahci: 31 passed; not applicable: frozen, levels, record

Figures from its report:

- slack: setup func slow +0.086 ns (tag-context read,
  ``u_port1.u_tag_ctx.u_ram.u_macro/A_DOUT[40]`` to ``word0_held[40]``),
  hold +0.067 ns (func and shift, fast, tag-context write data), TX output
  setup +0.389 ns (``p1_tx_data[15]``, slow).
- clocks: port skew at the slow corner core_clk 0.087, phy_txclk 0.241,
  p0_rxclk 0.287 and p1_rxclk 0.362 ns (at most 0.5); clock slew 61 ps.
- electrical: no pin over its slew limit at any corner (worst 0.525 ns at
  slow, limit 0.6).
- power 51.85 mW on the workload (clock 18.01, sequential 20.51,
  combinational 4.36, SRAM 8.98 mW); IR drop 0.14% (VDD) and 0.10% (VSS).
- mutants: ``all`` 26 of 30 (86.7%), control 17 of 20 (85%); the seven
  survivors are those of the earlier runs ("Release 2.0: tests for the
  mutant survivors").
- bench: passed, 127 s of simulation in all, against the 40 s that the
  check asks for (a note, not a failure).
- faults: 8 of 8, after the gating case's patch was brought to the
  bypass cell of the reset synchronizer (commit 6769dfc). The run before it
  on commit 2d985ec's layout ended SIGNOFF FAIL on that case alone: its
  patch no longer applied, and a build that fails is no catch.
- cells 38,760 synthesized, 65,975 placed; cell area 1,328,197 um2
  (57.3% of the core with the macros); router violations 0.

Its project checks all passed: scan shift on 12 chains (11,808 flops), no
unknown control output in 1,600 samples after reset, the clock check at
both corners (slow: core_clk 0.453, phy_txclk 0.360, p0_rxclk 0.471,
p1_rxclk 0.473 ns; fast: 0.213, 0.177, 0.151, 0.175 ns), both interface
sheets (worst TX setup 0.389 ns on port 1 and 0.421 ns on port 0; spreads
1 to 7 ps), the four view checks, the floorplan check, the constant
registers (7, each listed) and the gating report (82.5% of the layout's
flops behind a gate). The correlation of the flow's final timing with
sign-off's found no endpoint apart by over 0.025 ns, and the make target
exited 0.

Second recording run
--------------------

``make signoff SIGNOFF_ARGS=--record`` on commit 5c55dd0 with a clean
tree, eight jobs, on the same layout as the first (the flow's content
stamps were unchanged, so no stage was rebuilt), about 31 minutes. It
wrote runs/signoff.csv with the same 17 figures and ended::

    SIGNOFF OPEN mansard_ahci (not signed off): 28 passed; open: slack, clocks, faults; not applicable: frozen, levels, record

- slack (open): ``setup/func/slow_1p08V_125C: -0.006749 ns``, the same
  endpoint as below.
- clocks (open): ``port_skew/func/slow_1p08V_125C/phy_txclk: 0.60564 ns
  (at most 0.5)``.
- faults (open): the clock check's case fails without the fault too.
- mutants: passed, ``all`` 26 of 30 (86.7%), control 17 of 20, now that
  the pending row is gone.
- power_mw 52.177, goals 6 of 6; every other check passed.

Its project checks: scan shift on 12 chains, no unknown control output in
1,600 samples after reset, both interface sheets with positive margins, the
four view checks, the floorplan check, the constant registers and the
gating report passed; the clock check failed at the slow corner on core_clk
skew 0.958 ns and phy_txclk 0.773 ns and passed at the fast corner. The
correlation of the flow's final timing with sign-off's found no endpoint
apart by over 0.025 ns. The make target exited 2, on the clock check.

First recording run
-------------------

``make signoff SIGNOFF_ARGS=--record`` on the working tree of commit
67c357d, eight threads, wrote runs/signoff.csv and ended::

    SIGNOFF FAIL mansard_ahci (not signed off): 27 passed; failed: mutants, slack; open: clocks, faults; not applicable: frozen, levels, record

- slack: ``setup/func/slow_1p08V_125C: -0.006749 ns``, one endpoint,
  ``u_port1.u_transport.fis_req_valid`` to ``u_axi_master.wr_count_q[1][5]``.
- mutants: ``all`` 26 of 30 caught (86.7%), control 17 of 20; the check
  failed only because the pending row for it was no longer needed, and the
  row is removed.
- clocks (open): ``port_skew/func/slow_1p08V_125C/phy_txclk: 0.60564 ns (at
  most 0.5)``.
- faults (open): the clock check's case fails without the fault too.
- power: power_mw 52.18 (clock 18.32, sequential 20.47, combinational 4.41,
  SRAM 8.98); goals 6 of 6, power at most 102.38 and the derived die area.
- rtl, equiv, crossings, structure, gatesim, bench, coverage, drc, lvs, ir
  (0.13%), routing, antenna, electrical, corners, rebuilt: pass.

The project checks of the same layout, run beside it because the first
version of the target stopped at the clock check: scan shift on 12 chains,
no unknown control output after reset, both interface sheets with positive
margins (worst TX setup 0.154 ns, port 1, slow) and spreads of 1 to 3 ps,
the four view checks, the floorplan check (52.0%), the constant registers (7,
each listed) and the gating report (82.5% of the layout's flops behind a
gate) passed; the clock check failed on core_clk skew 0.958 ns and
phy_txclk 0.773 ns at the slow corner.

The run before it, on commit 7592690, failed the rtl check as well: its
reader left register arrays with several gated write clocks as memories
(``$mem_v2``); the arrays are packed since d9a768c. Not run: ``--release``,
the full decks, a clean-clone rebuild of release 2.0.
