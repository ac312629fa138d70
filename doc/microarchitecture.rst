Mansard-AHCI microarchitecture
==============================

This note fixes the hierarchy and every interface between units. The
externally visible behaviour is in the interface specification; the plan
gives the floorplan, clocking and budgets. A unit may change its inside
freely, but a change to a signal listed here is agreed first and made in
this file in the same commit.

Conventions
-----------

- All resets are active low. Each unit receives the synchronized reset of
  its own clock domain (``*_rst_sync_n``), asserted asynchronously and
  released on its clock. Units never see a raw reset pin.
- Handshakes are valid/ready: a transfer happens on a rising edge with
  both high. ``valid`` never waits for ``ready``, and the payload is stable
  while ``valid`` is high and ``ready`` is low.
- A "pulse" is high for exactly one cycle of the named clock.
- Every output of a unit that leaves the unit toward another unit in a
  different placement region is registered. Inside a port, combinational
  ``ready`` is allowed.
- A dword pair is 64 bits with the lower-addressed dword in ``[31:0]``.
- Byte addresses are 64 bits. Data buffers in memory (PRD entries) are
  dword aligned and have a byte count that is a multiple of four.

Hierarchy
---------

====================  ==================  ======================================================
instance              module              contents
====================  ==================  ======================================================
(top)                 ``mansard_ahci``    ports, reset synchronizers
u_core_rst            ``reset_sync``      core_clk reset
u_tx_rst              ``reset_sync``      phy_txclk reset
u_p0_rx_rst           ``reset_sync``      p0_rxclk reset
u_p1_rx_rst           ``reset_sync``      p1_rxclk reset
u_port0, u_port1      ``sata_port``       everything per port (parameter PORT)
.u_link               ``port_link``       link_rx, link_ctrl, rx_buffer, tx_buffer
.u_link.u_link_rx     ``link_rx``         pN_rxclk
.u_link.u_link_ctrl   ``link_ctrl``       phy_txclk, holds ``u_fwd_clk`` (clock_inv)
.u_link.u_rx_buffer   ``rx_buffer``       ``u_bank0``, ``u_bank1`` (sram_2p_256x32)
.u_link.u_tx_buffer   ``tx_buffer``       ``u_bank0``, ``u_bank1`` (sram_2p_256x32)
.u_transport          ``transport``       FIS parse and build
.u_tag_ctx            ``tag_ctx``         ``u_ram`` (sram_1p_64x64)
.u_prd_walker         ``prd_walker``      PRD prefetch, burst split
.u_port_regs          ``port_regs``       AHCI port registers
u_hba_regs            ``hba_regs``        register port decode, generic host control, irq
u_cmd_engine          ``cmd_engine``      slot scan, header and command FIS fetch
u_realigner           ``realigner``       dword stream to beat alignment, both directions
u_axi_master          ``axi_master``      arbitration, AXI4 channels
====================  ==================  ======================================================

Wrappers: ``sram_2p_256x32`` (macro instance ``u_macro``),
``sram_1p_64x64`` (``u_macro``), ``clock_gate`` (sg13g2_slgcp_1,
instance              ``u_cell``),        ``clock_inv`` (sg13g2_inv_4, ``u_cell``),
``sync_2ff`` (two flops ``stage1_q``, ``stage2_q``), ``reset_sync``, and
``crossing_reset`` (the reset handshake of one crossing structure).

The planned ``PRD_DEPTH`` is a localparam of ``mansard_ahci`` passed to
``sata_port`` and ``prd_walker``.

Resets and crossing structures
------------------------------

``reset_sync`` (ports ``clk``, ``rst_in_n``, ``test_mode``, ``rst_out_n``):
two flops asynchronously cleared by ``rst_in_n`` and released on ``clk``;
with ``test_mode`` high the output is ``rst_in_n`` itself, so that scan
controls every flop's reset.

A crossing structure (buffer pointers, primitive FIFO, toggle pairs) has a
half in each clock domain. Each half is reset asynchronously only by its
own domain's synchronized reset. The other half is cleared synchronously
through ``crossing_reset``:

- Each side owns ``req`` (its half was reset), asynchronously set by its
  own reset and cleared once it sees the peer's ``ack``; and ``ack``,
  which follows the peer's synchronized ``req``.
- A side clears its half synchronously and blocks its outputs while its
  own ``req`` is set, while the peer's synchronized ``req`` is set, or
  while its own ``ack`` is set. It reports ``up`` only when none holds.
- The handshake needs no clock during the reset itself. If the peer clock
  is stopped, the side that was reset waits with ``up`` low until the
  peer clock runs and answers.

``crossing_reset`` ports: ``clk``, ``rst_n`` (own synchronized reset),
``peer_req``, ``peer_ack`` (raw flops of the other side, synchronized
inside), ``req``, ``ack`` (registered, to the other side), ``clear``
(synchronous clear of this half), ``up``.

Port link boundary (``port_link``, core_clk side)
-------------------------------------------------

``port_link`` ports, besides clocks, synchronized resets, ``scan_en`` and
the PHY pins of its port:

=====================  ====  =====  ========================================
signal                 dir   width  meaning
=====================  ====  =====  ========================================
rx_pair_valid          out   1      a received pair is offered
rx_pair_ready          in    1      pop it
rx_pair_data           out   64     two dwords of a FIS, FIS dword 0 first
rx_pair_sof            out   1      first pair of a FIS
rx_pair_eof            out   1      last pair of a FIS
rx_pair_dwords         out   12     FIS length in dwords without CRC, with eof
rx_pair_good           out   1      with eof: CRC and 10b decoding good
rx_pairs_visible       out   9      pairs of the FIS being read that can be
                                    popped now (including the offered one)
tx_pair_valid          in    1      a pair for the TX buffer
tx_pair_ready          out   1      TX buffer has room
tx_pair_data           in    64     two dwords, FIS dword 0 first
tx_pair_eof            in    1      last pair of a FIS
tx_pair_dwords         in    12     with eof: FIS length in dwords without CRC
tx_free_pairs          out   9      free pairs in the TX buffer
tx_done                out   1      pulse: a FIS finished on the link
tx_done_status         out   2      0 R_OK, 1 R_ERR, 2 aborted (SYNC or reset)
link_up                out   1      level: PHY ready and link idle-capable
dev_present            out   1      level: COMINIT seen since the last COMRESET
cominit_event          out   1      pulse: device sent COMINIT
serr_event             out   3      pulses: [0] CRC error, [1] 10b decode
                                    error, [2] protocol error (bad primitive)
comreset_hold          in    1      level: send COMRESET while high
flush_req              in    1      level: abort, drop and empty both buffers
flush_ack              out   1      level: both buffers empty on both sides,
                                    link idle; falls after flush_req falls
link_ready             out   1      level: every crossing structure is up
=====================  ====  =====  ========================================

Received FIS are padded to an even dword count in the RX buffer. The core
side never pops the newest visible pair of an open FIS until a later pair
or the FIS's frame mark is visible, so a pointer that crosses ahead of the
frame mark cannot turn the pad dword into payload.

Command path
------------

``cmd_engine`` to the transport of port N (``cfis_*``):

==================  ====  =====  ==========================================
signal              dir   width  meaning
==================  ====  =====  ==========================================
cfis_valid          out   1      a command to send
cfis_ready          in    1      transport accepts it
cfis_data           out   160    Register H2D FIS, dwords 0..4
cfis_slot           out   5      command slot
cfis_ncq            out   1      PxSACT bit of the slot was set at issue
cfis_write          out   1      header W bit (host to device data)
cfis_prdtl          out   16     header PRDTL
cfis_ctba           out   64     header CTBA (128-byte aligned)
cfis_sent           in    1      pulse: H2D FIS finished on the link
cfis_sent_ok        in    1      with cfis_sent: R_OK
==================  ====  =====  ==========================================

``cmd_engine`` to ``port_regs`` of port N: ``issue`` (pulse), ``issue_slot``
(5), ``issue_ncq``; and from it ``ci`` (32), ``sact`` (32), ``cmd_st``,
``clb`` (64), ``tfd_busy`` (BSY or DRQ), ``port_stop``.

``port_regs`` also drives ``fb`` (64), ``fre``, ``comreset_hold`` (PxSCTL.DET
is 1) and ``port_abort``. ``port_abort`` is a level, raised when PxCMD.ST
falls, on COMRESET, on GHC.HR, while ``link_ready`` is low, and on a fatal
error; it goes to the transport, the walker, ``axi_master`` and
``port_link.flush_req``, and falls once ``port_idle`` (the AND of their idle
and done outputs and ``flush_ack``) has been seen and the cause is gone. A
command that was active when the abort began is not retried; its slot stays
set in PxCI until software clears PxCMD.ST, as AHCI error handling expects.

Completion for a non-queued command: ``port_regs`` raises
``complete_req`` with ``complete_slot``; ``cmd_engine`` writes the byte
count ``prdbc`` (32, from the transport) into header dword 1 and answers
``complete_ack`` after the write response; ``port_regs`` then clears the
CI bit and sets the interrupt status.

Transport events to ``port_regs`` (pulses, core_clk), each raised only after
the FIS copy and every earlier data write of the port have their write
responses:

============  =================================================================
event         fields
============  =================================================================
ev_d2h        status (8), error (8), irq bit, device (8), lba/count for PxSIG (32)
ev_sdb        status (8, only bits 6:4 and 2:0 apply), error (8), irq bit, sactive (32)
ev_pio        status, error, e_status (8), irq bit, transfer count (16), direction
ev_dma        irq bit (DMA Setup received)
ev_unknown    an unknown FIS was copied to the UFIS area
ev_error      3: [0] bad FIS type or length, [1] CRC or link error, [2] AXI error
============  =================================================================

Tag context and PRD walker
--------------------------

``tag_ctx`` holds two words per tag in a 64x64 macro: word 0 is
``{ctba[63:7], dir, valid, 5'b0}``, word 1 is
``{prdtl[15:0], index[15:0], offset[21:0], 10'b0}``. The transport loads
a tag's context on a DMA Setup FIS (early header read, plan section
"Throughput and latency") or on the issue of a non-queued DMA or PIO
command (tag = slot), and writes progress back at the end of each Data FIS.
A read of a tag whose write-back is still pending takes the pending value.

Transport to ``prd_walker`` (port local):

================  ====  =====  ============================================
signal            dir   width  meaning
================  ====  =====  ============================================
ctx_valid         out   1      context offered (early, before CRC)
ctx_ready         in    1      walker idle and takes it
ctx_ctba          out   64
ctx_prdtl         out   16
ctx_index         out   16     current PRD entry
ctx_offset        out   22     byte offset inside it
ctx_dir           out   1      1: device to host (memory writes)
ctx_commit        out   1      pulse: FIS good, start fetching
ctx_cancel        out   1      pulse: FIS bad, drop the context
pos_index         in    16     position after the last byte handed to AXI
pos_offset        in    22
pos_idle          in    1      no burst of this port owed or in flight
================  ====  =====  ============================================

The walker computes the first PRD address when the context arrives and
raises its PRD read on ``ctx_commit`` in the next cycle. It refills half
its FIFO (``PRD_DEPTH``/2 entries) in one burst of PRD reads. It splits
entries into bursts of at most 16 beats that never cross 4 KB.

Data streams between the transport and the realigner (port local):

================  ====  =====  ============================================
signal            dir   width  meaning
================  ====  =====  ============================================
rxd_valid         out   1      device-to-host payload dwords
rxd_ready         in    1
rxd_data          out   64     one or two dwords, first in [31:0]
rxd_count         out   2      1 or 2
rxd_avail         out   12     payload dwords that can be popped without
                               waiting for the link (buffered and visible)
txd_valid         in    1      host-to-device payload dwords, never stalled
txd_data          in    64
txd_count         in    2
txd_space         out   12     dwords the transport can take without stalling
txd_need          out   12     payload dwords still to fetch for this FIS
================  ====  =====  ============================================

A write burst is issued only when ``rxd_avail`` covers all of it, and a
read burst only when ``txd_space`` covers every returning beat, so that a
stalled port never holds the shared AXI channels.

AXI requesters
--------------

``axi_master`` serves, in a round robin within each channel: ``cmd_engine``,
each port's transport (received-FIS copies), each port's walker (PRD reads
and data bursts, through the realigner). Every requester uses this bundle
(prefix per requester):

==============  ====  =====  ==============================================
signal          dir   width  meaning
==============  ====  =====  ==============================================
req_valid       out   1
req_ready       in    1
req_write       out   1
req_addr        out   64
req_len         out   8      AXI length (beats minus one)
wd_valid        out   1      write data, in request order
wd_ready        in    1
wd_data         out   64
wd_strb         out   8
wd_last         out   1
rd_valid        in    1      read data, never stalled
rd_data         in    64
rd_last         in    1
rd_err          in    1      RRESP not OKAY
b_valid         in    1      write response
b_err           in    1      BRESP not OKAY
==============  ====  =====  ==============================================

AXI IDs: 0 command engine, 1 and 2 the PRD reads of port 0 and 1, 3 and 4
the data of port 0 and 1, 5 and 6 the FIS copies of port 0 and 1.
``axi_master`` outputs ``wr_pending`` per port (AW issued, B not yet
returned, any ID of that port) and accepts ``port_abort`` per port: owed
write beats of that port are sent with WSTRB zero, its read beats are
dropped, and ``abort_done`` rises when nothing of the port is in flight.

Register port
-------------

``hba_regs`` registers ``reg_req`` and decodes the address; port registers
(0x100 + 0x80 x N) are forwarded to ``port_regs`` of port N as ``preg_req``
(pulse), ``preg_we``, ``preg_addr`` (7 bits), ``preg_wdata``, and answered
by ``preg_ack`` (pulse) with ``preg_rdata``. ``port_regs`` gives
``port_irq`` (PxIS and PxIE) to ``hba_regs``, which sets IS.IPS and drives
``irq``. ``hba_regs`` gives ``hba_reset`` (GHC.HR) to every port.
