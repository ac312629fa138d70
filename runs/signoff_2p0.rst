Release 2.0: sign-off
=====================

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
