Mansard-AHCI microarchitecture
==============================

Mansard-AHCI is built from two ``sata_port`` instances, which hold all
per-port logic, and four shared units: the register decode, the command
engine, the realigner and the AXI master. This note fixes the hierarchy and
every signal between units, as the RTL has them. What is seen at the pins is
in the interface specification, and the floorplan, clocking and budgets are
in the plan. A unit may change its inside freely. A change to a signal
listed here is made in this note in the same commit.

Conventions
-----------

- All resets are active low. The logic of every unit is reset only by the
  synchronized reset of its own clock domain (``*_rst_sync_n``), asserted
  asynchronously and released on its clock.
- The raw reset pins (``core_rst_n``, ``txclk_rst_n``, ``pN_rxclk_rst_n``)
  are also passed down to ``link_rx``, ``link_ctrl``, ``rx_buffer``,
  ``tx_buffer``, ``prd_walker``, ``realigner`` and ``axi_master`` (as
  ``rst_pin_n`` in the last three), and through ``sata_port`` and
  ``port_link`` on the way. They
  drive no flop. They only disable assertions, so that every assertion is
  off while a reset pin is low, whatever state its synchronizer starts in.
- Handshakes are valid/ready. A transfer happens on a rising edge with both
  high. ``valid`` never waits for ``ready``, and the payload is stable while
  ``valid`` is high and ``ready`` is low.
- A pulse is high for one cycle of the named clock.
- Every output that goes to a unit in another placement region is
  registered. Inside a port, and on the data requesters of the AXI master, a
  combinational ``ready`` is allowed.
- A dword pair is 64 bits with the lower-addressed dword in ``[31:0]``.
- Byte addresses are 64 bits. Data buffers in memory (PRD entries) are dword
  aligned and have a byte count that is a multiple of four.

Hierarchy
---------

====================  ==================  ======================================================
instance              module              contents
====================  ==================  ======================================================
(top)                 ``mansard_ahci``    ports, reset synchronizers, ``PRD_DEPTH`` = 8
u_core_rst            ``reset_sync``      core_clk reset
u_tx_rst              ``reset_sync``      phy_txclk reset
u_p0_rx_rst           ``reset_sync``      p0_rxclk reset
u_p1_rx_rst           ``reset_sync``      p1_rxclk reset
u_port0, u_port1      ``sata_port``       everything per port
.u_link               ``port_link``       link_rx, link_ctrl, rx_buffer, tx_buffer
.u_link.u_link_rx     ``link_rx``         pN_rxclk, ``u_prim_gate``, ``u_prim_reset``
.u_link.u_link_ctrl   ``link_ctrl``       phy_txclk, ``u_fwd_clk`` (clock_inv), ``u_prim_reset``
.u_link.u_rx_buffer   ``rx_buffer``       ``u_bank0``, ``u_bank1``, ``g_frame_entry``,
                                          ``u_link_reset``, ``u_core_reset``
.u_link.u_tx_buffer   ``tx_buffer``       ``u_bank0``, ``u_bank1``, ``g_frame_entry``,
                                          ``u_core_reset``, ``u_link_reset``
.u_transport          ``transport``       FIS parse and build, FIS copies
.u_tag_ctx            ``tag_ctx``         ``u_ram`` (sram_1p_64x64), pending-write bypass
.u_prd_walker         ``prd_walker``      PRD prefetch, burst split
.u_port_regs          ``port_regs``       AHCI port registers, abort control
u_hba_regs            ``hba_regs``        register port decode, generic host control, irq
u_cmd_engine          ``cmd_engine``      slot scan, header and command FIS fetch, PRDBC
u_realigner           ``realigner``       dword streams to beats, both directions
u_axi_master          ``axi_master``      arbitration, AXI4 channels
====================  ==================  ======================================================

The wrappers and their cells:

==================  ===============================================================
wrapper             contents
==================  ===============================================================
``sram_2p_256x32``  macro instance ``u_macro``, reads only when not writing
``sram_1p_64x64``   macro instance ``u_macro``, reads only when not writing
``clock_gate``      sg13g2_slgcp_1 as ``u_cell``, test enable on ``scan_en``
``clock_inv``       sg13g2_inv_4 as ``u_cell``
``sync_2ff``        flops ``stage1_q`` and ``stage2_q``, parameter ``RESET_VALUE``
``reset_sync``      a ``sync_2ff`` with its output bypassed by ``test_mode``
``crossing_reset``  the reset handshake of one half of a crossing structure
==================  ===============================================================

Each SRAM wrapper drives the read enable of a macro port as the inverse of
its write enable, so the read data holds across cycles in which the port
writes. Every group of four or
more registers that loads under one condition sits behind its own
``clock_gate`` (394 in all; the RX and TX frame marks have one per entry,
``g_frame_entry[i].u_frame_gate``), whose enable is the group's load
condition in that cycle and, for registers with a reset, also the
assertion of that reset. Every module with gates has a ``scan_en`` input
for their test enables.

Resets and crossing structures
------------------------------

``reset_sync`` (ports ``clk``, ``rst_in_n``, ``test_mode``, ``rst_out_n``)
is cleared asynchronously by ``rst_in_n`` and released on ``clk``. With
``test_mode`` high its output is ``rst_in_n`` itself, so scan controls every
flop's reset.

A crossing structure (buffer pointers, primitive FIFO, toggle pairs) has a
half in each clock domain. Each half is reset asynchronously only by its own
domain's synchronized reset. The other half is cleared synchronously through
``crossing_reset``:

- Each side owns ``req`` (its half was reset), set asynchronously by its own
  reset and cleared once it sees the peer's ``ack``, and ``ack``, which
  follows the peer's synchronized ``req``.
- The answering side raises ``ack`` two cycles after it starts clearing.
  While ``clear`` is high, every register of that half that uses a
  synchronized value is cleared too, and both stages of each toggle
  detector load from its synchronizer, so a toggle cleared by the peer
  gives no event once ``clear`` falls.
- A side keeps ``clear`` high and its outputs blocked while its own ``req``
  is set, while the peer's synchronized ``req`` is set, or while its own
  ``ack`` is set. It reports ``up`` only when none holds, so the side that
  was reset comes up a few cycles before its peer.
- The handshake needs no clock during the reset itself. If the peer clock is
  stopped, the side that was reset waits with ``up`` low until the peer
  clock runs and answers.

``crossing_reset`` ports: ``clk``, ``rst_n`` (own synchronized reset),
``peer_req``, ``peer_ack`` (raw flops of the other side, synchronized
inside), ``req``, ``ack`` (registered, to the other side), ``clear``
(synchronous clear of this half), ``up``.

There is one pair per pair of domains: pN_rxclk and core_clk in
``rx_buffer``, core_clk and phy_txclk in ``tx_buffer``, and pN_rxclk and
phy_txclk split between ``link_rx`` and ``link_ctrl`` for the primitive
FIFO.

Every Gray pointer has an assertion on the register that feeds its
synchronizer: it moves by at most one Gray step per cycle of its own clock.
The assertion is skipped in the cycle after a synchronous clear.

In simulation a synchronizer can be given a random delay. ``make
bench-jitter`` builds the testbench and the link unit testbench with a
model of ``sync_2ff`` from ``tb/``, in which each change of ``d`` may miss
the first stage for one edge when ``+sync_jitter`` is given. Each instance
draws its own choices, seeded by ``+seed`` and its path, so the bits of one
Gray pointer can arrive in different cycles. Synthesis, equivalence and
sign-off read only the RTL synchronizer.

Port link
---------

Inside ``port_link``
~~~~~~~~~~~~~~~~~~~~

=====================================  ===================================================
path                                   signals
=====================================  ===================================================
``link_rx`` to ``rx_buffer``           ``frame_start``, ``dword_valid``, ``dword_data``
(pN_rxclk)                             (32), ``frame_end``, ``frame_dwords`` (12),
                                       ``frame_good``, ``crc_error``, ``decode_error``,
                                       ``protocol_error``, and back ``frame_lost``
``rx_buffer`` to ``link_ctrl``         ``almost_full`` (level, synchronized in link_ctrl)
``link_rx`` to ``link_ctrl``           ``cominit_level``, ``comwake_level``,
                                       ``primitive_run_level`` (levels),
                                       the primitive FIFO ``prim_storage`` (8 x 4 bits),
                                       ``prim_write_gray``, ``prim_read_gray`` (4),
                                       and the ``crossing_reset`` pair ``prim_req``,
                                       ``prim_ack``
``tx_buffer`` to ``link_ctrl``         ``pair_valid``, ``pair_ready``, ``pair_data`` (64),
(phy_txclk)                            ``pair_eof``, ``pair_odd``, ``frame_ready``,
                                       ``flush``, ``core_side_reset``
``link_ctrl`` to ``tx_buffer``         ``frame_done``, ``frame_done_status`` (2),
                                       ``cominit_seen``, ``link_up_level``,
                                       ``dev_present_level``, ``prim_up_level``,
                                       ``link_idle``
buffers to the core side               ``flush_done`` and ``core_up`` from each buffer,
                                       ``link_path_up`` from tx_buffer
=====================================  ===================================================

The core halves of the toggle pairs sit in the buffers: the error events in
``rx_buffer``, and ``tx_done`` and ``cominit_event`` in ``tx_buffer``.
``link_up`` and ``dev_present`` are synchronized into core_clk in
``tx_buffer``. ``comreset_hold`` goes straight to ``link_ctrl``, which
synchronizes it. ``core_side_reset`` is the link half's clear from the
core/tx handshake, and it makes the link restart with COMRESET.

The primitive FIFO carries changes of the received primitive, not every
dword. EOF is replaced by a GOOD or BAD result code, and a run of ALIGN is
pushed once. The "three primitives other than ALIGN" of link start-up is a
synchronized level (``primitive_run_level``), checked no sooner than four
slots into the ALIGN phase.

Buffers
~~~~~~~

- The core side of the RX buffer reads through an address register, the
  macro and an output register, which is ``rx_pair_data``. It can pop two
  pairs in three cycles. The link side of the TX buffer reads one pair in
  three cycles, against the one in four that the link needs.
- Once the EOF pair of a FIS has been read from the RX macro, no pair of the
  next FIS is read for the output until it is popped.
- While the FIS being read waits, also after its EOF pair has been read,
  the RX buffer reads the first pair of the FIS behind it once
  (``rx_next_header``) and passes on that FIS's mark when it is visible. The
  read takes a cycle with no read in flight, and a pair waiting in the
  macro stage, the EOF pair included, is given up and read again. On
  ``rx_next_skip`` the look-ahead moves on to the FIS behind that one. When
  the EOF pair of the FIS being read is popped, a look-ahead that has moved
  on keeps its place, and any other starts again behind the next FIS.
- The core side of the TX buffer enables the write port of both TX banks
  only in the cycle after it accepts a pair. The SRAM power of the plan
  (section "Power target and measures") counts a macro port only while it
  is accessed.
- ``frame_ready`` is high only while the FIS at the head of the TX buffer is
  written whole or has at least 128 pairs written. Link control starts a
  frame on it, and a stale ``frame_ready`` would open a frame with no FIS
  behind it.
- The RX frame mark is the end pair pointer, the true length and the good
  bit. The TX frame mark is the end pair pointer and the length parity. A
  received FIS of more than 4,095 dwords is marked bad. A FIS of zero dwords
  gets a pad pair. Pad dwords have undefined contents.
- The RX buffer drops a FIS that starts with no free pair or no free mark
  slot (``frame_lost``, so the link answers R_ERR and no mark is written).
  A FIS that overflows part way is marked bad. ``almost_full`` is raised at
  192 pairs (384 dwords) and also when 7 of the 8 mark slots are in use.

Boundary (core_clk side)
~~~~~~~~~~~~~~~~~~~~~~~~

``port_link`` ports, besides clocks, resets, ``scan_en`` and the PHY pins of
its port:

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
                                    popped now, including the offered one
rx_next_valid          out   1      the first pair of a FIS behind the one
                                    being read was read ahead
rx_next_skip           in    1      pass over that FIS, whose mark is visible
rx_next_header         out   14     its tag (dword 1 bits 4:0), D bit and type
rx_next_end            out   1      that FIS's mark is visible
rx_next_good           out   1      with rx_next_end: CRC and decoding good
rx_next_dwords         out   12     with rx_next_end: its length in dwords
rx_head_end            out   1      the mark of the FIS being read is visible
rx_head_good           out   1      with rx_head_end: CRC and decoding good
rx_head_dwords         out   12     with rx_head_end: its length in dwords
tx_pair_valid          in    1      a pair for the TX buffer
tx_pair_ready          out   1      TX buffer has room
tx_pair_data           in    64     two dwords, FIS dword 0 first
tx_pair_eof            in    1      last pair of a FIS
tx_pair_dwords         in    12     with eof: FIS length in dwords without CRC
tx_free_pairs          out   9      free pairs in the TX buffer
tx_done                out   1      pulse: a FIS finished on the link
tx_done_status         out   2      0 R_OK, 1 R_ERR, 2 aborted
link_up                out   1      level: PHY ready and link idle-capable
dev_present            out   1      level: COMINIT seen since the last COMRESET
cominit_event          out   1      pulse: device sent COMINIT
serr_event             out   3      pulses: [0] CRC error, [1] 10b decode
                                    error, [2] protocol error
comreset_hold          in    1      level: send COMRESET while high
flush_req              in    1      level: abort, drop and empty both buffers
flush_ack              out   1      level: both buffers empty on both sides,
                                    link idle
link_ready             out   1      level: every crossing structure is up
=====================  ====  =====  ========================================

- Received FIS are padded to an even dword count. The core side never pops
  the newest visible pair of an open FIS until a later pair or its frame
  mark is visible, so a pointer that crosses ahead of the mark cannot turn
  the pad dword into payload.
- ``rx_pairs_visible`` may lag by a cycle but never overstates, and it is 0
  while flushing.
- ``tx_done_status`` 2 covers a device SYNC inside the frame and a flush.
  After a device SYNC the rest of that FIS is dropped from the buffer. A FIS
  lost to a link-side reset or a flush gets one pulse with status 2.
- ``serr_event[0]`` is raised at the EOF of a frame with a bad CRC,
  ``[1]`` for any received word with ``pN_rx_decerr``, inside a frame or
  not, and ``[2]`` for a primitive that the link does not know. All three
  are gated by ``link_up``, and their toggles are at least four cycles
  apart. A SYNC or a second SOF inside a frame closes it as bad without an
  event.
- ``flush_req`` is ``port_abort``. ``flush_ack`` follows a four-phase
  handshake and falls some cycles after ``flush_req`` falls. While flushing,
  the link sends SYNC, answers no X_RDY and starts no frame.
- When link control returns from a reception to S_IDLE it raises
  ``receive_end``, and the TX buffer holds ``frame_ready`` low until the
  core answers with a release through a synchronizer. One hold is
  outstanding at a time, and a reception that ends meanwhile raises the
  next one after the release. While a frame is held, the core may instead
  withdraw it (``tx_withdraw_req``): the TX side alone is emptied, as in a
  flush, and answered by its own done signal, with no ``tx_done``.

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

``cmd_engine`` and ``port_regs`` of port N:

==================  ===================  ==================================================
signal              direction            meaning
==================  ===================  ==================================================
issue               engine to registers  pulse, with ``issue_slot`` (5) and ``issue_ncq``
release_busy        engine to registers  pulse: header C bit set and the FIS sent with
                                         R_OK, so BSY and the slot's PxCI bit are cleared
engine_error        engine to registers  pulse: AXI error on the header, command FIS or
                                         PRDBC write, sets HBFS and ERR.E, and the command
                                         is not handed on
engine_busy         engine to registers  level: an ID 0 access of this port is in flight
complete_ack        engine to registers  pulse: PRDBC written and its response returned
ci, sact            registers to engine  32 each
cmd_st, tfd_busy    registers to engine  PxCMD.ST, and BSY or DRQ of PxTFD.STS
clb                 registers to engine  64, command list base
port_stop           registers to engine  level: issue nothing on this port
complete_req        registers to engine  level, with ``complete_slot`` (5)
==================  ===================  ==================================================

``engine_idle`` goes from ``cmd_engine`` to ``hba_regs``.

Completion of a non-queued command: ``port_regs`` raises ``complete_req``
with ``complete_slot``, ``cmd_engine`` writes ``prdbc`` (32, from the
transport) into header dword 1 and answers ``complete_ack`` after the write
response, and ``port_regs`` then clears the CI bit and sets the interrupt
status. A PIO block ends when PRDBC reaches the sum of the counts announced
since issue, ``pos_idle`` is high and the port has no data write open, or at
the latest with the next ``ev_d2h``, ``ev_sdb`` or ``ev_pio``, whose own
effects follow in the same cycle. A PIO data-in command completes at the end
of its last block: PRDBC is written, then the PxCI bit clears, then PSS is
set.

``port_regs`` also drives ``fb`` (64), ``fre``, ``comreset_hold`` and
``port_abort``. ``comreset_hold`` is high while PxSCTL.DET is 1 and while
GHC.HR is set, which lasts at least 128 core cycles. ``port_abort`` is a level, raised when PxCMD.ST
falls, on COMRESET, on GHC.HR, while ``link_ready`` is low, and on a fatal
error. It goes to the transport, the walker, ``axi_master`` and
``port_link.flush_req``. It falls once ``port_idle`` has been seen and the
cause is gone, where

``port_idle = transport_idle & pos_idle & abort_done & flush_ack & context_idle & ~engine_busy``

A new abort waits until ``port_idle`` has been low since the last one ended,
because ``flush_ack`` falls only some cycles after ``flush_req`` and a stale
``port_idle`` would end the new abort at once. A command that was active when
the abort began is not retried. Its slot stays set in PxCI until software
clears PxCMD.ST, as AHCI error handling expects.

``port_regs`` turns the link's ``tx_done`` into interrupt status: R_ERR sets
DIAG.H and IFS, and an aborted FIS sets IFS unless the port is already
aborting. ``prd_overflow`` from the walker sets IFS. ``ev_error[1]`` sets
INFS and ERR.T.

``reset_done`` goes from each ``port_regs`` to ``hba_regs``. It is raised
once GHC.HR is active, the 128-cycle COMRESET request has been made and
``port_idle`` has been seen. ``hba_regs`` clears GHC.HR when both ports show
``reset_done`` and ``engine_idle`` is high.

Transport
---------

Command FIS and contexts:

- Every accepted ``cfis`` writes that slot's context with index 0 and
  offset 0. A non-queued command, PRDTL 0 included, is also made the current
  context, with ``ctx_dir`` set to the inverse of ``cfis_write``.
- The transport takes ``ci`` and ``sact`` (32 each) from ``port_regs``. A
  tag is outstanding from its issue write until its bit is in neither, and
  only an outstanding tag's context is offered. The current context is
  dropped when its tag stops being outstanding.
- The transfer count of a non-queued DMA command is taken from the command
  FIS: 8 bits of sector count for C8h and CAh, 16 bits for every other
  opcode.
- On a DMA Setup FIS, ``ctx_dir`` is its D bit. A context whose tag is not
  outstanding, or whose direction differs from D, is not offered and raises
  ``ev_error[0]`` once the FIS's CRC and length are good.
- A data request (DMA Activate, DMA Setup with A set, PIO Setup for
  data-out) with no context current or being loaded is dropped and raises
  ``ev_error[0]``. While a data request is owed, or such a FIS is offered or
  being parsed, no command FIS starts. Nor does one start while a device FIS
  is ahead of the transport: ``rx_receiving`` (link control answering X_RDY
  or receiving a frame, synchronized into core_clk in ``port_link``) is
  high, a pair is offered, ``rx_pairs_visible`` is not zero, or the last
  pair of a FIS was taken in the cycle before (the next FIS's pairs show one
  cycle later).
- The transport releases a held frame at once when nothing is left in the
  receive path and either no write data is owed or no command FIS is in the
  TX buffer. Otherwise it withdraws the command FIS and sends it again,
  from its own copy of the five dwords (``command_copy``), after the Data
  FIS. ``cfis_ready`` is not pulsed again, so the issue write and the
  engine's issue run once.
- A context is offered only after the progress of the previous Data FIS was
  taken at ``pos_idle`` and the transport's payload FIFO is empty. ``ctx_commit`` or ``ctx_cancel`` comes in the cycle
  after both the acceptance and the EOF pair. The payload of a Data FIS
  waits in the RX buffer until ``ctx_commit`` of the DMA Setup before it.
- While a Data FIS is received for the current context or a FIS is
  dropped, a DMA Setup FIS for another tag behind it (``rx_next_header``)
  has its context read at once. The look-ahead passes over FIS whose mark
  is bad and over Data, Set Device Bits, Register D2H and unknown FIS. In
  order, such a Data FIS is received for the current context, such a bad
  FIS is dropped with its usual error, and the others are acted on as
  usual, while the context stays held. The DMA Setup FIS then finds its context and reads none. Any other
  FIS at the head drops the held context first, and a context that the
  early read refuses is read again in order, so that its error is raised as
  usual.
- A held context for another tag than the current one raises ``ctx_next``
  while its offer waits for the previous tag's payload, once the FIS's mark
  is good (``rx_next_*`` in any receive state, or ``rx_head_*``), and keeps
  it through the offer.
- On ``port_abort`` everything is dropped. A ``cfis`` already accepted is
  answered with ``cfis_sent`` and ``cfis_sent_ok`` low. A Register H2D FIS
  from the device raises ``ev_error[0]``.

FIS copies go out with ``fis_req_addr = {fb[63:8], offset}``, so PxFB may
change only while FRE is clear. A Register D2H, Set Device Bits, PIO Setup
or DMA Setup FIS is held and copied only once its CRC and length are good
(3, 1, 3 and 4 beats), and the next such FIS waits while a held copy
loads. An unknown FIS is always copied as one 8-beat burst with zero
strobes after its end. Its copy is requested once ``rx_pairs_visible``
covers it, when the EOF pair is offered, or after 31 cycles without
change.

Transport events to ``port_regs`` are pulses on core_clk. Each waits until no
FIS copy of the port is open and every data burst of the port that was open
when its FIS ended has its write response. The transport takes that count
from ``data_writes_open`` once its payload FIFO is empty, and counts off
``data_write_done`` pulses. Consecutive ``ev_dma`` merge into one.

============  =================================================================
event         fields
============  =================================================================
ev_d2h        status (8), error (8), irq bit, device (8), lba/count for PxSIG (32)
ev_sdb        status (8, only bits 6:4 and 2:0 apply), error (8), irq bit, sactive (32)
ev_pio        status, error, e_status (8), irq bit, transfer count (16), direction
ev_dma        irq bit (DMA Setup received)
ev_unknown    an unknown FIS was copied to the UFIS area
ev_error      3: [0] bad FIS type or length, DMA Setup without a matching
              context, data request with no command, Register H2D from
              the device, each with a good CRC, [1] received FIS bad (CRC,
              decoding, overflow, escape) or host Data FIS failed (R_ERR,
              or SYNC when not aborting, in any transmit state), [2] AXI
              error on a FIS copy
============  =================================================================

Tag context
-----------

``tag_ctx`` holds two words per tag in a 64x64 macro. Word 0 is
``{ctba[63:7], dir, valid, 5'b0}``, whose valid bit is written but not read,
and word 1 is
``{prdtl[15:0], index[15:0], offset[21:0], 10'b0}``. The transport loads a
tag's context on a DMA Setup FIS (early header read, plan section
"Throughput and latency") or on the issue of a command, and writes progress
back at the end of each Data FIS.

==================  ====  =====  ============================================
signal              dir   width  meaning
==================  ====  =====  ============================================
read_valid          in    1      read both words of a tag
read_ready          out   1      no read in progress and no clear running
read_tag            in    5
read_done           out   1      pulse, in the fourth cycle after acceptance
read_word0          out   64     valid with read_done, bypass applied
read_word1          out   64
write_valid         in    1      one pending write
write_ready         out   1      no write pending
write_tag           in    5
write_both          in    1      1: words 0 and 1, 0: word 1 only
write_word0         in    64
write_word1         in    64
idle                out   1      no clear, read or pending write
==================  ====  =====  ============================================

The pending write goes to the macro only in a cycle with no read in flight,
so a read of a tag whose write is pending takes the pending words. After
reset, ``tag_ctx`` clears all 64 words in 64 cycles before it takes a read.

PRD walker
----------

Transport to ``prd_walker`` (port local):

================  ====  =====  ============================================
signal            dir   width  meaning
================  ====  =====  ============================================
ctx_valid         out   1      context offered (early, before CRC)
ctx_ready         in    1      walker takes it
ctx_ctba          out   64     128-byte aligned (asserted)
ctx_prdtl         out   16
ctx_index         out   16     current PRD entry
ctx_offset        out   22     byte offset inside it, dword aligned (asserted)
ctx_dir           out   1      1: device to host (memory writes)
ctx_commit        out   1      pulse: FIS good, start fetching
ctx_cancel        out   1      pulse: FIS bad, drop the context
ctx_next          out   1      level: the context on ``ctx_*`` is good and
                               waits for the current tag's payload
ahead_busy        in    1      the walker's read of that context's first
                               entry waits to be taken; no context is read
pos_index         in    16     position after the last byte handed to AXI
pos_offset        in    22
pos_idle          in    1      no burst of this port owed or in flight
================  ====  =====  ============================================

The walker also gives ``dps_event`` and ``prd_overflow`` to ``port_regs``.
``dps_event`` is raised when the last beat of an entry with the I bit is
taken on W (device to host) or delivered on ``txd`` (host to device), not
at the write response.

- The walker forms the first PRD address when it accepts the context and
  raises its PRD read in the cycle after ``ctx_commit``, so ``axi_arvalid``
  follows two cycles after a commit, or three when the commit comes in the
  cycle of the handshake.
- Each PRD read asks for half the FIFO (``PRD_DEPTH``/2 entries), and a
  second one may follow before the first returns.
- While ``ctx_next`` is high the walker reads that context's first entry,
  with one read of two beats whose address comes from ``ctx_*``, into the
  FIFO outside the current context's count. The walker counts the beats of
  the PRD reads issued before it, which come first on the port's PRD ID, to
  tell its beats apart. The current context keeps fetching meanwhile, with
  one FIFO slot fewer, and both FIFO pointers step over the entry's slot.
  When the offered context is taken with ``ctx_next`` still high, it starts
  with that entry, stored or still on its way, and fetches from the next
  one. The entry is dropped when the FIFO is full at its first beat or its
  context goes away, and the pointers step over a dropped entry's slot until
  the read pointer has passed it. A context taken without the entry reads it
  again.
- ``ctx_ready`` and ``pos_idle`` come from registered idle state. They need
  no burst owed or in flight and no payload left for the current FIS, and
  they do not wait for PRD reads. A context is taken while PRD reads of the
  last one are still out, and their beats, which return first on the port's
  PRD ID, are counted and dropped. ``ctx_ready`` waits only when that count
  could exceed its room (112 beats at depth 8).
- Entries are split into bursts of at most 16 beats that never cross 4 KB.
  A short final device-to-host burst goes out once ``rxd_avail`` has not
  changed for 12 cycles.

Payload streams and bursts
--------------------------

Transport to the realigner (port local). The walker taps the valid, ready
and count signals of both streams.

================  ====  =====  ============================================
signal            dir   width  meaning
================  ====  =====  ============================================
rxd_valid         out   1      device-to-host payload dwords
rxd_ready         in    1
rxd_data          out   64     one or two dwords, first in [31:0]
rxd_count         out   2      1 or 2
rxd_avail         out   12     payload dwords that can be popped without
                               waiting for the link (to the walker)
txd_valid         in    1      host-to-device payload dwords, never stalled
txd_data          in    64
txd_count         in    2
txd_space         out   12     dwords the transport can take (to the walker)
txd_need          out   12     payload dwords still to fetch for this FIS
================  ====  =====  ============================================

``rxd_avail`` holds back one dword until the EOF pair is offered.
``txd_space`` is registered and keeps 6 dwords back. All three levels show a
pop or a delivery within two cycles.

Walker to realigner, per port:

================  ====  =====  ============================================
signal            dir   width  meaning
================  ====  =====  ============================================
burst_valid       out   1      registered
burst_ready       in    1      registered
burst_write       out   1      1: device to host (memory write)
burst_addr        out   64     dword aligned
burst_len         out   8      AXI length (beats minus one)
burst_dwords      out   6      payload dwords of the burst
burst_dps         out   1      the burst ends an entry with the I bit
burst_done        in    1      pulse per burst, in order
burst_done_dps    in    1      with burst_done: the burst had burst_dps
================  ====  =====  ============================================

A write burst is issued only when ``rxd_avail`` covers all of it, and a read
burst only when ``txd_space`` covers every returning beat, so a stalled port
never holds the shared AXI channels. The realigner holds up to 16 bursts per
port.

AXI requesters
--------------

``axi_master`` arbitrates seven requesters in a round robin within each
channel, so a requester that waits is granted before any other requester is
granted twice. Its address channels take one request every two cycles. Every
requester uses this bundle, less the signals noted:

==============  ====  =====  ==============================================
signal          dir   width  meaning
==============  ====  =====  ==============================================
req_valid       out   1
req_ready       in    1
req_write       out   1      not on the PRD requesters
req_addr        out   64
req_len         out   8      AXI length (beats minus one)
wd_valid        out   1      write data, in request order (not on PRD)
wd_ready        in    1
wd_data         out   64
wd_strb         out   8
wd_last         out   1
rd_valid        in    1      read data, never stalled
rd_data         in    64
rd_last         in    1
rd_err          in    1      RRESP not OKAY (not on the data requesters)
b_valid         in    1      write response (not on PRD or data)
b_err           in    1      BRESP not OKAY (not on PRD or data)
==============  ====  =====  ==============================================

==  =====================  ============  ==============  =============
ID  requester              prefix        ready           source unit
==  =====================  ============  ==============  =============
0   command engine         ``ce_``       registered      cmd_engine
1   PRD reads, port 0      ``p0_prd_``   registered      prd_walker
2   PRD reads, port 1      ``p1_prd_``   registered      prd_walker
3   data, port 0           ``p0_dat_``   combinational   realigner
4   data, port 1           ``p1_dat_``   combinational   realigner
5   FIS copies, port 0     ``p0_fis_``   registered      transport
6   FIS copies, port 1     ``p1_fis_``   registered      transport
==  =====================  ============  ==============  =============

- A requester with a registered ``ready`` has a holding register in the
  master for the request that it offered while ``ready`` was high.
- The master does not split at 4 KB. The walker does, and the master
  asserts that no burst crosses 4 KB.
- Errors of the PRD and data requesters reach the port as
  ``axi_err_event``, one bit per port.
- Per port, ``pN_data_writes_open`` (6 bits) counts the data bursts granted
  on AW whose response has not returned, and ``data_write_done`` pulses on
  each data write response. Responses return in order on one ID, so the
  transport can count off the bursts that were open when a FIS ended.
- On ``port_abort`` of a port, its held requests are dropped and its readies
  held low, its owed write beats are sent with WSTRB zero, and ``rd_valid``
  and ``b_valid`` are suppressed for it. ``abort_done`` rises when nothing
  of the port is in flight.
- Outstanding at most: 63 reads and 63 writes per port in the master, and
  16 data bursts per port in the realigner. Responses with an ID above 6
  are ignored.
- SIZE (3), BURST (INCR), LOCK (0), CACHE (0011b) and PROT (000b) are
  constants. RREADY and BREADY come from a flop that is set after reset.

Register port
-------------

``hba_regs`` registers ``reg_req`` and decodes the address. Port registers
(100h + 80h x N) are forwarded to ``port_regs`` of port N:

===============  ===========  ===============================================
signal           sharing      meaning
===============  ===========  ===============================================
preg_we          both ports   1: write
preg_addr        both ports   7 bits, byte offset in the port's block
preg_wdata       both ports   32
preg_req         per port     pulse
preg_ack         per port     pulse
preg_rdata       per port     32, valid with preg_ack
port_irq         per port     PxIS and PxIE not zero
reset_done       per port     see above
===============  ===========  ===============================================

``hba_regs`` sets IS.IPS from ``port_irq``, drives ``irq`` and gives
``hba_reset`` (GHC.HR) to every port. A one-cycle ``reg_req`` is served as
well as one held until ``reg_ack``. An access takes at least three cycles.
