# Mansard-AHCI

Mansard-AHCI is a two-port SATA 3 Gb/s AHCI 1.3 host controller with
native command queuing, built as one flat block in IHP SG13G2 at a
150 MHz core clock. Each port has its own link and transport layers, RX and
TX buffers in two-port SRAMs and a tag-context SRAM. A shared command
engine, per-port PRD walkers, a realigner and a 64-bit AXI4 master move
commands, received FIS and data between the ports and memory. Software sees
the AHCI registers through a request/acknowledge register port.

![layout](runs/layout.png)

## Status

**Release 2.4 (commit 03d495a) is signed off.** `make signoff` on a
clean checkout of 03d495a, with an empty build folder and an empty HOME,
gave SIGNOFF PASS (32 checks) with every project check passing
("Release 2.4: sign-off" in runs/).

Release 2.4 mends the tag switch in the orders of FIS that testing at the
ports found still waiting in release 2.3: a Set Device Bits FIS between the
Data FIS and the next DMA Setup FIS (up to 50 cycles on the sweep), a
previous tag whose last PRD entry comes from a later PRD read (up to 218),
and a damaged DMA Setup FIS sent again right behind the Data FIS (up to 13).
Each now takes at most 2 cycles. The RX buffer's look-ahead also reads once
the Data FIS's last pair has left the macro and passes over Set Device
Bits, Register D2H and unknown FIS, the transport takes the DMA Setup's good
mark in any receive state, and the PRD walker reads the new tag's first
entry without holding back the previous tag's own PRD reads. Each case has a
phase of the tag-switch sweep that failed before the mend ("Release 2.4:
tests of the functional faults"). The release is laid out anew by the flow
at the specification's outline.

Release 2.3 (commit f860bbc), release 2.2 (commit 1ef5995), release 2.1
(commit d5fcdbb) and the compact derivative 1.0 (commit 537c477) stay
signed off, and each is rebuilt from its own commit (Releases). Release
2.1's ECO scripts (mk/tx_eco.mk, flow/tx_*.tcl,
signoff/mansard_ahci_tx.toml) stay in the tree outside the build and CI,
and run at d5fcdbb. `OUTLINE=compact` still lays out main's RTL at the
derivative's outline, but no RTL after release 2.1's has been signed off
there.

## Targets and results

Figures of release 2.4 come from `make signoff SIGNOFF_ARGS=--record` on
commit 4d1ebff and its project checks ("Release 2.4: sign-off" in runs/).
The release 2.3 column, filled only where its figure differs, comes from its
recording run on commit cefaf61 ("Release 2.3: sign-off"). The tag switch
in both columns comes from `make tag-switch-sweep` on the RTL of 05615d3
and on release 2.3's RTL ("Release 2.4: tests of the functional faults"). The compact
derivative's figures are in the release notes. SRAM figures rest on the
kit's Liberty views.

| target | limit | release 2.4 | release 2.3 | status |
|---|---|---|---|---|
| synthesized cells, registers | about 31,000 cells (estimate), ceiling 62,000 | 41,942, 12,390 | 41,445, 12,319 | ceiling met |
| die area | at most 4,355,000 um2 | 4,119,486 um2 (3,515.52 x 1,171.80 um) | | met |
| starting utilization, placed before the tree | 52% | 53.7% | 53.5% | met (within the floorplan check's 2 points) |
| func setup at the slow corner | WNS >= 0 | +0.262 ns | +0.028 ns | met |
| hold, every mode and corner | >= 0 | +0.076 ns | +0.066 ns | met |
| TX window, func and shift mode | [-1.0, 1.5] ns at the pin against the forwarded clock | sdc and slack checks pass | | met |
| TX setup margin, slow | the plan's derivation at 150 ps spread on release 2.1: 1.010 ns port 0, 1.088 ns port 1 | 1.218, 1.215 ns | 1.211, 1.224 ns | met |
| TX hold margin, slow and fast | positive | 2.494, 2.369 ns | 2.491, 2.365 ns | met |
| cells between TX launch register and pin | the output buffer | the output buffer (and the inverter of `tx_elecidle`) | | met |
| RX port margins, both ports and corners | positive | all positive | | met |
| arrival spread at the port registers | 150 ps | 3 ps | | met |
| insertion to the port registers, slow | 1.0 ns | 0.929 ns TX, 0.831 ns RX | 0.944 ns TX, 0.826 ns RX | met |
| insertion to all other flops and macros | 3.0 ns | 2.11 ns | 2.07 ns | met |
| skew within each domain, slow | 0.6 ns | core_clk 0.374, phy_txclk 0.434, rxclk 0.279 and 0.324 ns | core_clk 0.548, phy_txclk 0.452, rxclk 0.561 and 0.264 ns | met |
| port registers near their domain's mean | 0.5 ns | sign-off port skew 0.287 ns | 0.418 ns | met |
| power on the workload | sign-off goal at most 102.38 mW | 56.41 mW | 55.77 mW | met |
| static IR drop | 3% | 0.1646% | 0.2085% | met |
| data_mbps, host_hold_dwords, tag_switch_cycles | >= 290, 0, <= 8 | 296.3, 0, 2 | | met |
| tag switch, every case of the sweep | 8 cycles without contention | -1 to 2 cycles at gaps of 0 to 44 dwords after a 512-byte Data FIS; at most 2 in every further case, a Set Device Bits FIS between, nine PRD entries and a damaged DMA Setup sent again included | up to 50, 218 and 13 cycles in those three cases | met |
| line and branch coverage | 90% | 97.9%, 97.2% (96.5%, 95.4% by the locked bench alone) | 97.4%, 96.2% | met |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30 (90%), 14 of 20 (70%) with the system bench | | met |
| DRC, LVS | no marker | clean | | met |
| extra DRC rules, strict antenna deck | no marker | extra rules not run; strict antenna 0 markers | extra rules not finished | antenna met; extra rules not judged, listed |
| bench time in sign-off | 40 s | 157 s | 101 s | missed, listed |

## Releases

| release | commit | what it changed | rebuilt by |
|---|---|---|---|
| 1.0 | 879811d | first signed-off layout | `make release-1.0` |
| 1.1 | f667c38 | PxIS.OFS and PxIE.OFE, a functional ECO on the 1.0 layout | `make release-1.1` |
| 1.2 | 2b6a1dc | CAP.SCLO, a metal-only ECO on the 1.1 layout | `make release-1.2` |
| 2.0 | b4abc96 | clock gating throughout, constant registers removed, a new layout, balanced clock trees | `make release-2.0` |
| 2.1 | d5fcdbb | TX pins held to the forwarded clock in shift mode too, TX delay cells removed by an ECO on the 2.0 layout | `make release-2.1` |
| compact 1.0 | 537c477 | release 2.1's design laid out anew in a 3:1 outline of 3,288,941 um2 for a smaller SoC site | `make release-compact-1.0` |
| 2.2 | 1ef5995 | seventeen functional faults mended (one in part), a new layout at the specification's outline | `make release-2.2` |
| 2.3 | f860bbc | the tag switch after a short Data FIS and the cut-FIS copy mended, a new layout at the specification's outline | `make release-2.3` |
| 2.4 | 03d495a | the tag switch mended behind other device FIS, behind a tail that waits for a later PRD read and after a damaged DMA Setup sent again, a new layout at the specification's outline | `make signoff` |

`make release-N` rebuilds a release from its own commit in build/release/N
by that commit's `make signoff` (`make signoff-compact` for the compact
derivative); `make release-2.0`, `release-2.1`, `release-2.2`,
`release-2.3` and `release-compact-1.0` also check the DEF against its
recorded SHA-256 in runs/. None of these rebuilds was run for release
2.4. The release notes
give each release's changes, figures and sign-off runs, and runs/ holds a
record of each run that decided something ("Runs"). The plan in doc/ is the
specification.

## RTL freeze

The RTL is frozen at commit d9a768c. After it, an RTL change needs a reason
from a report, a review or a failing test, named in its commit message.

| commit | change | reason |
|---|---|---|
| e451be6 | the AXI master counts a write grant a cycle after the grant | the setup miss of -6.7 ps at `wr_count_q[1][5]` in the recording sign-off of commit 5c55dd0 |
| ca14582 | the TX buffer drops `frame_ready` in the cycle that the last pair of a FIS leaves it | the failing `abandon` tests of the link and TX buffer unit benches |
| c5fb754 | the reset bypass of each reset synchronizer is a kit multiplexer cell | sign-off's crossings check, which found `core_rst_n` reaching clock gates around the synchronizer |
| e440295 | PIO Setup blocks end in FIS order | the regs bench's `pio_in_error_copies_late`, `pio_out_copies_late` and `pio_interrupt_first_block` |
| 7a3856f, 963b64b, ee54227, 8a7bdd5 | a context lasts while its tag is in PxCI or PxSACT, every non-queued command has one, a data request or PIO Setup FIS with no command is reported and not acted on | the transport bench's `data_after_completion`, `empty_table`, `request_without_command` and `pio_setup_without_command` |
| 0c7ef07, be09695 | the RX buffer takes no frame while its crossing is down and the port records link loss; the crossing handshake answers two cycles after the clear | the link bench's `rx_reset_core_stopped` and `core_reset_link_clocks_stopped` (jitter model), the regs bench's `crossing_down_link_up` |
| 9eccb35, 55249a1, 280bb47 | no command FIS goes out between a device's request for write data and that Data FIS | the transport bench's `write_data_before_command`, `command_behind_link_frame`, `command_withdrawn_for_data`, the link bench's `collision_hold` and `withdraw` |
| 3126cc6, dedc5f8, 1a2f8be, b707c18 | received FIS are copied and judged after their verdict, a failed host Data FIS sets ERR.T and INFS in every transmit state | the transport bench's `dropped_fis_not_copied`, `errors_after_verdict` and `data_fis_failures`; the clock gating report's elaboration |
| 3bf92e8, 71fde1b, ce22a7b, 6d5e768 | a flush ends a discard during a restart, HOLD while full wins over HOLDA, a COMINIT ends an open frame, ALIGN only in pairs after a restart | the link bench's `restart_flush`, `hold_full`, `cominit_frame` and `align_pairs` |
| 293c980 | a received FIS with no dwords of its own has no type and is dropped | the transport bench's cut-FIS sections (`cut_fis_cases.svh`) |
| 3cee60d, 7947efe | a DMA Setup FIS behind an undrained Data FIS has its context read early, past further Data FIS and bad FIS, and the walker reads the new tag's first PRD entry ahead | `make tag-switch-sweep` (78 cycles), its bad-CRC and short-last-Data-FIS phases (40 and 58 cycles) |
| 1aa219d | `ctx_next` stays up until the offer | the transport bench's look-ahead sections |
| 8b815fe | the read-ahead entry is kept in the walker's PRD FIFO, and its address comes from the context | the floorplan check's utilization 0.542 in the recording sign-off of bb9ab5b |
| 66a99f9 | the look-ahead also reads after the head's EOF pair and passes over Set Device Bits, Register D2H and unknown FIS, the transport takes the early mark in any receive state, and the walker's read-ahead no longer holds back the previous tag's PRD reads | `make tag-switch-sweep` phases `set_bits_between`, `nine_entries` and `bad_crc_copy` on release 2.3's RTL (50, 218 and 13 cycles) |
| 05615d3 | `ahead_before_q` loads on a clock gate of its own | the clock gating check of the recording sign-off of f87e6d3 |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks (the system testbench counted as an extra bench), the unit
testbenches, the tag-switch sweep, then synthesis and the flow through placement, the floorplan
check, equivalence of the placed netlist with the RTL and the early
sign-off, at the specification's outline and then at the compact
derivative's, whose outline case must stop a floorplan over its area goal.
It needs no HOME and installs nothing beyond the machine's tools.

| target | what it does |
|---|---|
| `make signoff` | release 2.4 from synthesis to its ECO layout, its views, every project check and its sign-off |
| `make release-2.3`, `make release-2.2`, `make release-2.1`, `make release-compact-1.0` | releases 2.3, 2.2 and 2.1 and the compact derivative 1.0 rebuilt and signed off from their commits |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) of release 2.4 |
| `make bench`, `make unit`, `make lint` | the testbench runs with the workload goals, the unit benches, and lint |
| `make tag-switch-sweep` | the tag switch after a 512-byte Data FIS at gaps of 0 to 44 dwords, and ten phases of further cases; it fails when any switch is over 8 cycles |
| `make bench-jitter`, `make unit-mutants` | the bench and link unit bench with the synchronizer delay model, and the unit benches' listed mutants |
| `make synth`, `make place`, `make final`, `make eco` | the flow's stages |
| `make scan-sim`, `make xcheck`, `make check-clocks`, `make interface-sheets`, `make check-views`, `make check-tx` | the project checks, one at a time, on the release 2.4 layout; each has a `-case` target or a `[[fault]]` entry |
| `make decks-layout drc-extra antenna-strict` | the full decks on a copy of the release 2.4 layout; `make gds-xor` compares two GDS files by layer |
| `make OUTLINE=compact ...` | the same targets at the compact derivative's outline, under build/compact |

## Tools

The project needs the machine's sign-off command, `signoff`. Release 2.4's
configuration is `signoff/mansard_ahci.toml`, the compact derivative's
`signoff/mansard_ahci_compact.toml`, and release 2.1's
`signoff/mansard_ahci_tx.toml`, which runs at its own commit. Each includes
the specification's limits, the derivative's in its own locked copy with
the smaller outline goal. Synthesis, layout, simulation and equivalence run
through the tool layer in tools/, whose README gives each tool's version
and step. The flow uses OpenROAD-flow-scripts (`$FLOW_HOME`) and the IHP
SG13G2 kit (`$PDK_ROOT`); Verilator builds the testbenches, and KLayout
(`$PYTHON_EXE`) draws the pictures and compares GDS files.

## Open items

- Mutants that survive both benches: 13, 14 and 28 of the draw over all
  modules and 91, 97, 98, 104, 105 and 106 of the control draw, which sits
  at its 70% bar. 97 is the transport bench's listed mutant
  `ctx_next_payload_fifo_inverted`, and 98, 105 and 106 are caught by
  listed unit mutants (`make unit-mutants`, 14 of 14), which sign-off does
  not run. 91 takes the walker's branch for a context taken with its
  read-ahead entry also for one taken without it, which leaves the FIFO
  empty either way; 104 inverts a term of the transport's hold of a command
  FIS for a DMA Setup being parsed, which the hold on any FIS in the
  receive path also covers. No proof was run for 91 or 104.
- A `--release` run counts only the locked bench, which catches fewer
  mutants than the limits ask; none was made for release 2.4.
- Weaknesses found while mending, not mended: a DMA Setup or Data FIS
  between a command's completing FIS and the clear of its PxCI or PxSACT
  bit is still accepted; a PIO Setup FIS while an NCQ context is current is
  acted on ("Release 2.2: tests of the functional faults"). A PIO Setup or
  DMA Activate FIS between a Data FIS and the next DMA Setup FIS stops the
  look-ahead and drops a held context, so that DMA Setup FIS is acted on in
  order ("Release 2.4: tests of the functional faults").
- The bench runs took 157 s in the release 2.4 recording run, which shared
  the machine with a second sign-off run, against the 40 s that the bench
  check asks for, mostly in Verilator's scheduling of the gated clocks.
- Workload power is 56.41 mW, 1.1% over release 2.3's 55.77 mW and 6.6%
  over release 2.2's 52.92 mW; clock power is 22.05 mW. The sign-off goal is
  the gated design's 102.38 mW.
- The realigner is not held by a region: four regions cost the layout
  ("Release 2.0: layout" in runs/).
- The kit's extra DRC rules were not run on release 2.4's layout and had
  not finished on release 2.3's; the strict antenna deck found 0 markers
  on release 2.4's ("Full decks").
- The kit's density rules were not run on any layout; none has metal fill.
- Random synchronizer delay runs only in the jitter targets (`make
  bench-jitter`, the link unit bench with `SYNC_JITTER=1`). Some same-cycle
  outcomes of CLO are specified from the RTL and not tested (a PIO Setup
  FIS, the end of PIO data-in, a Set Device Bits FIS, COMRESET and GHC.HR).
- The transport unit bench's RX model does not model `rx_next_skip`; the
  look-ahead's pass-over is tested at the block's ports by the tag-switch
  sweep only.
- CI places main's RTL at the compact derivative's outline with
  utilization 0.678, 0.002 inside the floorplan check's band (0.66 and
  two points); the derivative has not been laid out with RTL after release
  2.1's.
- The compact derivative 1.0 keeps its own open items (release notes).
