Runs
====

Each row is a run that decided something. Slack is the sign-off figure in
func mode at the slow corner for setup and the worst over modes and corners
for hold. Overflow is global routing's, after the layer adjustments, and DRC
is the router's own count unless the row says otherwise. Area is the
standard-cell area on the routed design, without fill, and its utilization
of the core with the macros.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - `First synthesis and placement <first_synthesis.rst>`_
     - placed
     - +0.159 ns (estimate)
     - 0
     - not judged
     - not routed
     - not routed
     - 52.4% placed
   * - `First routed layout <layout_first.rst>`_
     - GDS, slack and electrical checks
     - +0.238 ns
     - 0
     - -0.994 ns (shift TX outputs), -0.010 ns (func scan input)
     - 0, 687 edges over adjusted capacity
     - 0
     - not kept
   * - `First full sign-off <signoff_first.rst>`_
     - GDS, full sign-off
     - met (+0.299 ns by the flow)
     - 0
     - -1.031 ns (shift TX outputs)
     - 0, 687 edges over adjusted capacity
     - 0 (router), deck stopped before its end
     - 1,295,121 um2, 53.7%
   * - `Balanced gated trees <layout_balanced.rst>`_
     - GDS, whole sign-off with drc unfinished
     - +0.319 ns
     - 0
     - -0.996 ns (shift TX outputs)
     - 0, 635 edges over adjusted capacity
     - 0
     - 1,290,536 um2, 53.6%
   * - `Scan outputs held low <layout_scan_outputs.rst>`_
     - GDS, slack and electrical checks
     - +0.025 ns
     - 0
     - -0.986 ns (shift TX outputs)
     - 0, 1,248 edges over adjusted capacity
     - 0
     - 1,299,973 um2, 53.5%
   * - `Sign-off of the frozen RTL <signoff_final.rst>`_
     - GDS, whole sign-off (28 checks pass)
     - -0.020 ns (1 endpoint)
     - -0.020 ns
     - -0.009 ns (shift TX outputs, fast)
     - 0, 507 edges over adjusted capacity
     - 0 (router and deck)
     - 1,303,124 um2, 53.6%
   * - `ECO and sign-off pass <eco_signoff.rst>`_
     - GDS after ECO, whole sign-off: SIGNOFF PASS
     - +0.178 ns
     - 0
     - +0.072 ns (shift TX outputs, fast)
     - 0, 507 edges over adjusted capacity (before the ECO)
     - 0 (router and deck)
     - 1,303,739 um2, 53.6%
   * - `Closure in the flow <closure_flow.rst>`_ (first run, 17430e9)
     - GDS; flow timing, then slack and electrical checks
     - +0.203 ns (flow's final timing, before the ECO)
     - 0
     - +0.096 ns (both modes, fast)
     - 0, 447 edges over adjusted capacity
     - 0
     - not kept; three clock nets over the 0.3 pF limit then dropped
   * - `Closure in the flow <closure_flow.rst>`_ (5cdf17b)
     - GDS after the ECO by analysis
     - -0.114 ns routed, +0.040 ns after the ECO
     - -0.706 ns routed, 0 after the ECO
     - +0.074 ns (func and shift, fast)
     - 0, 858 edges over adjusted capacity
     - 0
     - 1,379,281 um2, 55.3%
   * - `Timing correlation with sign-off <timing_correlation.rst>`_
     - timing only, layouts of 326dafb and 879811d
     - within 0.1 ps of sign-off on 160 endpoints
     - 
     - 
     - 
     - 
     - 
   * - `Full decks <full_decks.rst>`_
     - extra-rule DRC and strict antenna deck
     - 
     - 
     - 
     - 
     - 0 (extra rules on 326dafb, antenna on both)
     - 
   * - `Sign-off of release 1.0 <signoff_release.rst>`_ (879811d)
     - clean checkout to GDS, whole sign-off: SIGNOFF PASS
     - +0.040 ns
     - 0
     - +0.074 ns (func, fast)
     - 0, 858 edges over adjusted capacity
     - 0 (router and deck)
     - 1,379,281 um2, 55.3%
   * - `Release 1.1: overflow status ECO <eco_ofs.rst>`_ (3a7061f)
     - functional ECO on the release 1.0 layout, whole sign-off of its configuration: SIGNOFF PASS
     - +0.041 ns
     - 0
     - +0.074 ns (func and shift, fast)
     - incremental, 306 nets
     - 0 (router and deck)
     - 1,384,820 um2 (477 cells added)
   * - `Sign-off of release 1.1 <signoff_release_1p1.rst>`_ (f667c38)
     - clean checkout, both releases to GDS, whole sign-off of both and --release of 1.1: SIGNOFF PASS
     - +0.041 ns (1.1)
     - 0
     - +0.074 ns (func and shift, fast)
     - incremental, 306 nets
     - 0 (router and deck)
     - 1,384,820 um2
   * - `Release 1.2: CAP.SCLO as a metal-only ECO <eco_sclo.rst>`_ (020ee0f)
     - metal-only ECO on the release 1.1 layout, whole sign-off of its configuration: 31 passed, faults failed on its own entry, then passed alone
     - +0.041 ns
     - 0
     - +0.074 ns (func and shift, fast)
     - held route, 5 nets
     - 0 on touched nets (router), 0 (deck)
     - 1,384,823 um2 (0 cells added)
   * - `Sign-off of release 1.2 <signoff_release_1p2.rst>`_ (2b6a1dc)
     - clean checkout, three releases to GDS, whole sign-off of each and --release of 1.2: SIGNOFF PASS
     - +0.041 ns (1.2)
     - 0
     - +0.074 ns (func and shift, fast)
     - held route, 5 nets
     - 0 (router and deck)
     - 1,384,823 um2
   * - `Release 2.0: clock gating <gating_2p0.rst>`_
     - synthesized
     - +0.01 ns (estimate)
     - 0
     - not judged
     - not routed
     - not routed
     - 1,706,821 um2 synthesized
   * - `Release 2.0: layout <layout_2p0.rst>`_
     - routed, ECO
     - -0.007 ns (flow)
     - -0.007 ns
     - +0.071 ns
     - cleared by detailed routing
     - 0
     - 52.0% placed
   * - `Release 2.0: sign-off <signoff_2p0.rst>`_
     - full sign-off, recording
     - -0.007 ns
     - -0.007 ns
     - +0.071 ns
     - 0
     - 0
     - 1,339,996 um2 cells, 57.6%
   * - `Release 2.0: clock skew <clock_skew_2p0.rst>`_
     - routed, ECO, clock check (two trial layouts)
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - as the recording run
   * - `Power of release 1.2 <power_1p2.rst>`_
     - rebuild of release 1.2 from its commit
     - +0.041 ns
     - 0
     - +0.074 ns
     - 0
     - 0
     - as recorded
   * - `Release 2.0: tests for the mutant survivors <tests_2p0.rst>`_
     - RTL unit benches, listed mutants, bench check
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `phy_txclk tree: before (e451be6) <clock_txclk_2p0.rst>`_
     - routed, ECO, clock check
     - +0.180 ns (flow, before the ECO)
     - 0
     - +0.082 ns (fast)
     - not recorded
     - 0 (router)
     - 1,319,508 um2 cells, 57.1%
   * - `phy_txclk tree: lane branch, first run <clock_txclk_2p0.rst>`_
     - tree stage (trunk tap 1.150 ns)
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - not judged
   * - `phy_txclk tree: lane branch (db2945a) <clock_txclk_2p0.rst>`_
     - routed, ECO, clock check
     - +0.396 ns (flow, before the ECO)
     - 0
     - +0.079 ns (fast)
     - not recorded
     - 0 (router), 2 fanout violations
     - 1,318,888 um2 cells, 57.0%
   * - `phy_txclk tree: trial 2a <clock_txclk_2p0.rst>`_
     - tree stage
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - not judged
   * - `phy_txclk tree: trial 2b <clock_txclk_2p0.rst>`_
     - tree stage
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - not judged
   * - `phy_txclk tree: trial 2c <clock_txclk_2p0.rst>`_
     - tree stage
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - not judged
   * - `phy_txclk tree: trial 2d <clock_txclk_2p0.rst>`_
     - tree stage
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - not judged
   * - `phy_txclk tree: gate slices, 2e (9688727) <clock_txclk_2p0.rst>`_
     - routed, ECO, clock check
     - +0.406 ns (flow, before the ECO)
     - 0
     - +0.076 ns (fast)
     - not recorded
     - 0 (router)
     - 1,323,128 um2 cells, 57.1%
   * - `phy_txclk tree: kept, 2f (0875f51) <clock_txclk_2p0.rst>`_
     - routed, ECO, clock check
     - +0.402 ns (flow, before the ECO)
     - 0
     - +0.041 ns (fast)
     - not recorded
     - 0 (router)
     - 1,318,761 um2 cells, 57.0%
   * - `Release 2.0: closure, core_clk attempt 2 (balancing, 623ff61) <closure_2p0.rst>`_
     - routed, balanced, ECO, clock check
     - +0.023 ns (flow)
     - 0
     - +0.069 ns (fast)
     - not recorded
     - 0 (router)
     - not recorded
   * - `Release 2.0: closure layout, two-round ECO (7182f2b) <closure_2p0.rst>`_
     - routed, balanced, ECO, clock check
     - +0.086 ns (flow)
     - 0
     - +0.067 ns (fast)
     - not recorded
     - 0 (router)
     - 1,328,197 um2 cells, 57.3%
   * - `Release 2.0: recording sign-off on the closure layout (c09b42e) <signoff_2p0.rst>`_
     - full sign-off, recording: SIGNOFF PASS
     - +0.086 ns
     - 0
     - +0.067 ns
     - not recorded
     - 0
     - 1,328,197 um2 cells, 57.3%
   * - `Release 2.0 rebuilt by make release-2.0 (b4abc96, DEF hash equal) <signoff_2p1.rst>`_
     - full sign-off: SIGNOFF PASS
     - +0.086 ns
     - 0
     - +0.067 ns
     - not recorded
     - 0
     - 1,328,197 um2 cells, 57.3%
   * - `Release 2.1: TX delay cells removed by ECO (71b784b) <tx_eco_2p1.rst>`_
     - ECO, held route, extraction
     - +0.086 ns (flow)
     - 0
     - +0.067 ns (fast)
     - not judged (42 nets)
     - 0 on touched nets (router)
     - not recorded
   * - `Release 2.1: recording tries (aaf53c6 to f4e61e7) <signoff_2p1.rst>`_
     - full sign-off: SIGNOFF FAIL (LVS on an empty-cell GDS; then goals and a fault entry)
     - +0.086 ns
     - 0
     - +0.067 ns
     - not judged
     - 0
     - 1,326,952 um2 cells, 57.2%
   * - `Release 2.1: recording sign-off (6aeceda) <signoff_2p1.rst>`_
     - full sign-off, recording: SIGNOFF OPEN (IR drop goal)
     - +0.086 ns
     - 0
     - +0.067 ns
     - not judged
     - 0
     - 1,326,952 um2 cells, 57.2%
   * - `Release 2.1: --release and clean-checkout make signoff (f2355ef) <signoff_2p1.rst>`_
     - full sign-off: release SIGNOFF FAIL (open IR goal); clean checkout SIGNOFF OPEN, same figures and DEF
     - +0.086 ns
     - 0
     - +0.067 ns
     - not judged
     - 0
     - 1,326,952 um2 cells, 57.2%
   * - `Release 2.1: recording sign-off with the restated IR goal (51faa1c) <signoff_2p1.rst>`_
     - full sign-off, recording: SIGNOFF PASS
     - +0.086 ns
     - 0
     - +0.067 ns
     - not judged
     - 0
     - 1,326,952 um2 cells, 57.2%
   * - `Release 2.1: --release and clean-checkout make signoff (d5fcdbb) <signoff_2p1.rst>`_
     - full sign-off: release SIGNOFF PASS (33); clean checkouts of d5fcdbb and of main at 3e2c2ef SIGNOFF PASS for 2.0 (31) and 2.1 (33), same figures, DEF and views
     - +0.086 ns
     - 0
     - +0.067 ns
     - not judged
     - 0
     - 1,326,952 um2 cells, 57.2%
   * - `Release 2.1: full decks <full_decks.rst>`_
     - extra-rule DRC and strict antenna deck on the release 2.1 layout
     - 
     - 
     - 
     - 
     - 0 on both decks
     - 
   * - `Compact derivative: run 1, first layout <layout_compact.rst>`_
     - ECO layout; core_clk skew 1.13 ns after balancing
     - -0.186 ns before the ECO
     - -0.812 ns
     - -0.423 ns before the ECO
     - 0, 1,325 edges over adjusted capacity
     - 0
     - not kept
   * - `Compact derivative: run 2, SRAM branches on strong nets only <layout_compact.rst>`_
     - ECO layout, sign-off's slack, clocks, power and IR checks
     - +0.066 ns
     - 0
     - +0.036 ns
     - 0, 1,367 edges over adjusted capacity
     - 0
     - 1,323,979 um2 cells; power 52.301 mW, over 52.3
   * - `Compact derivative: run 3, phy_txclk gate roots at their gates <layout_compact.rst>`_
     - ECO layout, sign-off's slack, clocks, power and IR checks
     - +0.076 ns
     - 0
     - +0.051 ns
     - 0, 1,246 edges over adjusted capacity
     - 0
     - power 52.162 mW; phy_txclk skew 0.616 ns, over 0.6
   * - `Compact derivative: run 4, phy_txclk balanced <layout_compact.rst>`_
     - ECO layout, sign-off's slack, clocks, power and IR checks
     - +0.076 ns
     - 0
     - +0.046 ns
     - 0, 1,246 edges over adjusted capacity
     - 0
     - power 52.116 mW; view check failed on port 1's RX pins
   * - `Compact derivative: run 5, recording sign-off (885f1d6) <signoff_compact.rst>`_
     - full sign-off, recording: SIGNOFF PASS (31)
     - +0.137 ns
     - 0
     - +0.079 ns
     - 0, 1,620 edges over adjusted capacity
     - 0 (router and deck)
     - 1,317,416 um2 cells, 72.0%
   * - `Compact derivative: full decks <full_decks.rst>`_
     - extra-rule DRC and strict antenna deck on the derivative's layout
     - 
     - 
     - 
     - 
     - 0 on both decks
     - 
   * - `Compact derivative: --release and clean-checkout make signoff (537c477) <signoff_compact.rst>`_
     - full sign-off: release SIGNOFF PASS (32); clean checkout SIGNOFF PASS for 2.0 (31), 2.1 (33) and the derivative (32), same DEF and figures
     - +0.137 ns
     - 0
     - +0.079 ns
     - 0, 1,620 edges over adjusted capacity
     - 0 (router and deck)
     - 1,317,416 um2 cells, 72.0%
   * - `Release 2.2: flow at the specification's outline on the unmended RTL (0fff8f5) <layout_2p2.rst>`_
     - ECO layout, slack, clocks, power and IR checks
     - +0.047 ns
     - 0
     - +0.078 ns
     - not kept
     - not kept
     - not kept
   * - `Release 2.2: mended RTL, gates split at 250 um (280bb47) <layout_2p2.rst>`_
     - ECO layout; clock check failed on p0_rxclk skew 0.721 ns
     - +0.049 ns
     - 0
     - +0.068 ns
     - not kept
     - not kept
     - not kept
   * - `Release 2.2: recording sign-off (bf95b31) <signoff_2p2.rst>`_
     - full sign-off, recording: SIGNOFF FAIL (goals, faults), 29 passed
     - +0.092 ns
     - 0
     - +0.051 ns
     - 2,829 tracks over adjusted capacity, 25 edges short
     - 0 (deck)
     - 1,363,607 um2 cells, 58.2%
   * - `Release 2.2: full decks <full_decks.rst>`_
     - extra-rule DRC and strict antenna deck on release 2.2's layout
     - 
     - 
     - 
     - 
     - 0 on both decks
     - 
   * - `Release 2.2: clean-checkout make signoff (1ef5995) <signoff_2p2.rst>`_
     - full sign-off: SIGNOFF PASS (32), same DEF, views and figures as the recording run
     - +0.092 ns
     - 0
     - +0.051 ns
     - 2,829 tracks over adjusted capacity, 25 edges short
     - 0 (deck)
     - 1,363,607 um2 cells, 58.2%
   * - `Release 2.3: look-ahead RTL, first layouts (3cee60d, 7947efe) <layout_2p3.rst>`_
     - ECO layout; clock check failed on phy_txclk skew 0.640 ns (7947efe)
     - +0.033 ns
     - 0
     - +0.062 ns
     - not kept
     - not kept
     - not kept
   * - `Release 2.3: recording sign-off stopped at the floorplan check (bb9ab5b) <signoff_2p3.rst>`_
     - ECO layout and part of sign-off; utilization 0.542 against 0.52 and its two points
     - met
     - 0
     - met
     - not kept
     - 0 (deck)
     - 54.2% placed
   * - `Release 2.3: read-ahead entry in the walker's FIFO (e35d04b) <layout_2p3.rst>`_
     - ECO layout; clock check failed on core_clk skew 0.601 ns
     - +0.140 ns (flow)
     - 0
     - +0.075 ns (flow)
     - not kept
     - not kept
     - 53.5% placed
   * - `Release 2.3: recording sign-off stopped at the fanout check (52da43b) <signoff_2p3.rst>`_
     - ECO layout and part of sign-off; one clock pin with ten loads
     - met
     - 0
     - met
     - not kept
     - not kept
     - 53.5% placed
   * - `Release 2.3: recording sign-off (cefaf61) <signoff_2p3.rst>`_
     - full sign-off, recording: SIGNOFF FAIL (rebuilt, views not yet committed), 30 passed
     - +0.028 ns
     - 0
     - +0.066 ns
     - 3,704 tracks over adjusted capacity, 53 edges short
     - 0 (deck)
     - 1,416,900 um2 cells, 59.6%
   * - `Release 2.3: full decks <full_decks.rst>`_
     - strict antenna deck on release 2.3's layout; extra-rule DRC not finished
     - 
     - 
     - 
     - 
     - 0 on the antenna deck
     - 
   * - `Release 2.3: clean-checkout make signoff (f860bbc) <signoff_2p3.rst>`_
     - full sign-off: SIGNOFF PASS (32), same DEF, views and figures as the recording run
     - +0.028 ns
     - 0
     - +0.066 ns
     - 3,704 tracks over adjusted capacity, 53 edges short
     - 0 (deck)
     - 1,416,900 um2 cells, 59.6%
   * - `Release 2.4: recording sign-off (f87e6d3) <signoff_2p4.rst>`_
     - full sign-off, recording: SIGNOFF FAIL (rebuilt, parasitics, electrical, mutants); clock check failed on core_clk skew 0.807 ns
     - +0.034 ns
     - 0
     - +0.068 ns
     - not kept
     - 0 (deck)
     - 1,420,500 um2 cells, 60.3%
   * - `Release 2.4: cluster halving, trial in a worktree (a8b52c0) <layout_2p4.rst>`_
     - ECO layout; slack, electrical, parasitics, clock and gating checks passed
     - +0.262 ns
     - 0
     - +0.076 ns
     - 3,916 tracks over adjusted capacity, 61 edges short
     - not run
     - 1,402,680 um2 cells, 59.8%
   * - `Release 2.4: recording sign-off (4d1ebff) <signoff_2p4.rst>`_
     - full sign-off, recording: SIGNOFF FAIL (rebuilt, views not yet committed), 30 passed
     - +0.262 ns
     - 0
     - +0.076 ns
     - 3,916 tracks over adjusted capacity, 61 edges short
     - 0 (deck)
     - 1,402,680 um2 cells, 59.8%
   * - `Release 2.4: clean-checkout make signoff (03d495a) <signoff_2p4.rst>`_
     - full sign-off: SIGNOFF PASS (32), same DEF, views and figures as the recording run
     - +0.262 ns
     - 0
     - +0.076 ns
     - 3,916 tracks over adjusted capacity, 61 edges short
     - 0 (deck)
     - 1,402,680 um2 cells, 59.8%
   * - `Release 2.4: full decks <full_decks.rst>`_
     - strict antenna deck on release 2.4's layout; extra-rule DRC not run
     - 
     - 
     - 
     - 
     - 0 on the antenna deck
     - 
