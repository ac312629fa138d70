# Mansard-AHCI

Mansard-AHCI is a two-port SATA 3 Gb/s AHCI 1.3 host controller with
native command queuing, built as one flat block in IHP SG13G2 at a
150 MHz core clock. Each port has its own link and transport layers, RX and
TX buffers in two-port SRAMs and a tag-context SRAM. A shared command
engine, per-port PRD walkers, a realigner and a 64-bit AXI4 master move
commands, received FIS and data between the ports and memory. Software sees
the AHCI registers through a request/acknowledge register port.

![layout](runs/layout.png)

**Status: release 2.1 (commit f2355ef) is not signed off.** Its one open
item is a goal of the release: the static IR drop of 0.14708% is 0.005
points above release 2.0's 0.14175% (limit 3%), and stands in
tb/pending with its cause. `make signoff SIGNOFF_ARGS=--record` on
commit 6aeceda rebuilt release 2.0 from its commit (SIGNOFF PASS, DEF
with the recorded SHA-256), built the release 2.1 ECO on it and gave
SIGNOFF OPEN for release 2.1: every check passed but that goal, and every
project check passed ("Release 2.1: sign-off" in runs/). Release 2.0
(commit b4abc96) is the signed-off release, rebuilt by `make release-2.0`.

## Releases

| release | commit | what it changed | rebuilt by |
|---|---|---|---|
| 1.0 | 879811d | first signed-off layout | `make release-1.0` |
| 1.1 | f667c38 | PxIS.OFS and PxIE.OFE, a functional ECO on the 1.0 layout | `make release-1.1` |
| 1.2 | 2b6a1dc | CAP.SCLO, a metal-only ECO on the 1.1 layout | `make release-1.2` |
| 2.0 | b4abc96 | clock gating throughout, constant registers removed, a new layout, balanced clock trees | `make release-2.0` |
| 2.1 | f2355ef | shift-mode TX window against the forwarded clock, TX delay cells removed by an ECO on the 2.0 layout | `make signoff` on main |

`make release-N` clones this repository into build/release/N, checks out
the release's commit there and runs that commit's `make signoff`, which
rebuilds the release and every release it was built on, with its project
checks and its sign-off. No locked files lie beside such a checkout, so the
sign-off command finds its lock check not applicable there; the lock check
applies to main only. `make release-1.2` ran once in this form: releases
1.0, 1.1 and 1.2 gave SIGNOFF PASS (31, 32 and 32 checks, lock not
applicable), exit 0, about 125 minutes ("Power of release 1.2" in runs/).
The release notes of every release are in doc/release_notes.rst.

## Release 2.1

Release 2.1 is an ECO on the routed database of release 2.0, as `make
release-2.0` rebuilds it from commit b4abc96. It keeps the RTL, the
function, the outline, the pins and the clock trees of release 2.0.

Releases 2.0 and earlier timed the TX pins in shift mode against the mean
phy_txclk arrival of the whole domain, a reference that no receiver sees,
and hold repair put up to 1 ns of delay cells on every TX output for it,
which the functional TX setup margin lost (0.389 ns on port 1 in release
2.0). The PHY is the only receiver of the TX pins and is clocked by the
forwarded clock in every mode, so the constraints and the sign-off
configuration now hold the TX pins to the functional window against each
port's forwarded clock in shift mode too, and the SoC must keep its PHY
from acting on them during shift (interface specification, "Test mode").
`make eco-tx` removes the 83 buffers and delay cells that hold repair put
between the TX launch registers and their pins, keeps the output buffer on
each pin, fills their sites, and reroutes only the 42 nets whose pins
changed while every other net holds its wiring (plan, "Release 2.1: TX
window and delay cells"). Its sign-off configuration is
`signoff/mansard_ahci_tx.toml`, with the same locked limits, a frozen table
that starts from the release 2.0 DEF and holds every layer from Via4 up,
and goals that hold every timing figure outside the TX paths, power and
drop to release 2.0's. Main's constraints carry the corrected window, so the
next new layout takes it from the flow.

The plan first named the pin as the reference of the configuration's
shift-mode TX entry (`against = "pin"`); the sign-off command's lock check
refuses that key outside the locked file, so the entry names no reference
and counts from the forwarded clock at its pin, as the clock is generated
on the output port ("Release 2.1: TX window and delay cells removed by
ECO" in runs/).

| figure | release 2.0 | release 2.1 |
|---|---|---|
| worst TX setup margin, slow (port 0, port 1) | 0.421, 0.389 ns | 1.180, 1.257 ns (bar 1.010, 1.088 ns) |
| worst TX hold margin, slow and fast | 3.132, 2.636 ns | 2.439, 2.346 ns |
| cells between TX launch register and pin | output buffer and one or two delay cells | the output buffer |
| cells added, removed, moved, resized | | 0, 83, 0, 0 (118 fill cells added) |
| nets rerouted, other nets changed | | 42 (and the 83 nets of the removed cells), 0 |
| masks changed (GDS XOR against release 2.0) | | Activ, GatPoly, Cont, Metal1 (drawing, pin, text), Via1, Metal2, Via2, Metal3, Via3, Metal4; none from Via4 up |
| setup WNS func slow, hold WNS fast | +0.086, +0.067 ns | +0.086, +0.067 ns |
| figures outside the TX paths (`make compare-2.0`) | | 88, none apart by over 5 ps |
| power on the workload | 51.85 mW | 51.77 mW |
| static IR drop | 0.14175% | 0.14708% (goal missed, open) |

### Release 2.1 sign-off

- Recording run, `make signoff SIGNOFF_ARGS=--record` on commit 6aeceda
  (clean tree, eight jobs, about 34 minutes), reusing the release 2.0
  build of `make release-2.0` (SIGNOFF PASS, 31 checks, DEF hash equal):
  SIGNOFF OPEN for release 2.1, 31 checks passed and the IR drop goal
  open; every project check passed. It wrote runs/signoff.csv in commit
  f2355ef.
- `signoff run signoff/mansard_ahci_tx.toml --release` from commit f2355ef
  on the same layout: SIGNOFF FAIL, 32 checks passed with the record check
  (19 of 19), and goals failed on the open IR drop item, since nothing may
  be open at a release.
- `make signoff` on a clean clone of commit f2355ef, with the locked files
  beside it: exit 0 in 86 minutes. It rebuilt release 2.0 by `make
  release-2.0` (SIGNOFF PASS, 31 checks, DEF hash equal), then the release
  2.1 ECO, its views and project checks (all passed), and gave SIGNOFF
  OPEN for release 2.1 with 32 checks passed, the record check among them
  (19 of 19), and the IR drop goal open. Its figures line equals the
  recording run's, the release 2.1 DEF has the same SHA-256
  (`4a0c4d8e...`), its views equal the committed ones byte for byte, and
  its interface sheets differ only in the commit line.
- GDS comparison by layer: two builds of release 2.0 by `make
  release-2.0`, 0 of 34 layers differ; release 2.1, recording run against
  the clean clone, 0 of 34 layers differ; release 2.0 against 2.1, 12
  layers differ (front end, Metal1 to Metal4 and Via1 to Via3), none from
  Via4 up.
- CI (`.ci/run` with an empty HOME) on clean clones of commits a1c0c88 and
  e882bf8: exit 0 each, about 14 minutes.

## Release 2.0

Releases 1.0 to 1.2 gated six register groups, 576 of 12,004 registers,
against the requirement of clock gating throughout. Release 2.0 puts every
enable group of four bits or more behind a `clock_gate` in the RTL (394
gates, at most 64 registers each), removes the 213 constant registers of
release 1.2 and those that gating uncovered, and keeps seven constant flops
with their reasons (plan, "Release 2.0"). The layout is new: the outline is
derived from the first placement of the gated netlist, spare groups stand
in every clock domain, and wide gated groups get a copy of their gate per
cluster of registers. For the SoC it brings a new outline (3,515.52 x
1,171.80 um), new pin positions and a new LEF, with the same ports,
function and register map as release 1.2 (integration notes, release notes).

Its closure (records "Release 2.0: closure of setup and core_clk skew" and
"Release 2.0: phy_txclk clock tree" in runs/) fixed the setup miss of the first layout in the RTL, at the AXI
master's outstanding-write counter, and the clock skew by two changes each
for core_clk and phy_txclk: delay cells on early SRAM branches at the tree
stage and a scripted balancing stage on the routed, extracted layout
(`flow/clock_balance.tcl`) for core_clk; a buffered branch up each port's
lane and shallower gated trees (gate copies of at most eight registers,
gates and ungated registers on their own roots) for phy_txclk. The ECO
after the balancing stage runs in two rounds, the second on the extracted
result of the first.

### Release 2.0 sign-off

- Recording run, `make signoff SIGNOFF_ARGS=--record` on commit c09b42e
  (clean tree, eight jobs, about 36 minutes): SIGNOFF PASS, 31 checks,
  frozen, levels and record not applicable; every project check passed.
- `signoff run signoff/mansard_ahci.toml --release` in the same working
  tree and layout, started at commit b4abc96: SIGNOFF PASS, 32 checks, the
  record check among them (19 of 19 figures within their bounds of
  runs/signoff.csv); frozen and levels not applicable.
- `make signoff` on a clean clone of commit b4abc96, with the locked files
  beside it, from synthesis to GDS, views, project checks and sign-off: exit
  0, SIGNOFF PASS, 32 checks with the record check, in 52 minutes. Every
  figure equals the recording run's, the DEF and views are the same bytes,
  and the interface sheets differ only in their commit line; the GDS
  differs in its bytes (not compared further).
- CI (`.ci/run` with an empty HOME and only the tool paths set) on a
  clean clone of commit e35f828, with the locked files beside it: exit 0
  in about 14 minutes.

## Targets and results

The release 2.1 column comes from `make signoff SIGNOFF_ARGS=--record` on
commit 6aeceda ("Release 2.1: sign-off" and "Release 2.1: TX window
and delay cells removed by ECO" in runs/), with the project checks of that
run; the release 2.0 column from its recording run on commit c09b42e
("Release 2.0: sign-off"), whose figures the rebuild of release 2.0 in the
2.1 run gave again. Figures of the SRAMs rest on the kit's Liberty views.

| target | limit | release 2.0 | release 2.1 | status 2.1 |
|---|---|---|---|---|
| TX setup margin, slow | at least the plan's derivation at 150 ps spread: 1.010 ns port 0, 1.088 ns port 1 | 0.421, 0.389 ns | 1.180, 1.257 ns | met |
| TX hold margin, slow and fast | positive | 3.132 ns slow, 2.636 ns fast (worst, port 0) | 2.439 ns slow, 2.346 ns fast (worst, port 1) | met |
| cells between TX launch register and pin | the output buffer only | output buffer and 1 or 2 delay cells | output buffer only (and the inverter of `tx_elecidle`) | met |
| cells added, removed, moved, resized by the ECO | 0, counted, 0, 0 | | 0, 83, 0, 0 | met |
| nets rerouted | only TX path nets | | 42 rerouted and 83 removed with their cells; 0 other nets changed | met |
| figures outside the TX paths | within 5 ps of release 2.0 | | 88 figures, none apart by over 5 ps | met |
| power on the workload | at most 102.38 mW; 2.1: at most release 2.0's | 51.85 mW | 51.77 mW | met |
| static IR drop per rail | 3% | 0.14% | 0.15% | met |
| static IR drop against release 2.0 | no higher (2.1 goal) | 0.14175% (1.701 mV) | 0.14708% (1.765 mV) | missed, in tb/pending |
| synthesized cells, registers | about 31,000 cells (estimate), ceiling 62,000 | 38,760, 11,769 | the same netlist | ceiling met |
| die area | at most 4,355,000 um2; goal 4,119,487 | 4,119,486 um2 (3,515.52 x 1,171.80 um) | the same | met |
| starting utilization, placed before the tree | 52% | 52.0% | the same placement | met |
| func setup at the slow corner | WNS >= 0 | +0.086 ns | +0.086 ns | met |
| hold, every mode and corner | >= 0 | +0.067 ns | +0.067 ns | met |
| RX and TX port margins, both ports, both corners | positive | all positive | all positive | met |
| arrival spread at the port registers | 150 ps | 7 ps | 7 ps | met |
| insertion to the port registers, slow | 1.0 ns | 0.925 ns TX, 0.826 ns RX | 0.924 ns TX, 0.826 ns RX | met |
| insertion to all other flops and macros | 3.0 ns | 2.40 ns | the same | met |
| skew within each domain, slow | 0.6 ns | core_clk 0.453, phy_txclk 0.360, rxclk 0.471 and 0.473 ns | the same | met |
| port registers near their domain's mean (sign-off clocks) | 0.5 ns | worst 0.362 ns (p1_rxclk) | worst 0.362 ns (p1_rxclk); phy_txclk 0.241 ns | met |
| data_mbps, host_hold_dwords, tag_switch_cycles | >= 290, 0, <= 8 | 296.3, 0, 2 | 296.3, 0, 2 | met |
| line and branch coverage | 90% | 98.5%, 98.0% | 98.5%, 98.0% | met |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | 26 of 30 (86.7%), 17 of 20 | met |
| DRC, LVS | no marker | clean | clean | met |
| bench time in sign-off | 40 s (the sign-off command's budget) | 127 s | 133 s | missed, listed |

runs/signoff.csv holds the main figures that each recording run wrote; its
record check holds later runs to them.

## Release 1.1 (as signed off)

Release 1.1 adds the overflow status bit of AHCI 1.3: PxIS.OFS (bit 24,
RW1C), set with PxIS.IFS when the device sends more data than the PRD table
holds, and its enable PxIE.OFE (interface specification, port registers).
It is a functional ECO on the routed database of release 1.0, whose RTL,
constraints, flow and layout stay as they are. The RTL and testbench changes
are patches in eco/ that make applies to a copy of the sources, and
`make eco-ofs` copies the new next-state logic of the four changed registers
into the release layout, adds 29 groups of spare cells for a later
metal-only change, and reroutes only the touched nets (plan, "Release 1.1:
overflow status ECO"). Its sign-off configuration is
`signoff/mansard_ahci_ofs.toml`, with the same locked limits, a frozen table
that starts from the release 1.0 layout, and its own targets. Release notes
for both releases are in doc/release_notes.rst.

Release 1.1 is commit f667c38; the commits after it add only the mutant
target of the new logic, run records and documents. `make signoff` on a
clean clone of f667c38 rebuilt release 1.0 and then the ECO, and gave
SIGNOFF PASS for both configurations (release 1.0: 32 checks; release 1.1:
33 checks, the frozen and record checks among them), with every project
check of both releases passing, in 64 minutes. `signoff run
signoff/mansard_ahci_ofs.toml --release` on the same clone and layout then
gave SIGNOFF PASS (33 checks). See "Sign-off of release 1.1" in runs/. The
ECO's steps and the figures below are in "Release 1.1: overflow status ECO";
that run gave the same layout and figures.

| figure | release 1.0 | release 1.1 |
|---|---|---|
| setup WNS, func slow | +0.040 ns | +0.041 ns |
| hold WNS, func and shift fast | +0.074 ns | +0.074 ns |
| cells added, removed, resized, moved | | 477 (47 logic, 24 buffers, 406 spare), 2, 0, 0 (goal: at most 554 added, 0 moved) |
| worst path through the new logic | | setup +3.241 ns (slow), hold +0.307 ns (fast) |
| core_clk skew, slow | 0.584 ns | 0.595 ns (limit 0.6) |
| interface sheet margins and spreads | | all 28 equal to release 1.0 (limit 5 ps apart) |
| scan chains | 12, 12,004 flops | 12, 12,033 flops (29 spare flops on chains 3 to 5) |
| power on the workload | 113.5 mW | 113.8 mW |
| bench runs | 8 | 9 (the overflow run added; it fails on the release 1.0 RTL) |
| mutants | 28 of 30, 19 of 20 in control | the same draw, which holds no mutant of the new logic; 14 of 14 listed mutants of it caught (`make ofs-mutants`) |


## Release 1.2 (as signed off)

Release 1.2 sets CAP.SCLO, so that CAP reads C124_1F01h. Software now sees
that PxCMD.CLO is implemented: a write of CLO clears PxTFD.STS.BSY and DRQ,
as it did in every release, and its outcome against other events is in the
interface specification (command flow and "Ordering where requests meet").
Nothing else that software sees changes. The change is a metal-only ECO on
the routed database of release 1.1: no cell is added, removed, moved or
resized, fill stays, and only wires and vias change. Two spare gates that
release 1.1 placed give the reply register's bit 24 the CAP term (plan,
"Release 1.2: CAP.SCLO as a metal-only ECO"). `make eco-sclo` finds the
register, the term and the spares by query, proves the edited netlist equal
to the synthesized patched RTL, routes only the five touched nets while
every other net holds its wiring, and splices their wiring into the DEF.
Its sign-off configuration is `signoff/mansard_ahci_sclo.toml`, with the
same locked limits, a frozen table that starts from the release 1.1 layout
and holds every layer from Via3 up, and goals of no cell added, removed,
resized or moved and at most five nets rerouted. The RTL, bench and model
changes are patches in eco/ with the prefix `sclo_`, applied after those of
release 1.1. Releases 1.0 and 1.1 stay as they are, and `make signoff`
rebuilds and signs off all three.

Release 1.2 is commit 2b6a1dc; the commits after it add only run records
and documents. `make signoff` on a clean clone of 2b6a1dc rebuilt releases
1.0, 1.1 and 1.2 and gave SIGNOFF PASS for all three configurations
(release 1.0: 32 checks; 1.1: 33; 1.2: 33, the frozen, goals, faults and
record checks among them), with every project check of each release
passing, in 93 minutes. `signoff run signoff/mansard_ahci_sclo.toml
--release` on the same clone and layout then gave SIGNOFF PASS (33 checks),
and CI passed on another clean clone of 2b6a1dc in 734 s. See "Sign-off of
release 1.2" in runs/. The ECO's steps and figures are in "Release 1.2:
CAP.SCLO as a metal-only ECO" in runs/, from `make signoff-1.2 SIGNOFF_ARGS=--record` on the
layouts of releases 1.0 and 1.1 that `make signoff` rebuilt in the same
session, where releases 1.0 and 1.1 gave SIGNOFF PASS again (32 and 33
checks).

| figure | release 1.1 | release 1.2 |
|---|---|---|
| setup WNS, func slow | +0.041 ns | +0.041 ns |
| hold WNS, func and shift fast | +0.074 ns | +0.074 ns |
| cells added, removed, resized, moved | | 0, 0, 0, 0 (goal: 0 each) |
| nets rerouted, other nets changed | | 5 (goal: at most 5), 0 |
| clock, scan_en, reset and PHY nets whose wiring changed | | 0 of 17,720 (held-wiring check) |
| masks changed (per-layer GDS comparison) | | Via1, Metal2, Via2, Metal3 |
| worst path through the new term | | setup +3.632 ns (slow), hold +0.367 ns (fast) |
| core_clk skew, slow | 0.595 ns | 0.595 ns (limit 0.6) |
| interface sheet margins and spreads | | all 28 equal to release 1.1 (limit 5 ps apart) |
| bench runs | 9 | 11 (sclo and ofs_same_cycle added; sclo fails at the CAP read on the 1.1 RTL) |
| mutants of the new logic | 14 of 14 listed | 10 of 10 listed (`make sclo-mutants`) |

## Full decks

The routine configuration keeps the kit's extra DRC rules out, as the
sign-off command does at a release of a design of over 10,000 cells. They
are run by hand (`make decks-layout drc-extra antenna-strict`) on a copy of
the layout. On the release 2.0 layout (ECO layout of commit 2d985ec, the
same DEF and GDS as the signed-off one): the extra rules 0 markers (sign-off's drc check alone with
`extra_rules = true`, PASS, 8,227 s beside other runs),
and the stricter antenna deck 0 markers in about 15 minutes. On release
1.0 (the layouts of commits 5cdf17b and 326dafb, 2026-12-23): 0 markers on
each deck, and 12 on the antenna deck's planted case. See "Full decks" in
runs/. The kit's density rules were not run; the layout has no metal fill.

## RTL freeze

The RTL of release 1.0 was frozen at commit 00eee8f. The RTL of release 2.0
is frozen at commit d9a768c (packed register arrays, for sign-off's rtl
check), the RTL of its first whole sign-off that found no RTL fault. After
it, an RTL change needs a reason from a report, a review or a failing test,
named in its commit message. Three changes came after the freeze:

| commit | change | reason |
|---|---|---|
| e451be6 | the AXI master counts a write grant a cycle after the grant, and its block at 63 and the abort count the grant on its way | the setup miss of -6.7 ps at `wr_count_q[1][5]` in the recording sign-off of commit 5c55dd0 (review row J4) |
| ca14582 | the TX buffer drops `frame_ready` in the cycle that the last pair of a FIS leaves it | the failing `abandon` tests of the link and TX buffer unit benches |
| c5fb754 | the reset bypass of each reset synchronizer is a kit multiplexer cell | the crossings check of a trial sign-off, which found `core_rst_n` reaching clock gates around the synchronizer |

## Documents

The specification is the plan with the interface specification beside it,
both in doc/. The plan gives the units, memories, clocking, floorplan and
every derived size and margin; the interface specification gives what is
seen at the ports and registers. The microarchitecture note fixes the
interfaces between units, the integration notes and the two port interface
sheets serve the SoC team, the design review table keeps the faults found in
the plan, and the model note says what the Murphi models check. runs/ holds
the table of runs and a record of each run that decided something.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, then synthesis and the flow through placement, the floorplan check,
the equivalence of the placed netlist with the RTL, and the early sign-off
of the placed design. It needs no HOME and installs nothing beyond the
machine's tools.

| target | what it does |
|---|---|
| `make lint` | Verilator lint of the whole RTL |
| `make bench` | the eleven testbench runs, outside the sign-off command, with the workload goals; `make bench-jitter` with random synchronizer delay |
| `make synth`, `make place` | synthesis, and the flow through placement |
| `make final` | the flow on to the routed, filled layout and its GDS |
| `make eco` | final timing of the balanced, routed layout, then the ECO by analysis in two rounds, the second on the extracted result of the first (each a no-op when nothing violates); the layout of the next new release |
| `make eco-case` | the ECO on a copy with a planted downsized driver |
| `make views`, `make check-views` | the hand-off views, and their comparison with flat timing |
| `make correlation` | the flow's final timing against the last whole sign-off run, endpoint by endpoint |
| `make clock-figures` | trunk, port branches and SRAM early branches of the ECO layout |
| `make check-floorplan` | the placed design against the outline, floorplan and scan targets |
| `make eq` | equivalence of the placed netlist with the RTL |
| `make early` | early sign-off of the placed design |
| `make signoff` | release 2.0 rebuilt and signed off from its commit (reused when a finished build of it with the recorded DEF hash stands in build/release/2.0), then the release 2.1 ECO, its views, all project checks, the comparison with release 2.0 and the whole sign-off of release 2.1 |
| `make release-2.0` | release 2.0 rebuilt from commit b4abc96 at eight threads and signed off, and its DEF checked against runs/release_2p0_def.sha256 |
| `make eco-tx` | the release 2.1 ECO on the release 2.0 layout: TX delay cells removed, sites filled, touched nets routed with every other net held, GDS and extraction |
| `make check-tx`, `make check-tx-case` | the TX targets of release 2.1 at both corners, and the same check failing on the release 2.0 layout |
| `make compare-2.0`, `make compare-2.0-case` | the figures outside the TX paths against release 2.0 within 5 ps, and a case with one margin moved 6 ps |
| `make tx-paths` | every TX pin timed on the 2.0 layout, the edited layout and the 2.1 layout, into runs/tx_pins.tsv |
| `make gds-xor GDS_A=.. GDS_B=.. XOR_DIR=..`, `make gds-xor-case GDS_A=.. XOR_DIR=..` | layer-by-layer XOR of two GDS files, and a copy with one Metal2 shape moved that must fail |
| `make tx-pictures` | port 1's TX pins and cells on the 2.0 and 2.1 layouts, in runs/ |
| `make gating-report`, `make constant-registers` | the share of registers behind a gate and the ungated enable groups; the constant registers against their reasons; each has a `-case` target |
| `make spares-case` | a spare setting that leaves a port's strip without a group, which must stop placement |
| `make release-1.0`, `make release-1.1`, `make release-1.2` | an earlier release rebuilt and signed off from its own commit, in build/release/ |
| `make -j2 ofs-mutants`, `make -j2 sclo-mutants` | the listed mutants of the OFS and SCLO logic, each of which the overflow run, or the sclo or registers run, must fail; the `-case` targets show an unchanged mutant surviving |
| `make scan-sim`, `make xcheck`, `make check-clocks`, `make interface-sheets` | the project's own checks, one at a time, on the sign-off layout of release 2.1 and its extracted parasitics unless a make variable names another; each has a `-case` target and a `[[fault]]` entry |
| `make scan-sim-mutant` | the shift simulation of the stitched netlist with one clock gate's test enable inverted, which must break a chain |
| `make unit` | the link, TX buffer, transport and AXI unit benches; `make unit-link`, `make unit-tx-buffer`, `make unit-transport` and `make unit-axi` run one each |
| `make -j2 unit-mutants` | the survivors of the sign-off draw and a planted fault for each check of the TX buffer bench, as listed mutants that their unit bench must fail; `unit-mutants-case` shows an unchanged mutant surviving |
| `make drc-extra`, `make antenna-strict` | the full decks, by hand, on a copy of the layout |
| `make placement-picture`, `make picture` | the placement and routed pictures in runs/ |
| `make model`, `make model-faults` | the Murphi models and their planted faults (outside CI; needs Debian's rumur) |

## Tools

The project needs the machine's sign-off command, `signoff`, which is its
sign-off. The configuration of release 2.1 is `signoff/mansard_ahci_tx.toml`,
and `signoff/mansard_ahci.toml` is that of main's own flow, which CI runs;
both include the locked limits `signoff/mansard_ahci.limits.toml`. The
GDS comparison uses KLayout's Python module through `$PYTHON_EXE`. Synthesis, layout,
simulation and equivalence run through the tool layer in tools/, whose
README gives each tool's version and the step it runs. The flow uses
OpenROAD-flow-scripts from `$FLOW_HOME` and the IHP SG13G2 kit from
`$PDK_ROOT`; Verilator builds the testbench and KLayout draws the picture.

## Open items

- Clock trees: the third attempt of each clock target was not run, since
  both were met by their second (core_clk: clock nets on named layers with
  their resistance in the tree's estimate; phy_txclk: a new stack order or
  macro orientation). The estimate error of the tree stage was measured on
  the baseline layout only (-0.019 to +0.260 ns per gated branch); the
  balancing stage corrects the routed arrivals and does not remove it. The
  phy_txclk launch registers stay at 0.92 ns, below the 0.95 to 1.0 ns of
  the plan's first budget, since the rest of the domain ends within
  0.36 ns of them ("Release 2.0: closure of setup and core_clk skew").
- Release 2.1: the static IR drop (0.14708%) is 0.005 points above
  release 2.0's (0.14175%), against the release's goal of no rise; it
  stands in tb/pending. The TX pin loads are now driven by the output
  buffers, on port 1's row at y 64.26 um, where the worst node drops
  64 uV more; total power fell. Meeting the goal would need a cell moved,
  which this ECO excludes.
- Release 2.1: port 0's worst TX pin (`p0_tx_data[15]`) gained 0.66 ns
  against 0.71 to 0.89 ns elsewhere, since its register now drives the long
  wire to its output buffer. Two scan data inputs fed from TX launch
  registers lost about 0.3 ns of hold at the fast corner with the removed
  cells (0.113 and 0.174 ns left).
- Release 2.1: the configuration's shift-mode TX entry names no reference,
  since the sign-off command's lock check refuses `against` outside the
  locked file; the budget counts from the forwarded clock's pin as its
  clock is generated there.
- The realigner is not held by a region: four regions cost the layout
  ("Release 2.0: layout" in runs/), and the plan leaves the item open.
- The bench runs took 133 s together in sign-off's bench check of the
  release 2.1 recording run, and 127 s in that of release 2.0, with the
  extra-rule DRC running beside it (103 s in an earlier run), against the
  40 s that it asks for. They simulate 3.4 times slower than those of release
  1.2, and about 60% of the time goes to Verilator's scheduling of the 394
  gated clocks. No change outside the locked bench that keeps the RTL's
  behaviour brings them within budget ("Release 2.0: tests for the mutant
  survivors" in runs/). Gate simulation and the mutant check are slowed (CI about
  10 min).
- Seven mutants of the sign-off draw survive the locked bench (13, 14, 22
  and 32 of the whole draw, 96, 101 and 102 of the control draw). Each is
  caught by a unit bench as a listed mutant (`make unit-mutants`), and the
  inverted test enable of a clock gate also breaks a chain in the shift
  simulation of the netlist (`make scan-sim-mutant`). Sign-off runs only
  the locked bench, so its draw still counts them.
- Not run on releases 2.0 and 2.1: the kit's density rules (the layout has
  no metal fill), and the full decks on the 2.1 layout (see "Full decks").
- Spare groups: 42 groups in all four clock domains on the final layout.

Earlier releases:

- Known test weaknesses: three mutants survive at the pins (an idle TX-bank
  enable, a clock gate's test enable and a frame-result branch in link
  control); the link unit testbench checks each but sign-off does not run
  it. Random synchronizer delay runs only in the testbench's own jitter
  targets, and a surviving peer-request mutant of the reset handshake was
  not identified.
- The kit's density rules were not run; the layout has no metal fill.
- Release 1.1: the router moved the wiring of 172 nets that the ECO did not
  reroute, listed in runs/eco_ofs_moved_nets.txt, and the held-net method
  that would keep them was not used in that release. Its record counted 12
  core_clk leaves, one level-8 core_clk net and 8 scan_en nets among them,
  and no net of a PHY clock. The held-wiring check of release 1.2, which
  classes nets more widely, finds among them 13 clock nets, 10 scan_en nets
  (two more with generic names), 6 reset-tree nets and 17 PHY-domain data
  nets (nets with a pin on PHY-clocked logic, such as link control
  registers of port 1 and two synchronizer first stages). No timing or
  sheet figure moved by more than 5 ps. The spare flops raised the core_clk
  skew to 0.595 ns, 5 ps inside its limit. In release 1.1, 92 registers
  keep a tied-low D and 123 more a constant next state (is_q[24] and
  ie_q[24] of both ports now serve).
- The same-cycle meeting of an overflow with a write of 1 to OFS is now
  tested (the ofs_same_cycle run of release 1.2): on the RTL of release 1.1
  and of release 1.2, on both ports, the set wins and OFS reads 1, as
  specified. So release 1.1 has no miss there.
- Release 1.2: the outcomes of CLO against a PIO Setup FIS, the end of PIO
  data-in, a Set Device Bits FIS, a COMRESET and GHC.HR in the same cycle
  are specified from the RTL and not tested; the sclo run tests CLO against
  a Register D2H FIS, COMINIT and a command issue. Its COMINIT case needs
  up to 12 trials to meet the cycle, and fails when none does. The bench
  runs of release 1.2 take about 40 s together, at the budget that the
  sign-off command asks for. Two listed mutants of the new logic
  (`cap_sclo_stuck0` and `cap_release_1p1`) behave alike. The per-layer GDS
  comparison reports the changed layers and does not judge them; sign-off's
  frozen check holds the layers from Via3 up.
