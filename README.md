# Mansard-AHCI

Mansard-AHCI is a two-port SATA 3 Gb/s AHCI 1.3 host controller with
native command queuing, built as one flat block in IHP SG13G2 at a
150 MHz core clock. Each port has its own link and transport layers, RX and
TX buffers in two-port SRAMs and a tag-context SRAM. A shared command
engine, per-port PRD walkers, a realigner and a 64-bit AXI4 master move
commands, received FIS and data between the ports and memory. Software sees
the AHCI registers through a request/acknowledge register port.

![layout](runs/layout.png)

**Status: main is release 2.0 in progress.** It holds one design with the
function of release 1.2, the last signed-off release. Release 2.0 gates the
clocks of the register groups throughout the RTL, removes the constant
registers and is laid out anew (plan, "Release 2.0"). The releases are
listed below with their commits; each is rebuilt from its own commit.

## Releases

| release | commit | what it changed | rebuilt by |
|---|---|---|---|
| 1.0 | 879811d | first signed-off layout | `make release-1.0` |
| 1.1 | f667c38 | PxIS.OFS and PxIE.OFE, a functional ECO on the 1.0 layout | `make release-1.1` |
| 1.2 | 2b6a1dc | CAP.SCLO, a metal-only ECO on the 1.1 layout | `make release-1.2` |

`make release-N` clones this repository into build/release/N, checks out
the release's commit there and runs that commit's `make signoff`, which
rebuilds the release and every release it was built on, with its project
checks and its sign-off. No locked files lie beside such a checkout, so the
sign-off command finds its lock check not applicable there; the lock check
applies to main only. The sections on releases 1.0 to 1.2 below describe
them as they were signed off.

![placement](runs/placement.png)

## Release 1.1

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


## Release 1.2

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

## Targets and results

Figures are from that run ("Sign-off of release 1.0" in runs/) unless the
row names another. The clock figures come from the project's clock check
and the interface margins from the two port interface sheets, both run by
`make signoff` in that run. The utilization comes from the floorplan check
of "Closure in the flow", whose placement the release rebuilt unchanged.
Figures of the SRAMs rest on the kit's Liberty views.

| target | limit | measured | status |
|---|---|---|---|
| func setup at the slow corner | WNS >= 0 at 6.666 ns | +0.040 ns | met |
| hold, every mode and corner | >= 0 | +0.074 ns (func and shift, fast) | met |
| placed setup of the trial netlist | within 5% of the period (-0.333 ns) | +0.159 ns ("First synthesis and placement") | met |
| RX and TX port budgets | positive margin at both corners | worst over ports and corners: RX setup 1.694 ns (port 1, fast, `p1_rx_data[5]`), RX hold 0.872 ns (port 0, slow, `p0_rx_data[4]`), TX setup 0.431 ns (port 0, slow, `p0_tx_data[12]`), TX hold 2.633 ns (port 1, fast, `p1_tx_data[14]`) | met |
| arrival spread at each port's RX and TX registers | 150 ps | 5 ps | met |
| insertion to the port registers | 1.0 ns | 0.93 ns TX, 0.82 ns RX, slow | met |
| insertion to all other flops and macros | 3.0 ns | 2.07 ns (core_clk, slow) | met |
| skew within each domain | 0.6 ns | 0.584 ns core_clk, 0.52 ns phy_txclk, 0.42 ns rxclk, slow | met |
| outline | 3:1, at most 4,355,000 um2 | 3,612.96 x 1,205.34 um (4,354,845 um2), fixed in the settings | met |
| starting utilization, placed before the tree | 52% | 53.2% ("Closure in the flow") | met |
| static IR drop per rail | 3% | VDD 0.12%, VSS 0.13% | met |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | met |
| size | about 31,000 cells (estimate), ceiling 62,000 planned | 59,159 synthesized, `PRD_DEPTH` 8 | ceiling met, plan corrected |
| data_mbps | >= 290 | 296.3 | met |
| host_hold_dwords | 0 | 0 | met |
| tag_switch_cycles | <= 8 | 2 | met |
| line and branch coverage | 90% | 98.1% lines, 97.6% branches | met |
| mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | met |
| DRC, LVS | no marker | 0 markers, LVS clean | met |
| flow and sign-off timing | within 25 ps on the worst 20 setup and hold endpoints | within 0.1 ps on all 160 ("Timing correlation with sign-off") | met |
| power on the workload | recorded | 113.5 mW | recorded |

runs/signoff.csv holds the main figures that the sign-off command wrote
with `--record`; its record check holds later runs to them.

## Full decks

The routine configuration keeps the kit's extra DRC rules out, as the
sign-off command does at a release of a design of over 10,000 cells. They
were run by hand (`make drc-extra`) on the release layout of commit 5cdf17b,
identical to that of 879811d, on 2026-12-23: 0 markers in 2,925 s, and
before that on the layout of commit 326dafb: 0 markers. The stricter antenna
deck (`make antenna-strict`) ran on the same two layouts on the same day:
0 markers on each, and 12 on its planted case. See "Full decks" in runs/.

## RTL freeze

The RTL is frozen at commit 00eee8f ("Issue an unknown FIS copy as soon as
the whole FIS is visible"). After it, an RTL change needs a reason from a
report, a review or a failing test, named in its commit message.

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
| `make eco` | final timing of the routed layout, then the ECO by analysis (a no-op when nothing violates), which sign-off reads |
| `make eco-case` | the ECO on a copy with a planted downsized driver |
| `make views`, `make check-views` | the hand-off views, and their comparison with flat timing |
| `make correlation` | the flow's final timing against the last whole sign-off run, endpoint by endpoint |
| `make clock-figures` | trunk, port branches and SRAM early branches of the ECO layout |
| `make check-floorplan` | the placed design against the outline, floorplan and scan targets |
| `make eq` | equivalence of the placed netlist with the RTL |
| `make early` | early sign-off of the placed design |
| `make signoff` | release 2.0 from a clean checkout to GDS, with its views, the project checks and the whole sign-off |
| `make release-1.0`, `make release-1.1`, `make release-1.2` | an earlier release rebuilt and signed off from its own commit, in build/release/ |
| `make -j2 ofs-mutants`, `make -j2 sclo-mutants` | the listed mutants of the OFS and SCLO logic, each of which the overflow run, or the sclo or registers run, must fail; the `-case` targets show an unchanged mutant surviving |
| `make scan-sim`, `make xcheck`, `make check-clocks`, `make interface-sheets` | the project's own checks, one at a time; each has a `-case` target and a `[[fault]]` entry |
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

- Releases 1.0 to 1.2 gate the clocks of six register groups only (per
  port, the link's RX primitive storage and the frame FIFO words of the RX
  and TX buffers): 576 of the 12,004 registers (4.8%) of the synthesized
  netlist of release 1.2. Every other register with an enable loads
  through a feedback multiplexer, against the requirement that clock gating
  applies throughout, and the synthesis, which keeps every register, adds no
  gate of its own. Release 2.0 fixes this in the RTL.
- The planned size was 31,000 cells; the design synthesizes to 59,159, and
  the plan was corrected to the measured size, under the ceiling of 62,000.
- The flow alone leaves 17 tag-context SRAM read endpoints (-0.114 ns) and
  25 nets over the transition limit after routing, from detours of the SRAM
  output nets; the ECO stage repairs them by analysis (25 cells).
- The core_clk domain skew is 0.584 ns at the slow corner against 0.6 ns,
  set by the SRAM early branches that the plan asks for.
- The phy_txclk trunk runs about 1,030 um, not the 600 um of the first plan,
  because the die grew with the netlist; the plan now states it as built.
- The realigner is placed along the south middle, below the tag-context
  macros, and not under the AXI pins at the north edge, where the first plan
  had it. On the DEF of the release run its 1,307 cells named `u_realigner`
  (1,140 scan flops and 167 tie cells) span x = 904 to 2,796 um and y = 34
  to 1,126 um from the die's south-west corner, with their centroid at
  (1,739, 348) um. 75% of them stand in the south third of the die and 16.5%
  in the north third. No region holds the realigner, and the placer put it
  beside the two transports, where the middle had the most room, while the
  AXI master, the PRD walkers and the register units fill the north of the
  middle. The plan now gives this placement and its reason (section "Middle
  and south band"). The layout is not changed for release 1.0, which signs
  off with it.
- Synthesis keeps registers whose next state is constant. The netlist of the
  release run has 94 registers whose D is driven by a tie-low cell and which
  reset clears, so they hold 0 in every cycle. In the placed database they
  are scan flops (93 `sg13g2_sdfrbpq_1` of 63.50 um2 and one
  `sg13g2_sdfrbpq_2` of 65.32 um2, 5,971 um2 in all). They serve no
  function, and no pattern can test a stuck-at-0 fault at their data input.
  In each port they are the unused PxIS bits (20: bits 7 to 21, 23 to 25, 28
  and 31), the unused PxSERR bits (22: bits 0 to 7, 12 to 15, 17, 18, 20,
  23, 24 and 27 to 31), the transport's `txd_space[11:10]`, the PRD walker's
  `avail_last_q[11]` and the link's `tx_launch_charisk[1]`, and in the AXI
  master `hold_valid_q[4:3]`. A further 125 registers hold 0 through the
  logic in front of them rather than a tie (219 in all, 13,916 um2): the 20
  unused PxIE bits of each port, which a write mask holds at 0, 45 bits of
  the command engine's write data, address and length, 38 bits of the
  walkers and transports, and two of the AXI master.
  `scripts/constant_flops.py` lists both sets from the synthesized netlist.
  Five registers with D tied high (the first stage of each of the four reset
  synchronizers and the AXI master's `bus_on_q`) are not among them, because
  reset clears them and they load 1 afterwards. Removing the constant
  registers is a job for a later release.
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
- Spare groups stand only among core_clk logic, none in the PHY strips or
  the port register fences, so a later change to a link layer has no spare
  cell of its own clock domain nearby (plan, "Spare cells"). Release 1.2
  used two gates of group 8; 288 of the 290 spare gates and all 29 spare
  flops are left.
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
