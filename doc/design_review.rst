Mansard-AHCI design review
==========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Rows R1 to
R10 come from that review, N1 and N2 are findings that were not acted on,
and S1 to S5 come from a second reading of the revised plan. B1 to B7 are
faults of the plan that the build itself exposed, each of which changed the
architecture or the interface specification. Each fix is now part of the
plan, the interface specification or the microarchitecture note.

Release 1.1 adds overflow status as a functional ECO on the signed-off
release 1.0. Row 1.1 states the change with its failing case on release
1.0, and the E rows are faults that the review of the release 1.1 plan
found. Release 1.2 sets CAP.SCLO as a metal-only ECO on release 1.1. Row
1.2 states that change with its failing case on release 1.1, and the F rows
are faults found in the plan of release 1.2. Release 2.0 gates the clocks
throughout the RTL and is laid out anew. Row 2.0 states that change with its
failing case on release 1.2, the G rows are faults that the review of the
release 2.0 plan found, and H rows were found while it was built. The J
rows are faults that the review of the plan to close release 2.0's setup
and clock skew found. Release 2.1 corrects the shift-mode TX window and
removes the TX delay cells as an ECO on release 2.0, and the K rows are
faults that the review of its plan found.

The last column names the check that covers the row. Testbench runs are
named by their ``+test`` value. The unit testbenches are those of the port
link, the transport, the walker with realigner and AXI master, and the
command engine with the registers. The models are the link and tag-context
Murphi models.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A reset of one domain clears its side of a crossing asynchronously.
       With RX write pointer 300 and read pointer 290, the core's
       synchronizer can catch a mix of old and new Gray bits (0x120, read
       as 448) and take 148 stale dwords as a FIS. The primitive FIFO and
       the toggle pairs fail the same way, and with rxclk stopped a core
       reset is never seen on the RX side.
     - serious
     - Every crossing structure gets its own reset handshake, and each
       side stays blocked until it has seen the other side's answer. The
       first form of this fix was revised by S4.
     - The resets run (each domain alone in mid-traffic, all four
       together, a core reset with p1_rxclk stopped), the reset_offsets
       run (16-cycle resets at eight offsets after a FIS crosses, in every
       domain), the Gray step assertions, and the resets test of the port
       link unit testbench.
   * - R2
     - An rxclk reset of port 0 flushes its RX buffer after 10 of 64 W
       beats of a burst. The 54 owed beats have no source, AXI4 cannot
       interleave writes, and port 1 stalls for good.
     - serious
     - The AXI master counts owed beats, completes a flushed write burst
       with WSTRB at zero, drops read beats for a flushed destination and
       fails the command.
     - The resets run (p0_rxclk reset during a port 0 write burst while
       port 1 streams, with port 1's data checked), and the abort test of
       the AXI unit testbench.
   * - R3
     - With a register at every SRAM pin the tag switch takes nine cycles
       against the limit of 8. Joining the RX output to the context
       address directly needs about 6.75 ns.
     - serious
     - The early header read is the plan of record. The context is loaded
       and the PRD address computed before the frame mark crosses, and the
       AR register loads on the good-CRC mark (plan, section "Throughput
       and latency"). Progress is written back at the end of each Data FIS
       with a bypass.
     - The tag-context model and its late_header_read fault,
       ``tag_switch_cycles`` at most 8 in the workload run (locked goal),
       and the commands run with back-to-back DMA Setup FIS for one tag
       and for alternating tags.
   * - R4
     - A PRD lead of at least 4 KB implies a memory latency of 6.8 to
       13.7 us, longer than a 2 KB buffer lasts at 300 MB/s. After a tag
       switch the RX buffer fills and the host sends HOLD inside the Data
       FIS.
     - serious
     - The testbench latency is set first from the buffers. The lead is
       ``PRD_DEPTH``/2 entries, and at depth 4 full rate needs 1 KB
       entries.
     - The workload run at 2.0 us of memory latency with 512-byte
       entries, with ``data_mbps`` at least 290 and ``host_hold_dwords``
       0 (locked goals).
   * - R5
     - WRITE DMA hangs, because the device answers with DMA Activate, which
       was not parsed. An NCQ write of 16 KB hangs after its first 8 KB.
       READ DMA has no DMA Setup, so the walker has no table base.
     - serious
     - The transport parses DMA Activate and starts each host-to-device
       Data FIS on it. The command engine loads the slot's context at the
       issue of a non-queued DMA or PIO command.
     - The commands run (READ DMA, WRITE DMA, PIO in both directions, an
       NCQ write of 64 KB under one DMA Setup) and the transport unit
       testbench.
   * - R6
     - The core writes a pair per cycle, so the TX write pointer steps from
       6 to 8 and two Gray bits change. The phy_txclk side can catch
       Gray(9) and send a stale dword with a good CRC. The RX read pointer
       fails the same way near full.
     - serious
     - Both pointers count dword pairs. Each FIS is padded to an even
       dword count, and its true length travels in the frame FIFO.
     - The Gray step assertion on the source of every synchronized
       pointer, active in every run, and Data FIS of odd and even dword
       counts in the commands run.
   * - R7
     - With port 0's pins under the middle of its column, phy_txclk is
       1.1 mm away. A tree grown by the tool needs about six stages, about
       1.3 ns with OCV, against 1.0 ns of insertion.
     - serious
     - The port pins move to the inner end of each column, within about
       600 um of phy_txclk, and the trunk is built by hand on Metal5.
       Insertion is budgeted as 0.6 ns of trunk and 0.3 ns of branch.
     - The project's clock check on the routed design at both corners,
       and the interface sheets. See B1 for the pin distance.
   * - R8
     - SRAM input hold is up to 1.03 ns at the slow corner. A scan flop
       and the early branch leave -0.3 to -0.5 ns on about 560 inputs.
     - minor
     - One delay cell per SRAM input is budgeted (about 9,000 um2).
     - Sign-off hold at the slow and fast corners on the routed design.
   * - R9
     - 52% was set on the scan netlist at the floorplan but judged on the
       routed design, which comes to about 55%.
     - minor
     - 52% is judged on the placed database before the clock tree. The
       routed figure is recorded only.
     - The floorplan check in CI, on the placed database.
   * - R10
     - The unit table summed to 30,200 cells, not 31,000.
     - minor
     - ``link_ctrl`` and ``transport`` were corrected, so each port has
       10,700 cells and the total is 31,000.
     - The first synthesis, which found the count far off (B2).
   * - N1
     - The ceiling of 62,000 planned cells was read as relaxing the
       31,000-cell target.
     - not a fault
     - Not changed. 31,000 is an estimate, not a bound. The ceiling only
       stops a runaway synthesis, and the measured count is reported
       against 31,000.
     - The cell count at every synthesis, reported in the README.
   * - N2
     - Setting ``PRD_DEPTH`` to come nearest 31,000 cells was read as
       logic added to reach a size.
     - not a fault
     - Not changed. Any depth from 4 to 16 is accepted, and a deeper FIFO
       buys tolerance of memory latency, so it is function. R4 makes 8
       the floor.
     - The workload run at ``PRD_DEPTH`` 8.
   * - S1
     - A write response can take microseconds while the SDB FIS comes
       sooner, so PxSACT could clear and ``irq`` rise before the data of
       the command is in memory.
     - serious
     - PxCI and PxSACT are cleared, and interrupt status set, only after
       the write responses of all earlier data and FIS writes of the port.
       The testbench memory updates only with the write response and
       delays it.
     - The ordering run (each completion seen by its interrupt must find
       the data in memory, with write responses 1,500 core cycles late),
       and the scoreboard of every run, whose memory updates only with the
       write response.
   * - S2
     - The data pointer can cross before the frame mark, since they use
       separate synchronizers, and the pad dword of an odd-length FIS is
       then taken as payload.
     - serious
     - The core side holds the newest visible pair of an open FIS until a
       later pair or its frame mark is visible.
     - The commands run (Data FIS of odd and even dword counts with every
       ready of the memory stalling) and the port link unit testbench.
   * - S3
     - One stalled port can block the shared AXI channels with a write
       burst issued before its data was buffered, or a read burst whose
       data has no room.
     - serious
     - A write burst is issued only when all its data is buffered, and a
       read burst only with space reserved for every beat.
     - The ordering run (port 0 must keep 290 MB/s while port 1's device
       stalls in both directions).
   * - S4
     - The combined reset of a crossing structure clears flops
       asynchronously in the other domain too, under logic that is still
       running.
     - serious
     - Only the domain being reset is cleared asynchronously. The other
       side synchronizes the request, clears its half synchronously and
       acknowledges, and the port stays unavailable until both sides are
       up.
     - The resets and reset_offsets runs, the resets test of the port
       link unit testbench, and the crossing check of sign-off.
   * - S5
     - A SYNC escape, COMRESET or command stop can leave an unfinished
       frame in the TX buffer, which is then sent before the next FIS.
     - serious
     - A per-port abort handshake (``flush_req`` and ``flush_ack``) stops
       both sides, empties the buffers and frame FIFOs, settles owed AXI
       beats as for a reset, and acknowledges before the next FIS.
     - The ordering run (SYNC escape in a host Data FIS, COMRESET in the
       middle of a read), the errors run (ST cleared in WTRM), and the
       flush test of the port link unit testbench.
   * - B1
     - R7 put each port's pins at the inner end of its column, within about
       600 um of phy_txclk. A column is 703 um wide and stands 30 um from
       the die edge, so that end was already 808 um from the centre of the
       planned 3,083 um die, and is about 1,070 um from the centre of the
       built 3,604.8 um die. The routed trunk is about 1,030 um a side and
       takes 0.65 ns at the slow corner against the 0.6 ns budgeted (run
       record "Balanced gated trees and the scan-enable tree").
     - serious
     - The pins stay at the inner end of each column. The trunk is four
       sg13g2_buf_16 stages a side on Metal5, tapped at each port's TX
       launch registers, and the port branch is held short enough that
       trunk and branch stay within 1.0 ns. The interface sheets give
       0.905 ns (port 0) and 0.896 ns (port 1) at the launch registers at
       the slow corner.
     - The interface sheets, and the project's clock check on the routed
       design at both corners.
   * - B2
     - The first synthesis at ``PRD_DEPTH`` 8 gave 58,338 cells and
       1,174,633 um2 with scan, against 31,000 cells and 650,000 um2. At
       52% the core grows from 2,925,214 to 4,032,656 um2 and the die from
       3.09 x 1.03 mm to 3.60 x 1.20 mm.
     - serious
     - ``PRD_DEPTH`` stays at 8, its floor, and the plan takes the measured
       size and outline. The count is still under the ceiling of 62,000
       planned cells. The growth lies in registers that the SRAM rule and
       the crossings require and in multiplexers on register enables.
     - The first synthesis, the cell count at every synthesis, and the
       floorplan check (52.4% on the placed database).
   * - B3
     - GHC.HR was specified to reset the port registers, but AHCI keeps
       PxCLB, PxCLBU, PxFB and PxFBU, and software that relies on that
       would lose its command list base. The testbench read PxCLB back as
       12345400h after GHC.HR where the specification asked for 0.
     - serious
     - PxCLB, PxCLBU, PxFB and PxFBU keep their values over GHC.HR, and
       GHC.HR reads 1 until both ports and the command engine are done.
     - The registers run (HBA reset).
   * - B4
     - The COMRESET length was open. Held by GHC.HR it lasted 191
       phy_txclk cycles against a stated 64, and after the four resets
       were released in random order the burst ended 61 cycles after the
       last release, because a later release did not restart it.
     - serious
     - pN_tx_cominit stays high while COMRESET is requested and for 64
       cycles after the request ends. After a reset of a link domain it
       lasts 64 cycles from the last release inside the block, and the
       count restarts while the receive side leaves its own reset.
     - The COMRESET check of the device model on every COMRESET of every
       run, at power-up and after every reset.
   * - B5
     - A PIO data-out command ends with a last PIO Setup FIS (E_Status
       50h) followed by a Register D2H FIS. The block completed it on the
       E_Status, so software saw the command complete before the D2H copy
       was written.
     - serious
     - A PIO data-in command ends at the E_Status of its last PIO Setup FIS
       with BSY and DRQ clear, since ATA devices send no Register D2H FIS
       after PIO data-in. A PIO data-out command ends at the Register D2H
       FIS.
     - The commands run (PIO in both directions, with the D2H copy
       checked) and the register unit testbench.
   * - B6
     - With FRE set, a Register D2H copy (ID 5) was still in flight when
       PxCMD.CR fell after software cleared ST, because FIS receive runs on.
       The specification did not say whether CR waits for FIS copies.
     - minor
     - CR covers the command-list, PRD and data traffic of the port (ID 0
       for that port, IDs 1 to 4) and the command engine's own accesses.
       Received-FIS copies belong to FR and may be in flight when CR
       falls.
     - The CR check at every stop in the errors, ordering and
       reset_offsets runs.
   * - B7
     - Clearing ST during an NCQ read completed the owed W beats with
       WSTRB zero, which the specification allowed only after a link or
       rxclk reset. An unknown FIS copy also carries zero strobes past the
       end of the FIS, because its 8-beat burst is requested before its
       length is known.
     - minor
     - Every port abort (ST cleared, COMRESET, GHC.HR, a link or rxclk
       reset, a fatal error) completes owed write beats with WSTRB zero.
       An unknown FIS is always copied as 8 beats, with zero strobes past
       its end. Zero strobes appear nowhere else.
     - The strobe check of the testbench memory in every run, the
       ST-clear ordering case of the registers run, and the unknown FIS
       case of the errors run.
   * - 1.1
     - Release 1.0 reports more data from the device than the PRD table
       holds only as PxIS.IFS, and its PxIS bit 24 reads 0, where AHCI 1.3
       (section 3.3.5, Port x Interrupt Status) defines OFS. Built around
       the release 1.0 RTL, the overflow run stops at its first receive
       overflow, with P0IS reading 08000000h against 09000000h.
     - functional change
     - PxIS.OFS (bit 24, RW1C) is set with IFS on a receive overflow and
       enabled by PxIE.OFE (bit 24). The RTL change is a patch on a copy
       of the release sources, which stay as they are.
     - The overflow run, and ``make bench-ofs-release``, which passes only
       when the overflow run fails on the release 1.0 RTL with the message
       of its receive-overflow case.
   * - E1
     - Port 0 overflows, so OFS and IFS are set, and p0_rxclk_rst_n is then
       asserted. A test that expects OFS cleared "as the other PxIS bits"
       fails, because only the core_clk reset and GHC.HR clear the stored
       PxIS bits.
     - minor
     - OFS is cleared by core_rst_n and GHC.HR and kept through a link or
       rxclk reset and a COMRESET, like IFS. The interface specification
       states this for every RW1C bit of PxIS.
     - The receive-overflow case of the overflow run on each port. OFS must
       still be set after the port's rxclk reset, after txclk_rst_n and
       after a COMRESET, and must clear on a write of 1 and on GHC.HR.
   * - E2
     - A host-to-device command for which the device asks for more data
       than the PRD table holds raises the same overflow event, though
       nothing was received. OFS is defined for received bytes only.
     - serious
     - OFS is set only for a device-to-host transfer (``prd_overflow_rx``
       in the PRD walker). The transmit case sets IFS alone, as the
       interface specification states.
     - The transmit-overflow case of the overflow run on each port (IFS
       set, OFS clear, and IS.IPS clear with only PxIE.OFE set).
   * - E3
     - Synthesis keeps every register, so release 1.0 already holds
       is_q[24] and ie_q[24] of both ports as scan flops on their chains,
       with a constant next state. An ECO that adds and stitches new flops
       for the bit collides with these names and forks the chains.
     - serious
     - The ECO copies the next-state cones of the four existing registers
       from the patched netlist, where the register names match, and adds
       no flop for the change. The two gates that computed the old
       constant next state of ie_q[24] are swept. The constant registers
       of the release are an open item for a later release.
     - Sign-off of the ECO configuration: frozen (clock tree kept, with
       only the spare flops excepted), equiv with the patched netlist and
       rtl with the patched RTL. The scan shift check on the ECO layout.
   * - E4
     - Spare scan flops left off the chains fail the scan shift check, and
       plain flops would give the next change a register without scan.
     - serious
     - Each spare group has one scan flop, stitched into the nearest
       core_clk chain ahead of the nearest register, clocked from an
       ungated core_clk leaf with room under the fanout limit, reset by the
       core reset tree and not don't-touch. Spare gates and their ties are
       don't-touch.
     - The scan shift check on the ECO layout (29 spare flops on the
       chains), and the clock checks of sign-off and of the project.
   * - E5
     - The router moves neighbours and clock wires when it reroutes a
       routed database, while core_clk skew has 16 ps of margin and setup
       +0.040 ns, so "no PHY path is touched" would not hold by itself.
     - serious
     - The ECO reroutes only the touched nets, records every other net whose
       wiring changed, runs the release's repair by analysis after it,
       keeps the spares away from the PHY port fences and macros, and
       reports the clock figures before and after.
     - The sheet comparison of release 1.1 against release 1.0 (every
       margin within 5 ps) and the clock check on the ECO layout.
   * - 1.2
     - Release 1.1 implements PxCMD.CLO but reads CAP as C024_1F01h, so
       CAP.SCLO (bit 24, AHCI 1.3 section 3.1.1, HBA Capabilities) reads 0
       and a driver that checks SCLO never uses CLO. Built around the
       release 1.1 RTL, the sclo run stops at its first CAP read with
       "CAP reads c0241f01, expected c1241f01 with SCLO".
     - functional change
     - CAP reads C124_1F01h. The change is a metal-only ECO on the routed
       database of release 1.1: two spare gates of release 1.1 give the
       reply register's bit 24 the CAP term. The RTL, bench and model
       changes are patches applied after those of release 1.1.
     - The sclo run, and ``make bench-sclo-release``, which passes only when
       the sclo run fails at the CAP read on the release 1.1 RTL.
   * - F1
     - The reply register loads only on a global access or a port reply and
       holds otherwise. A term of ``global_q``, not ``we_q`` and the CAP
       decode alone sets bit 24 in the cycle between the start of a CAP read
       and its decode, while the register should hold. The pins cannot
       tell, since the reply data is read a cycle later, but the register
       no longer equals the patched netlist's, so the proof and sign-off's
       equivalence check fail.
     - serious
     - The term also holds the global load (decode and neither port
       selected). The edit finds it by function over all states of the
       eleven registers it reads, and the release 1.1 layout already has
       two copies of it, from which CAP bit 30 is read.
     - ``make sclo-edit-proof`` before routing (and its case against the
       release 1.1 netlist, which must fail), and sign-off's equiv and rtl
       checks of release 1.2.
   * - F2
     - An incremental reroute of the touched nets moves neighbours: the ECO
       of release 1.1 changed the wiring of 172 untouched nets, core_clk
       leaves and scan_en nets among them, and core_clk skew has 5 ps of
       margin. A metal-only change that does the same changes clock wiring
       and more masks than it needs.
     - serious
     - Every untouched net is held as special wiring in a scratch session,
       only the touched nets are routed, and their wiring is spliced into
       the DEF, so no other net changes. Spares are taken only where the
       held route reaches their pins.
     - The held-wiring check on both DEFs (17,720 clock, scan_en, reset
       and PHY nets; it fails on a planted one-track move of a core_clk
       segment), the clock check and its comparison with release 1.1, and
       sign-off's frozen clock_tree and layers.
   * - F3
     - Changing CAP in the RTL patch alone leaves C024_1F01h in the model
       and in two literals of the bench (the first read after each reset
       and after GHC.HR), so the registers, resets and test_mode runs fail
       on a correct design. A 1.2 patch made against the release sources
       also misses the 1.1 changes.
     - serious
     - The model's CAP reads C124_1F01h and every bench expectation of CAP
       takes the model's value. The patches of release 1.2 apply after
       those of release 1.1, to a copy of their own.
     - ``make bench-sclo`` (all 11 runs pass), and the fault entry that
       plants C024_1F01h in the patched copy, on which the bench must fail.
   * - F4
     - Once CAP advertises SCLO, drivers use CLO, but the interface
       specification gave only "clears BSY and DRQ". Its outcome with ST
       set and against a Register D2H FIS, COMINIT or a command issue in the
       same cycle was not stated.
     - serious
     - The interface specification states the outcome in every case as the
       logic gives it: CLO clears BSY and DRQ whatever ST, beats a task-file
       update by a FIS, and loses to COMINIT, a command issue, COMRESET and
       GHC.HR.
     - The sclo run on each port: a busy device recovered by CLO with ST
       clear, CLO with ST set, and CLO meeting a Register D2H FIS, COMINIT
       and a command issue in one cycle.
   * - F5
     - The tie net that spare inputs leave must be rerouted. In release 1.1,
       31 of the 87 spare tie nets are wired on Metal4, so the nearest NOR
       and inverter of group 8 would change Metal4 and Via3 as well, and the
       router could not reach that inverter's output among the held wires.
     - minor
     - A spare's roles are read from its Liberty function with its other
       inputs on the low tie (an AND-OR-invert gate serves as an inverter),
       only spares whose tie nets stay on Metal3 or below are taken, the
       route stays on Metal2 and Metal3, and the next pair is tried when
       the route fails.
     - Sign-off's frozen check holding Via3 and every layer above, and the
       per-layer GDS comparison of both releases (4 layers changed).
   * - 2.0
     - Releases 1.0 to 1.2 gate six register groups, 576 of 12,222 register
       bits (4.7%), against clock gating throughout. Every other register
       with an enable sees every clock edge through a feedback multiplexer,
       and the synthesis, which keeps every register, adds no gate. On
       release 1.2 the gating report finds 327 ungated enable groups of four
       bits or more, and the constant-register check 213 constant registers
       without a reason.
     - serious
     - Gates in the RTL through ``clock_gate``, one per enable group of
       four bits or more, at most 64 registers a gate, exceptions listed
       with reasons; constant registers removed (plan, "Release 2.0").
     - ``make gating-report`` and ``make constant-registers``, which fail on
       release 1.2 and pass on release 2.0, each with a planted case; all 11
       locked bench runs; sign-off's equivalence and rtl checks.
   * - G1
     - A registered enable writes one cycle after the count or state that
       announces it. The walker's FIFO entry would load after ``count_q``
       moved, which can overrun a buffer by 7.5 KB at a tag switch, and a
       context write-back could slip past its bypass.
     - serious
     - Every gate's enable is the combinational load condition of release
       1.2, in the same cycle, never a registered copy.
     - The locked workload and ordering runs, and sign-off's equivalence of
       the netlist with the RTL.
   * - G2
     - A gate balanced by its own delay alone leaves out the buffer level
       behind it, which puts core_clk skew at about 0.83 ns. Padding the
       ungated leaves instead costs the SRAM reads about 0.03 ns of OCV.
     - serious
     - The gated trees are built first and each gate's pin is balanced with
       its whole insertion, buffer level included; the SRAM early branches
       move with the padded leaves and the read budget counts their OCV.
     - Gated against ungated arrivals per domain and the SRAM read slack at
       the tree stage, the clock check on the routed layout, and sign-off.
   * - G3
     - The constant registers cannot all go. ``tx_launch_charisk[1]`` must
       stay, since a tied TX pin fails the structure check and leaves the
       launch registers, and two AXI master registers that the logic holds
       at 0 (``ar_above_q[0]``, ``aw_above_q[0]``) were missing from a list
       made by hand.
     - serious
     - The list of reasons names exactly the flops that stay, and the check
       fails on any other constant register.
     - The constant-register check and its planted case, and sign-off's
       structure check.
   * - G4
     - The shrink is about 2.3%, not 8%, and the 52% rule applied to the
       placed area of release 1.2 (2,164,600 um2) gives about 4,453,800 um2
       of die, over the specification's 4,355,000 um2.
     - serious
     - The outline is derived from the first placement of release 2.0,
       which must bring at least 49,000 um2 less placed area than release
       1.2.
     - The floorplan check on the first placement of release 2.0, and the
       die-area goal of sign-off.
   * - G5
     - The six gated crossing FIFO word groups could be taken for
       registers that load every cycle and lose their gates, which costs
       about 2.2 mW and 512 multiplexers.
     - minor
     - They stay gated; the RX and TX frame marks get one gate per entry,
       since one gate over 176 or 80 flops exceeds the 64 that a gate may
       drive.
     - The crossings check on the release 2.0 netlist and the per-unit
       gating list.
   * - H1
     - The list of flops that stay names six places, but
       ``tx_launch_charisk[1]`` stands in each port's link, so seven flops
       stay.
     - minor
     - The list of reasons names all seven.
     - The constant-register check, which fails on a list without one of
       them (planted case: the list without ``bus_on_q``).
   * - H2
     - Gating the AXI master's request hold registers takes away the hold
       path of the direction bits. The walkers only read and the FIS copies
       only write, so four of those bits then load a constant on every
       enable (two tied high), and the constant-register check fails on
       them.
     - minor
     - Only the command engine's direction is held; the others take the
       requester's fixed direction.
     - The constant-register check on the release 2.0 netlist.
   * - J1
     - The clock check counts the SRAM clock pins, so a lead taken from the
       register mean adds its whole length to the domain's skew (release
       1.0: 0.584 ns, set by a TX bank write clock at 1.488 ns; release 2.0:
       the port 0 tag-context read clock 0.94 ns ahead of the mean).
     - major
     - The tree stage delays an SRAM branch that no tree net serves, and the
       balancing stage sets each SRAM clock pin on the extracted layout at
       most 0.5 ns ahead of the end of its domain's register window.
     - The project clock check on the closure layout (core_clk 0.415 ns,
       "Release 2.0: closure of setup and core_clk skew").
   * - J2
     - The SRAM inputs hold for up to 1.03 ns at the slow corner and 0.34
       to 0.41 ns at the fast one, so a lead chosen from fast hold leaves
       about -0.08 ns at slow on each of the 560 inputs.
     - major
     - Hold is repaired at both corners in both modes after the leads are
       set: at the tree stage after the delay cells go in, and by the ECO
       from the extracted timing of the balanced layout.
     - The flow's final timing and sign-off's hold slack at both corners.
   * - J3
     - A phy_txclk budget taken from the register mean hides where the
       domain's time goes: the TX bank read registers sit at the macro
       pins in channel C2, 711 to 811 um north of the trunk and reached
       through a 60 um lane, and each port's 13 gates with their copies and
       about 130 ungated registers are far over the fanout of 8 of one net,
       so a buffer level stays ahead of most gates.
     - major
     - The domain is budgeted from the launch registers: every other sink
       at most 0.55 ns after the earliest launch register, and the launch
       registers within their 1.0 ns of insertion. A branch of two strong
       buffers runs up the lane to the mouth of C2; the gates hang on roots
       of eight there, each gate copy drives at most eight registers, and
       the ungated registers stand on roots of at most 64. The launch
       registers stay at 0.92 to 0.93 ns, below the 0.95 ns that the plan's
       first budget named, since the rest of the domain ends within
       0.36 ns of them.
     - The project clock check (phy_txclk skew and launch insertion) and
       sign-off's clock port rule on the closure layout ("Release 2.0:
       phy_txclk clock tree", "Release 2.0: closure of setup and core_clk
       skew").
   * - J4
     - The setup miss on the outstanding-write counter would move with every
       clock change, and its two RTL fixes each break something: a register
       ahead of the arbitration adds a cycle to every FIS copy's AWVALID,
       and a registered count update blocks a cycle late, so two grants at
       62 wrap the counter to 0.
     - major
     - Fixed first, in the RTL: the grant is counted a cycle late, and the
       block and the abort also count the grant still on its way, so both
       act in the same cycle as before.
     - The eleven bench runs, sign-off's equivalence check and the setup
       slack of the closure layout.
   * - J5
     - A balancing step that moves a leaf buffer behind a clock gate onto
       another net of the tree would clock that gate's registers on every
       cycle, since a gated register has no feedback multiplexer.
     - major
     - The balancing stage moves only the clock pins of gates and SRAM
       branch buffers, each onto a net above the gates of its own clock;
       no register or buffer below a gate changes its net.
     - Sign-off's equivalence check of the balanced layout against the RTL
       and the gating report.
   * - K1
     - The design part of the sign-off configuration timed the TX pins in
       shift mode at 0 to 1.5 ns against the mean phy_txclk arrival, with a
       comment that a tester strobes them. A change of the SDC alone leaves
       the early sign-off run in CI green, and the first whole run then
       fails the shift-mode port budget.
     - major
     - The SDC (every mode, the flow's too), the configuration's shift-mode
       TX entry (the functional window) and the comment of the ECO script
       that explains the two-mode repair changed in one commit. The entry
       was to name the pin as its reference, which the sign-off command's
       lock check refuses outside the locked file; the window counts from
       the pin because its clock is the forwarded clock, generated on the
       output port. The specification's limits now hold the TX window at
       the pin in func and shift mode, so the design part has no TX entry.
     - The recording sign-off run of release 2.1 ("Release 2.1: sign-off"
       in runs/).
   * - K2
     - Nothing established who samples the TX pins in shift mode: the
       constraints named a tester and the integration notes said the PHY
       samples nothing, a line that belongs to the RX pins. The hand-off
       SDC of shift mode carried that tester window.
     - major
     - The window counts from the forwarded clock at its pin with the
       functional budget, since the PHY is the only receiver wired to the
       pins. The interface specification ("Test mode") and the integration
       notes ("Scan") state that the TX pins carry chain data in shift mode
       and that the SoC must keep its PHY from acting on them.
     - Sign-off's shift-mode output hold and port budgets on the release
       2.1 layout, and the interface specification's "Test mode".
   * - K3
     - A change of the constraints changes the flow's content stamps from
       synthesis on, so a new layout would rerun repair, balancing and both
       ECO rounds against thin figures of release 2.0 (core_clk skew 0.453
       of 0.6 ns, port skew 0.362 of 0.5 ns, setup +0.086 ns).
     - major
     - Release 2.1 is a scripted ECO on the routed database of release
       2.0: 83 cells removed, only the 42 nets whose pins changed
       rerouted with every other net held, a frozen table from the 2.0
       layout and every figure outside the TX paths within 5 ps.
     - The frozen and goals checks of the release 2.1 configuration and
       ``make compare-2.0``.
   * - K4
     - The 1.2 ns goal for TX setup was not derived, exceeded the plan's own
       1.12 ns for the allowed spread, and rested on one pin of port 1.
     - major
     - "Forwarded clock" in the plan is derived again with the cells of the
       layout (launch flop and output buffer against the inverter and its
       output buffer), per port: 1.010 ns on port 0 and 1.088 ns on port 1
       at 150 ps of spread. Every TX pin of both ports was timed before the
       ECO with and without the cells.
     - ``make check-tx`` with its planted case (the release 2.0 layout),
       and the interface sheets of release 2.1.
   * - K5
     - The release 2.0 DEF hash was recorded by its first eight digits only,
       and the 2.0 DEF and GDS lay in a build folder that the next run
       overwrites.
     - major
     - The full SHA-256 is in runs/, ``make release-2.0`` rebuilds release
       2.0 from its commit at the pinned eight threads and must reproduce
       it, and the GDS files are compared layer by layer.
     - ``make release-2.0`` and the GDS comparison record ("Release 2.1:
       sign-off" in runs/).
   * - K6
     - The release 2.1 goal on static IR drop was no rise over release 2.0,
       with no tolerance, while the timing goals allow 5 ps. A worst-node
       drop moves whenever a driver's load moves, and the output buffers
       that now drive the TX pin loads raised it by 64 uV (0.14708%
       against 0.14175%) while total power fell.
     - minor
     - The goal is within 0.01 points of release 2.0 (at most 0.15175%,
       about 120 uV at 1.2 V), restated after that measurement. The power
       goal stays at no rise.
     - The goals check of the release 2.1 sign-off ("Release 2.1: sign-off"
       in runs/).
   * - L1
     - The compact plan's outline of 3,146 x 1,049 um is 3,300,154 um2,
       over the goal of 3,300,000, and rounding the core up to whole rows as
       release 2.0 did gives 262 rows and 3,312,920 um2. The floorplan script
       checked only the column height and CI's early run judges no goals, so
       the miss would first show after a full build.
     - major
     - The outline is derived from the goal and rounded down: 261 rows by
       6,418 sites, a die of 3,141.12 x 1,047.06 um (3,288,941 um2) at 65.7%
       placed utilization, with the departure from 52% and its reason in the
       plan. The floorplan script refuses a die over its area limit.
     - ``make outline-case`` (in CI), which plants the first guess and must
       stop at the floorplan, and the goals check of the derivative's
       sign-off.
   * - L2
     - ``make check-floorplan`` read only ``flow/config.mk`` by a pattern,
       so on the derivative's placed DEF it would fail on the die, the core
       and utilization, and pointed at a file holding only what differs it
       would crash on a missing key. The floorplan stamp listed
       ``flow/config.mk`` alone, and the ECO and views read
       ``flow/backend.mk`` directly.
     - major
     - ``flow/config.mk`` includes ``flow/compact.mk`` last under
       ``OUTLINE=compact``. The floorplan check reads the resolved settings
       that a make rule writes, the ECO and views read resolved values, and
       the file joins the floorplan and tree stamps.
     - The floorplan check on the derivative's placed design with its three
       planted faults (CI and sign-off).
   * - L3
     - The views, project checks, interface sheets and flow stage folders
       were fixed paths. A derivative LEF (3,141.12 BY 1,047.06) would
       replace release 2.1's and fail its ``[[rebuilt]]`` check, and the
       derivative's clock and sheet figures in ``build/checks`` would make
       release 2.1's comparison with 2.0 fail, so its planted case would
       catch nothing.
     - major
     - Every build folder derives from one root per product (``build`` and
       ``build/compact``), and the derivative's views and sheets are
       committed under ``views/compact`` and ``*_compact.rst``. ``make
       signoff`` signs off release 2.1 and then the derivative in one
       checkout.
     - A clean-checkout ``make signoff`` that passes both products, and
       ``--release`` on both.
   * - L4
     - The plan asked for ``[[rebuilt]]`` entries for the GDS, netlist and
       SPEF, which would need committed copies that the requirements
       forbid; two builds of one GDS also differ in its date record.
     - minor
     - ``[[rebuilt]]`` covers the LEF, the two SDCs and the four Liberty
       files, as in release 2.1. ``make compact-views`` builds the GDS,
       netlist and SPEF for hand-off, and ``make gds-xor`` compares GDS
       files by layer.
     - The rebuilt check of the derivative's sign-off.
   * - L5
     - A TX bar derived from the layout under test cancels against the
       measured margin: their difference is 0.150 ns less the spread plus
       the shared-path credit, never negative while the spread check
       passes. An output buffer 300 um further from its register would
       lower the bar to about 0.71 ns and pass at about 0.88 ns.
     - major
     - Release 2.1's bars, 1.010 ns on port 0 and 1.088 ns on port 1, are
       the floor for the derivative. ``make check-tx`` prints the
       derivation on the layout under test beside them.
     - The TX check on the derivative with its planted case
       (``tx_far_output_buffer``: the buffer's wire at eight times its
       extracted R and C failed at 0.818 ns against 1.088 on the second
       compact layout, where the derivation gave 0.652 ns), in every
       sign-off run of the derivative.
