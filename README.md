# Mansard-AHCI

Mansard-AHCI is a two-port SATA 3 Gb/s AHCI 1.3 host controller with
native command queuing, built as one flat block in IHP SG13G2 at a
150 MHz core clock. Each port has its own link and transport layers, RX and
TX buffers in two-port SRAMs and a tag-context SRAM. A shared command
engine, per-port PRD walkers, a realigner and a 64-bit AXI4 master move
commands, received FIS and data between the ports and memory. Software sees
the AHCI registers through a request/acknowledge register port.

![layout](runs/layout.png)

**Status: release 2.0 (commit b4abc96) is signed off.** `make signoff
SIGNOFF_ARGS=--record` on commit c09b42e gave SIGNOFF PASS with 31 checks
and every project check passing ("Release 2.0: sign-off" in runs/), and
wrote runs/signoff.csv in commit b4abc96. See "Release 2.0 sign-off" below
for the `--release` run and the rebuild from a clean clone. Release 1.2
(commit 2b6a1dc) is the previous signed-off release and is rebuilt from its
commit.

## Releases

| release | commit | what it changed | rebuilt by |
|---|---|---|---|
| 1.0 | 879811d | first signed-off layout | `make release-1.0` |
| 1.1 | f667c38 | PxIS.OFS and PxIE.OFE, a functional ECO on the 1.0 layout | `make release-1.1` |
| 1.2 | 2b6a1dc | CAP.SCLO, a metal-only ECO on the 1.1 layout | `make release-1.2` |
| 2.0 | b4abc96 | clock gating throughout, constant registers removed, a new layout, balanced clock trees | `make signoff` on main |

`make release-N` clones this repository into build/release/N, checks out
the release's commit there and runs that commit's `make signoff`, which
rebuilds the release and every release it was built on, with its project
checks and its sign-off. No locked files lie beside such a checkout, so the
sign-off command finds its lock check not applicable there; the lock check
applies to main only. `make release-1.2` ran once in this form: releases
1.0, 1.1 and 1.2 gave SIGNOFF PASS (31, 32 and 32 checks, lock not
applicable), exit 0, about 125 minutes ("Power of release 1.2" in runs/).
The release notes of every release are in doc/release_notes.rst.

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

The release 2.0 column comes from `make signoff SIGNOFF_ARGS=--record` on
commit c09b42e ("Release 2.0: sign-off" in runs/), with the flow's figures
and the project checks of that run and the clock figures of "Release 2.0:
closure of setup and core_clk skew"; the release 1.2 column from its
recording run and the clean-clone run of 2b6a1dc ("Sign-off of release
1.2", "Power of release 1.2"). Figures of the SRAMs rest on the kit's
Liberty views.

| target | limit | release 1.2 | release 2.0 | status 2.0 |
|---|---|---|---|---|
| power on the workload | at most 102.38 mW (2.0 goal) | 113.76 mW | 51.85 mW | met |
| clock, sequential power | recorded | 28.96, 70.77 mW | 18.01, 20.51 mW | |
| registers behind a clock gate | gating throughout | 576 of 12,004 (4.8%) | 9,739 of 11,808 flops (82.5%), 394 gates and 138 copies | met (gating report) |
| constant registers | only those with a reason | 220 (215 without one) | 7, each listed | met |
| synthesized cells, registers | about 31,000 cells (estimate), ceiling 62,000 | 59,020, 12,004 | 38,760, 11,769 | ceiling met |
| die area | at most 4,355,000 um2; 2.0 goal 4,119,487 | 4,354,845 um2 | 4,119,486 um2 (3,515.52 x 1,171.80 um) | met |
| starting utilization, placed before the tree | 52% | 53.2% | 52.0% | met |
| func setup at the slow corner | WNS >= 0 | +0.041 ns | +0.086 ns | met |
| hold, every mode and corner | >= 0 | +0.074 ns | +0.067 ns | met |
| RX and TX port margins, both ports, both corners | positive | all positive | all positive; worst TX setup 0.389 ns (port 1, slow) | met |
| arrival spread at the port registers | 150 ps | 5 ps | 7 ps | met |
| insertion to the port registers, slow | 1.0 ns | 0.93 ns TX | 0.925 ns TX, 0.826 ns RX | met |
| insertion to all other flops and macros | 3.0 ns | 2.07 ns | 2.40 ns | met |
| skew within each domain, slow | 0.6 ns | 0.595 ns core_clk | core_clk 0.453, phy_txclk 0.360, rxclk 0.471 and 0.473 ns | met |
| port registers near their domain's mean (sign-off clocks) | 0.5 ns | met | worst 0.362 ns (p1_rxclk); phy_txclk 0.241 ns | met |
| static IR drop per rail | 3% | 0.13% | 0.14% | met |
| data_mbps, host_hold_dwords, tag_switch_cycles | >= 290, 0, <= 8 | 296.3, 0, 2 | 296.3, 0, 2 | met |
| line and branch coverage | 90% | met | 98.5%, 98.0% | met |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | 26 of 30 (86.7%), 17 of 20 | met |
| DRC, LVS | no marker | clean | clean | met |
| bench time in sign-off | 40 s (the sign-off command's budget) | about 40 s | 127 s | missed, listed |

runs/signoff.csv holds the main figures that the recording run wrote; its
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
| `make eco` | final timing of the balanced, routed layout, then the ECO by analysis in two rounds, the second on the extracted result of the first (each a no-op when nothing violates), which sign-off reads |
| `make eco-case` | the ECO on a copy with a planted downsized driver |
| `make views`, `make check-views` | the hand-off views, and their comparison with flat timing |
| `make correlation` | the flow's final timing against the last whole sign-off run, endpoint by endpoint |
| `make clock-figures` | trunk, port branches and SRAM early branches of the ECO layout |
| `make check-floorplan` | the placed design against the outline, floorplan and scan targets |
| `make eq` | equivalence of the placed netlist with the RTL |
| `make early` | early sign-off of the placed design |
| `make signoff` | release 2.0 from a clean checkout to GDS, with its views, all project checks and the whole sign-off |
| `make gating-report`, `make constant-registers` | the share of registers behind a gate and the ungated enable groups; the constant registers against their reasons; each has a `-case` target |
| `make spares-case` | a spare setting that leaves a port's strip without a group, which must stop placement |
| `make release-1.0`, `make release-1.1`, `make release-1.2` | an earlier release rebuilt and signed off from its own commit, in build/release/ |
| `make -j2 ofs-mutants`, `make -j2 sclo-mutants` | the listed mutants of the OFS and SCLO logic, each of which the overflow run, or the sclo or registers run, must fail; the `-case` targets show an unchanged mutant surviving |
| `make scan-sim`, `make xcheck`, `make check-clocks`, `make interface-sheets` | the project's own checks, one at a time; each has a `-case` target and a `[[fault]]` entry |
| `make scan-sim-mutant` | the shift simulation of the stitched netlist with one clock gate's test enable inverted, which must break a chain |
| `make unit` | the link, TX buffer, transport and AXI unit benches; `make unit-link`, `make unit-tx-buffer`, `make unit-transport` and `make unit-axi` run one each |
| `make -j2 unit-mutants` | the survivors of the sign-off draw and a planted fault for each check of the TX buffer bench, as listed mutants that their unit bench must fail; `unit-mutants-case` shows an unchanged mutant surviving |
| `make drc-extra`, `make antenna-strict` | the full decks, by hand, on a copy of the layout |
| `make placement-picture`, `make picture` | the placement and routed pictures in runs/ |
| `make model`, `make model-faults` | the Murphi models and their planted faults (outside CI; needs Debian's rumur) |

## Tools

The project needs the machine's sign-off command, `signoff`, which is its
sign-off; the configuration is `signoff/mansard_ahci.toml`, which includes
the locked limits `signoff/mansard_ahci.limits.toml`. Synthesis, layout,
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
- `make check-clocks` without arguments reads the flow's routed layout
  before the balancing stage and the ECO, which fails on core_clk
  (0.648 ns); sign-off and `make signoff` run it on the ECO layout, as the
  configuration names it.
- The realigner is not held by a region: four regions cost the layout
  ("Release 2.0: layout" in runs/), and the plan leaves the item open.
- The bench runs took 127 s together in sign-off's bench check of the
  recording run, with the extra-rule DRC running beside it (103 s in an
  earlier run), against the 40 s that it asks for. They simulate 3.4 times
  slower than those of release 1.2, and about 60% of the time goes to
  Verilator's scheduling of the 394 gated clocks. No change outside the
  locked bench that keeps the RTL's behaviour brings them within budget
  ("Release 2.0: tests for the mutant survivors" in runs/). Gate
  simulation and the mutant check are slowed (CI about 10 min).
- Seven mutants of the sign-off draw survive the locked bench (13, 14, 22
  and 32 of the whole draw, 96, 101 and 102 of the control draw). Each is
  caught by a unit bench as a listed mutant (`make unit-mutants`), and the
  inverted test enable of a clock gate also breaks a chain in the shift
  simulation of the netlist (`make scan-sim-mutant`). Sign-off runs only
  the locked bench, so its draw still counts them.
- The TX outputs carry about 1 ns of delay cells at the slow corner, sized
  by hold repair for the shift-mode window against the domain's mean
  arrival, and shift-mode hold keeps +0.33 ns of it at the fast corner; the
  functional TX setup margin (0.389 ns) could grow by resizing them, which
  was not tried (integration notes, "Scan").
- Not run on release 2.0: the kit's density rules (the layout has no metal
  fill).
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
