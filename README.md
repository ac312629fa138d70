# Mansard-AHCI

Mansard-AHCI is a two-port SATA 3 Gb/s AHCI 1.3 host controller with
native command queuing, built as one flat block in IHP SG13G2 at a
150 MHz core clock. Each port has its own link and transport layers, RX and
TX buffers in two-port SRAMs and a tag-context SRAM. A shared command
engine, per-port PRD walkers, a realigner and a 64-bit AXI4 master move
commands, received FIS and data between the ports and memory. Software sees
the AHCI registers through a request/acknowledge register port.

![layout](runs/layout.png)

**Status: signed off at the block level.** `make signoff` on commit
326dafb rebuilt the layout from the frozen RTL, ECO included, and the
sign-off command gave SIGNOFF PASS (30 checks passed; frozen, rebuilt,
levels and faults not applicable). The project's own checks passed in the
same run: scan shift on all 12 chains, no unknown control output after
reset, the clock targets at both corners, and both interface sheets. The
kit's extra DRC rules were left out, as the sign-off command does at a
release of a design of over 10,000 cells. Open items and known weaknesses
are listed at the end.

## Targets and results

Figures are from the whole sign-off of the ECO layout ("ECO and sign-off
pass" in runs/, repeated by the `make signoff` run named above within 2%
of the same figures), unless the row names another run. The clock
figures come from the project's clock check, the interface margins from the
two port interface sheets, and the utilization from the floorplan check,
each run on the same layout. Figures of the SRAMs rest on the kit's Liberty
views.

| target | limit | measured | status |
|---|---|---|---|
| func setup at the slow corner | WNS >= 0 at 6.666 ns | +0.178 ns | met |
| hold, every mode and corner | >= 0 | +0.072 ns (shift, fast); func +0.075 ns (fast) | met |
| placed setup of the trial netlist | within 5% of the period (-0.333 ns) | +0.159 ns ("First synthesis and placement") | met |
| RX and TX port budgets | positive margin at both corners | worst over ports and corners: RX setup 1.69 ns, RX hold 0.87 ns, TX setup 0.97 ns, TX hold 2.45 ns | met |
| arrival spread at each port's RX and TX registers | 150 ps | 1 ps | met |
| insertion to the port registers | 1.0 ns | 0.89 ns TX, 0.82 ns RX, slow | met |
| insertion to all other flops and macros | 3.0 ns | 1.68 ns (core_clk, slow) | met |
| skew within each domain | 0.6 ns | 0.53 ns core_clk, 0.49 ns phy_txclk, 0.41 ns rxclk, slow | met |
| outline | 3:1 | 3,612.96 x 1,205.34 um (4,354,845 um2) | met |
| starting utilization, placed before the tree | 52% | 52.6% | met |
| static IR drop per rail | 3% | VDD 0.14%, VSS 0.11% | met |
| signal layers | Metal1 to Metal5 | Metal2 to Metal5 | met |
| size | about 31,000 cells (estimate), ceiling 62,000 planned | 58,944 synthesized, `PRD_DEPTH` 8 | ceiling met, plan corrected |
| data_mbps | >= 290 | 296.3 | met |
| host_hold_dwords | 0 | 0 | met |
| tag_switch_cycles | <= 8 | 2 | met |
| line and branch coverage | 90% | 98.1% lines, 97.5% branches | met |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | met |
| DRC, LVS | no marker | 0 markers, LVS clean | met |
| power on the workload | recorded | 112.8 mW | recorded |

runs/signoff.csv holds the main figures that the sign-off command wrote
with `--record`; its record check holds later runs to them.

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
| `make bench` | the seven testbench runs, outside the sign-off command |
| `make synth`, `make place` | synthesis, and the flow through placement |
| `make final` | the flow on to the routed, filled layout and its GDS |
| `make eco` | the scripted timing ECO on the routed layout, which sign-off reads |
| `make views` | the hand-off views: GDS, LEF, Liberty per corner and mode, netlist, SPEF, SDC |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make eq` | equivalence of the placed netlist with the RTL |
| `make early` | early sign-off of the placed design |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off, and the scan shift, reset-X and clock checks |
| `make scan-sim`, `make xcheck`, `make check-clocks`, `make interface-sheets` | the project's own checks, one at a time |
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

- The planned size was 31,000 cells; the design synthesizes to 58,944, and
  the plan was corrected to the measured size, which stays under the
  ceiling of 62,000.
- The phy_txclk trunk runs about 1,030 um to each port's TX branch, not the
  planned 600 um, because the PHY pins sit at the inner end of each column;
  the launch registers still see 0.89 ns of insertion.
- The SRAM early clock branches do not all land 0.2 to 0.4 ns ahead of
  their domain's registers; every domain still meets its 0.6 ns skew.
- The kit's extra DRC rules and the stricter antenna deck were not run.
- The hand-off timing views leave out path exceptions with -through or -to
  and were not compared with sign-off timing.
- Known test weaknesses: the testbench cannot vary a synchronizer's delay
  bit by bit, so the rule that keeps a pad dword out of the payload is
  checked by the link unit testbench and an RTL assertion, not at the pins;
  four mutants survive (a clock gate's test enable, the reset
  synchronizer's test-mode bypass, an idle SRAM enable, and a header C-bit
  arm), and one in control logic (a frame-result branch in link control)
  that no port shows.
