Mansard-AHCI design review
==========================

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Rows R1 to
R10 come from that review, N1 and N2 are findings that were not acted on,
and S1 to S5 come from a second reading of the revised plan. Each fix is
now part of the plan, the interface specification or the microarchitecture
note. Where no test covers a row yet, the coverage reads "open".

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
     - Testbench runs that reset each domain alone in mid-traffic, a core
       reset with an rxclk stopped, and a reset at the minimum length in
       each cycle of a cross-clock transfer.
   * - R2
     - An rxclk reset of port 0 flushes its RX buffer after 10 of 64 W
       beats of a burst. The 54 owed beats have no source, AXI4 cannot
       interleave writes, and port 1 stalls for good.
     - serious
     - The AXI master counts owed beats, completes a flushed write burst
       with WSTRB at zero, drops read beats for a flushed destination and
       fails the command.
     - A testbench run that resets one port mid-burst while the other
       streams and checks the other port's data.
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
     - The tag-context model, and ``tag_switch_cycles`` at most 8 with
       back-to-back DMA Setup FIS for one tag and for alternating tags.
   * - R4
     - A PRD lead of at least 4 KB implies a memory latency of 6.8 to
       13.7 us, longer than a 2 KB buffer lasts at 300 MB/s. After a tag
       switch the RX buffer fills and the host sends HOLD inside the Data
       FIS.
     - serious
     - The testbench latency is set first from the buffers. The lead is
       ``PRD_DEPTH``/2 entries, and at depth 4 full rate needs 1 KB
       entries.
     - The workload run at that latency with 512-byte entries, with
       ``data_mbps`` at least 290 and ``host_hold_dwords`` 0.
   * - R5
     - WRITE DMA hangs, because the device answers with DMA Activate, which
       was not parsed. An NCQ write of 16 KB hangs after its first 8 KB.
       READ DMA has no DMA Setup, so the walker has no table base.
     - serious
     - The transport parses DMA Activate and starts each host-to-device
       Data FIS on it. The command engine loads the slot's context at the
       issue of a non-queued DMA or PIO command.
     - Testbench runs with READ DMA, WRITE DMA, PIO and an NCQ write
       longer than 8 KB.
   * - R6
     - The core writes a pair per cycle, so the TX write pointer steps from
       6 to 8 and two Gray bits change. The phy_txclk side can catch
       Gray(9) and send a stale dword with a good CRC. The RX read pointer
       fails the same way near full.
     - serious
     - Both pointers count dword pairs. Each FIS is padded to an even
       dword count, and its true length travels in the frame FIFO.
     - A testbench assertion that each synchronized pointer moves by at
       most one Gray step, and FIS of odd length in the runs.
   * - R7
     - With port 0's pins under the middle of its column, phy_txclk is
       1.1 mm away. A tree grown by the tool needs about six stages, about
       1.3 ns with OCV, against 1.0 ns of insertion.
     - serious
     - The port pins move to the inner end of each column, within about
       600 um of phy_txclk, and the trunk is built by hand on Metal5.
       Insertion is budgeted as 0.6 ns of trunk and 0.3 ns of branch.
     - The project's clock check on the routed design at both corners.
   * - R8
     - SRAM input hold is up to 1.03 ns at the slow corner. A scan flop
       and the early branch leave -0.3 to -0.5 ns on about 560 inputs.
     - minor
     - One delay cell per SRAM input is budgeted (about 9,000 um2).
     - Sign-off hold at the slow and fast corners.
   * - R9
     - 52% was set on the scan netlist at the floorplan but judged on the
       routed design, which comes to about 55%.
     - minor
     - 52% is judged on the placed database before the clock tree. The
       routed figure is recorded only.
     - The floorplan check in CI.
   * - R10
     - The unit table summed to 30,200 cells, not 31,000.
     - minor
     - ``link_ctrl`` and ``transport`` were corrected, so each port has
       10,700 cells and the total is 31,000.
     - The cell count at the first synthesis.
   * - N1
     - The ceiling of 62,000 planned cells was read as relaxing the
       31,000-cell target.
     - not a fault
     - Not changed. 31,000 is an estimate, not a bound. The ceiling only
       stops a runaway synthesis, and the measured count is reported
       against 31,000.
     - The cell count at every synthesis.
   * - N2
     - Setting ``PRD_DEPTH`` to come nearest 31,000 cells was read as
       logic added to reach a size.
     - not a fault
     - Not changed. Any depth from 4 to 16 is accepted, and a deeper FIFO
       buys tolerance of memory latency, so it is function. R4 makes 8
       the floor.
     - The workload run.
   * - S1
     - A write response can take microseconds while the SDB FIS comes
       sooner, so PxSACT could clear and ``irq`` rise before the data of
       the command is in memory.
     - serious
     - PxCI and PxSACT are cleared, and interrupt status set, only after
       the write responses of all earlier data and FIS writes of the port.
       The testbench memory updates only with the write response and
       delays it.
     - open
   * - S2
     - The data pointer can cross before the frame mark, since they use
       separate synchronizers, and the pad dword of an odd-length FIS is
       then taken as payload.
     - serious
     - The core side holds the newest visible pair of an open FIS until a
       later pair or its frame mark is visible.
     - open
   * - S3
     - One stalled port can block the shared AXI channels with a write
       burst issued before its data was buffered, or a read burst whose
       data has no room.
     - serious
     - A write burst is issued only when all its data is buffered, and a
       read burst only with space reserved for every beat.
     - open
   * - S4
     - The combined reset of a crossing structure clears flops
       asynchronously in the other domain too, under logic that is still
       running.
     - serious
     - Only the domain being reset is cleared asynchronously. The other
       side synchronizes the request, clears its half synchronously and
       acknowledges, and the port stays unavailable until both sides are
       up.
     - open
   * - S5
     - A SYNC escape, COMRESET or command stop can leave an unfinished
       frame in the TX buffer, which is then sent before the next FIS.
     - serious
     - A per-port abort handshake (``flush_req`` and ``flush_ack``) stops
       both sides, empties the buffers and frame FIFOs, settles owed AXI
       beats as for a reset, and acknowledges before the next FIS.
     - open
