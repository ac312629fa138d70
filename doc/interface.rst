Mansard-AHCI interface specification
====================================

Mansard-AHCI is an AHCI 1.3 host bus adapter with two SATA ports at
3.0 Gb/s and native command queuing. Software sees the AHCI register set
through a request/acknowledge register port and keeps command lists,
command tables, PRD tables and received-FIS areas in system memory, which
the block reads and writes through a 64-bit AXI4 master. Each port talks to
an external SATA PHY over a 16-bit parallel interface. This note specifies
what is seen at the ports and in the registers, fully enough to verify the
block from outside. Where it is silent, AHCI 1.3 and SATA 2.6 apply.

The note covers releases 1.0 to 1.2. Release 1.1 adds overflow status
(PxIS.OFS and PxIE.OFE), and release 1.2 sets CAP.SCLO. The rows and
paragraphs that concern them are marked. In release 1.0, bit 24 of PxIS and
of PxIE reads 0 and ignores writes. In releases 1.0 and 1.1, CAP reads
C024_1F01h.

Ports
-----

North edge, core_clk domain:

=======================  =====  ===  ==============================================
port                     width  dir  function
=======================  =====  ===  ==============================================
core_clk                 1      in   150 MHz core clock
core_rst_n               1      in   core reset, active low, asynchronous assertion
txclk_rst_n              1      in   phy_txclk domain reset
p0_rxclk_rst_n           1      in   p0_rxclk domain reset
p1_rxclk_rst_n           1      in   p1_rxclk domain reset
reg_req                  1      in   register request
reg_we                   1      in   1 write, 0 read
reg_addr                 12     in   byte address (bits 1:0 ignored)
reg_wdata                32     in   write data
reg_rdata                32     out  read data, valid with reg_ack
reg_ack                  1      out  access done
irq                      1      out  interrupt, level, active high
axi_*                    338         AXI4 master (below)
scan_en                  1      in   scan shift enable
test_mode                1      in   scan test mode (resets under pin control)
scan_in                  12     in   scan chain inputs
scan_out                 12     out  scan chain outputs
=======================  =====  ===  ==============================================

South edge, per port N (0 west, 1 east), and the shared TX clock:

=======================  =====  ===  ==============================================
port                     width  dir  function
=======================  =====  ===  ==============================================
phy_txclk                1      in   150 MHz PHY transmit clock, shared
pN_rxclk                 1      in   recovered clock of port N
pN_rx_data               16     in   received word, byte 0 in bits 7:0
pN_rx_charisk            2      in   bit i: byte i is a K character
pN_rx_decerr             1      in   10b code or disparity error in this word
pN_rx_cominit            1      in   level: PHY detects COMINIT/COMRESET signalling
pN_rx_comwake            1      in   level: PHY detects COMWAKE signalling
pN_tx_data               16     out  transmitted word, byte 0 first on the line
pN_tx_charisk            2      out  bit i: byte i is a K character
pN_tx_cominit            1      out  level: PHY sends COMRESET bursts
pN_tx_comwake            1      out  level: PHY sends COMWAKE bursts
pN_tx_elecidle           1      out  level: transmitter in electrical idle
pN_txclk_fwd             1      out  forwarded clock, phy_txclk inverted
=======================  =====  ===  ==============================================

RX pins are sampled on the rising edge of pN_rxclk. TX pins are launched
on the rising edge of phy_txclk, so the PHY captures them on the rising edge
of pN_txclk_fwd, half a period later. The pin timing is in the plan.

Clocks and resets
-----------------

The four clock inputs are mutually asynchronous. Each reset is asserted
asynchronously and released inside the block on its own clock.

=================  ================================================================
reset              what it clears
=================  ================================================================
core_rst_n         every core_clk register: HBA and port registers to their reset
                   values, the command engine, transports, tag contexts (their
                   valid bits), PRD walkers, realigner and AXI master, and the
                   core halves of both ports' buffers
txclk_rst_n        both ports' link control (link state, OOB), the TX launch
                   registers and the phy_txclk halves of the TX buffers and
                   primitive FIFOs
pN_rxclk_rst_n     port N's receive link (capture registers, descrambler, CRC)
                   and the rxclk halves of its RX buffer and primitive FIFO
=================  ================================================================

A reset of one domain alone behaves as follows:

- Other domains keep running. Each crossing structure (buffer pointers and
  their synchronizers, primitive FIFO, toggle pairs) is cleared in the
  other domain synchronously, after that domain has seen the request, and
  both halves restart together once both sides have answered. Nothing is
  cleared asynchronously in a domain whose reset is not asserted.
- txclk_rst_n or pN_rxclk_rst_n takes the affected ports' links down.
  PxSSTS.DET falls to 0, PxSERR.DIAG.N and PxIS.PRCS are set (once
  core_clk runs, if it was stopped during the reset), a command in
  progress on the port fails (PxIS.IFS and PxTFD.STS.ERR), any write burst
  of the port that owes data is completed with WSTRB zero, and its read data
  is dropped, so that the other port is never held. After the reset ends
  the link restarts out of band initialization by itself (COMRESET). The
  RW1C bits of PxIS keep their values through these resets and through a
  COMRESET. Only core_rst_n and GHC.HR clear them.
- core_rst_n clears everything that software sees. The AXI interconnect
  belongs to the core_clk reset domain and is reset with core_rst_n: the
  block does not finish AXI transactions that were outstanding when
  core_rst_n was asserted. After release the links are re-initialized with
  COMRESET.
- While the logic behind a port is in reset, the port accepts nothing:
  reg_ack stays low and a held reg_req is served after the reset ends;
  AWVALID, ARVALID and WVALID are low. The RX pins are ignored while
  pN_rxclk_rst_n is asserted, and the TX pins send electrical idle
  (pN_tx_elecidle high, data zero) while txclk_rst_n is asserted.

Minimum reset length: each reset must be asserted for at least 16 cycles of
its own clock (107 ns in func mode), with that clock running. Every
handshake that a reset starts completes after release, so no reset needs to
outlast another clock. A peer clock may be stopped during a reset; the
crossing then restarts when that clock runs again, and the port stays
unavailable until it does.

Register port
-------------

The master raises reg_req with reg_we, reg_addr and reg_wdata, and holds all
four stable until reg_ack is high for one cycle, which ends the access; for
a read, reg_rdata is valid in that cycle. The master drops reg_req in the
cycle after reg_ack and may raise it again one cycle later. An access takes
at least three cycles from reg_req to reg_ack, counted from the first
rising edge that samples reg_req to the edge that raises reg_ack. Every
address is
acknowledged; one with no register reads 0 and ignores writes. Outside the
reg_ack cycle of a read, reg_rdata is 0, also with the reg_ack of a write.

Registers
---------

Generic host control, at 000h:

======  ========  ====  =========  ================================================
offset  register  bits  access     meaning
======  ========  ====  =========  ================================================
00h     CAP       31:0  RO         C124_1F01h: S64A, SNCQ, SCLO (release 1.2),
                                   ISS = 2 (3 Gb/s), SAM, NCS = 31 (32 slots),
                                   NP = 1 (2 ports)
04h     GHC       31    RO 1       AE
                  1     RW         IE, enables irq
                  0     RW1, self  HR: resets the ports and their registers (PxCLB,
                                   PxCLBU, PxFB and PxFBU keep their values, as
                                   in AHCI), clears GHC.IE and IS, starts
                                   COMRESET on both ports, and reads 1 until
                                   done
08h     IS        1:0   RW1C       IPS, port N interrupt pending
0Ch     PI        31:0  RO         0000_0003h
10h     VS        31:0  RO         0001_0300h
24h     CAP2      31:0  RO         0
======  ========  ====  =========  ================================================

Port N registers, at 100h + 80h x N:

======  ========  ======  =========  ==============================================
offset  register  bits    access     meaning
======  ========  ======  =========  ==============================================
00h     PxCLB     31:10   RW         command list base, 1 KB aligned
04h     PxCLBU    31:0    RW         its upper half
08h     PxFB      31:8    RW         received-FIS base, 256-byte aligned
0Ch     PxFBU     31:0    RW         its upper half
10h     PxIS      30      RW1C       TFES, task file error status
                  29      RW1C       HBFS, AXI error response
                  27      RW1C       IFS, interface fatal error
                  26      RW1C       INFS, interface non-fatal error
                  24      RW1C       OFS, overflow status (release 1.1)
                  22      RO         PRCS, follows PxSERR.DIAG.N
                  6       RO         PCS, follows PxSERR.DIAG.X
                  5       RW1C       DPS, PRD entry with I bit done
                  4       RO         UFS, follows PxSERR.DIAG.F
                  3       RW1C       SDBS, Set Device Bits FIS with I
                  2       RW1C       DSS, DMA Setup FIS with I
                  1       RW1C       PSS, PIO Setup FIS with I
                  0       RW1C       DHRS, Register D2H FIS with I
14h     PxIE      as IS   RW         interrupt enables, same positions
                  24      RW         OFE, enables OFS (release 1.1)
18h     PxCMD     15      RO         CR, command list running, reads 1 from
                                     the first access after ST is written 1
                  14      RO         FR, FIS receive running
                  12:8    RO         CCS, slot last issued
                  4       RW         FRE, FIS receive enable
                  3       W1         CLO, clears PxTFD.STS BSY and DRQ, reads 0
                  2       RO 1       POD
                  1       RO 1       SUD
                  0       RW         ST, start
20h     PxTFD     15:8    RO         ERR, error register of the device
                  7:0     RO         STS, status (reset 7Fh)
24h     PxSIG     31:0    RO         signature (reset FFFF_FFFFh)
28h     PxSSTS    11:8    RO         IPM, 1 while the link is up
                  7:4     RO         SPD, 2 while the link is up
                  3:0     RO         DET: 0 none, 1 device seen, 3 link up
2Ch     PxSCTL    3:0     RW         DET: 1 holds COMRESET, 0 normal
                  11:4    RW         kept, no effect
30h     PxSERR    26      RW1C       DIAG.X, COMINIT received
                  25      RW1C       DIAG.F, unknown FIS
                  22      RW1C       DIAG.H, R_ERR received for a host FIS
                  21      RW1C       DIAG.C, CRC error
                  19      RW1C       DIAG.B, 10b decode error
                  16      RW1C       DIAG.N, PhyRdy change
                  11      RW1C       ERR.E, AXI error response
                  10      RW1C       ERR.P, protocol error
                  9       RW1C       ERR.C, persistent communication error
                  8       RW1C       ERR.T, transient data integrity error
34h     PxSACT    31:0    RW1S       NCQ tags outstanding; writes take effect
                                     only while ST is set
38h     PxCI      31:0    RW1S       commands issued; writes take effect only
                                     while ST is set
======  ========  ======  =========  ==============================================

Other bits read 0. Clearing PxCMD.ST stops the port: the current command is
abandoned, PxCI and PxSACT are cleared, and CR falls when none of the
port's command-list, PRD or data transfers (AXI IDs 0 for that port, 1 to
4) is still in flight and its buffers are empty. Received-FIS copies (IDs 5
and 6) belong to FIS receive: with FRE set they go on after ST is cleared,
and may be in flight when CR falls. FR follows FRE the same way.

Interrupts
----------

PxIS bits are set by the events listed above. IS.IPS[N] is set while
(PxIS and PxIE) is not zero for port N, and stays set until software writes
1 to it while the port condition is gone. irq is GHC.IE and any IS bit,
driven from a register one cycle after the change.

Memory structures
-----------------

The block follows AHCI 1.3. Command list at PxCLB: 32 headers of 32 bytes.
Header dword 0 holds CFL (4:0, dwords of command FIS), A (5), W (6,
host-to-device data), P (7), R (8), B (9), C (10) and PRDTL (31:16);
dword 1 is PRDBC; dwords 2 and 3 are CTBA (128-byte aligned). Command
table: command FIS at 00h, PRD table at 80h, 16 bytes per entry (DBA in
dwords 0 and 1, byte count minus one in dword 3 bits 21:0, I in bit 31).
Received FIS at PxFB: DMA Setup at 00h, PIO Setup at 20h, Register D2H at
40h, Set Device Bits at 58h, unknown FIS at 60h.

Restrictions: DBA must be dword aligned and each entry's byte count a
multiple of 4. The command FIS is always sent as 5 dwords (Register H2D).
Port multipliers, ATAPI, FIS-based switching, power management, staggered
spin-up, command completion coalescing and enclosure management are not
implemented. BIST loopback is not implemented, and a BIST Activate FIS is
handled as an unknown FIS. A DMA Setup FIS's buffer offset is ignored; the data of a tag
continues where its last Data FIS ended, which is the order in which NCQ
devices send it.

Command flow
------------

- Issue: when ST is set, PxTFD.STS has BSY and DRQ clear, PxCI has a bit
  set that is not the command in progress, and no host-to-device data that
  the device has asked for is still to be sent, the lowest such slot is
  issued. Ports are served in turn. The header and command FIS are read,
  PxCMD.CCS is set to the slot and PxTFD.STS.BSY is set, and the Register
  H2D FIS is sent.
- NCQ command (its PxSACT bit set before PxCI): the slot's PxCI bit clears
  when the device answers with a Register D2H FIS with BSY, DRQ and ERR
  clear. A Register D2H FIS with ERR leaves the bit set until ST is
  cleared. Its data
  follows a DMA Setup FIS naming its tag. Its PxSACT bit clears on a Set
  Device Bits FIS whose SActive field names it.
- Non-queued DMA or PIO command: the tag context is loaded at issue. The
  command ends at the Register D2H FIS with BSY and DRQ clear, except a PIO
  data-in command, which ends when its data has moved and the E_Status of
  its last PIO Setup FIS has BSY and DRQ clear (as ATA devices send no
  Register D2H FIS after PIO data-in). At the end, PRDBC is written into
  header dword 1, then the PxCI bit clears.
- PIO Setup FIS: each one's data block ends when PRDBC reaches the counts
  announced since issue and its data writes have their responses, and at
  the latest at the next Register D2H, Set Device Bits or PIO Setup FIS,
  ahead of that FIS's own effects. At the end of the block its E_Status
  goes to PxTFD.STS and its I bit sets PxIS.PSS, so the status effects of
  the FIS take place in their order. A block that PRDBC has not reached by
  then ends without E_Status or PSS.
- Device-to-host data of a Data FIS is written to the PRD entries of the
  current tag in order. Host-to-device data is sent on DMA Activate, on a
  DMA Setup FIS with A set and D clear, or after a PIO Setup FIS with D
  clear, as one Data FIS of exactly 8 KB, or what is left of that count if
  less. The count is the DMA Setup or PIO Setup transfer count, or for a
  non-queued DMA command the sector count of its command FIS times 512. The count is 8 bits (FIS byte 12, 0 meaning
  256) for C8h and CAh, and 16 bits (bytes 12 and 13, 0 meaning 65536) for
  every other command.
- With FRE set, every received FIS but Data FIS and DMA Activate is copied
  to its area. The copy's AWVALID rises at most 8 core cycles after the FIS
  becomes visible to core logic, when no other write of the port waits for
  the channel. With FRE clear a received FIS has the same register effects
  and is not copied.
- Header C bit: when it is set, the command needs no answer from the
  device. BSY and the slot's PxCI bit clear once the device answers the
  command FIS with R_OK (as for a software reset FIS, AHCI). PRDBC is not
  written.
- Completion order: PxCI and PxSACT bits are cleared, and PxIS bits set,
  only after the write responses of all earlier data writes of that port
  and of the received-FIS copy have returned. When software sees a command
  complete, its data and its FIS are in memory.

Command list override. A write of PxCMD with CLO set clears BSY and DRQ of
PxTFD.STS in the cycle that the write takes effect, and leaves the other
status bits and PxTFD.ERR as they are. It does so whether ST is set or
clear, although AHCI 1.3 defines CLO only with ST clear. With ST set, the
port may then issue a command from PxCI at once, even while the device is
still busy. The write sets ST and FRE to its bits 0 and 4 as any PxCMD
write does, and CLO always reads 0. Release 1.2 reports the function in
CAP.SCLO. The logic is the same in every release, and so are the outcomes
under "Ordering where requests meet". While a COMRESET is requested
(PxSCTL.DET = 1) or GHC.HR is in progress, PxTFD.STS is held at 7Fh and CLO
has no effect.

Errors
------

Each case sets the bits shown. After IFS, HBFS or TFES the command in
progress fails and the port issues no further command until software clears
ST (AHCI error recovery). INFS alone stops nothing. A received FIS with a
bad CRC, a decoding error or an early end gets only its own row, whatever
its type, length or tag. A command is current from its issue until its PxCI
and PxSACT bits are both clear, so a Data FIS after that has no current
command and a DMA Setup FIS for its tag finds no context.

==============================================  ==============  ======  ==========================
case                                            PxSERR          PxIS    the FIS or command
==============================================  ==============  ======  ==========================
received FIS with a bad CRC                     DIAG.C, ERR.T   INFS    answered R_ERR, dropped
received FIS with pN_rx_decerr on one of its    DIAG.B, ERR.T   INFS    answered R_ERR, dropped
words
pN_rx_decerr on a word outside a frame, while   DIAG.B                  none
the link is up
received FIS ended by SYNC or by a second SOF,  ERR.T           INFS    dropped
longer than 4,095 dwords, or overflowing the
RX buffer part way
received FIS that starts with no room in the                            answered R_ERR, dropped
RX buffer
primitive that is not in the link table         ERR.P                   ignored
received FIS of a known type with a wrong       ERR.P           IFS     dropped; an unknown
length, a Data FIS of more than 2,049 dwords                            FIS may have its first
(8 KB of data), an unknown FIS of more than 16                          64 bytes copied
dwords, Register H2D FIS from the device, Data
FIS with no current command, a FIS with no
dwords between SOF and its CRC
Data FIS while a host-to-device command is                              dropped, no status
current
DMA Activate or PIO Setup FIS with no command   ERR.P           IFS     not acted on
in progress
DMA Setup FIS for a tag with no context, or     ERR.P           IFS     not acted on
whose D bit differs from the direction of the
tag's command
Register D2H, Set Device Bits or PIO Setup FIS                  TFES    command fails
with STS.ERR, or a last E_Status with ERR
host FIS answered with R_ERR                    DIAG.H          IFS     command fails
host FIS ended by the device's SYNC before its                  IFS     command fails
result, unless the port is already aborting
device-to-host data beyond the end of the                       IFS,    command fails
PRD table (release 1.1)                                         OFS
device-to-host data beyond the end of the                       IFS     command fails
PRD table (release 1.0)
host-to-device data that the device asks for                    IFS     command fails
beyond the end of the PRD table
AXI error response                              ERR.E           HBFS    command fails
loss of the link                                DIAG.N, ERR.C   IFS     command fails, IFS only
                                                                        with a command outstanding
==============================================  ==============  ======  ==========================

A host Data FIS that fails (answered R_ERR, or ended by the device's SYNC
when the port is not already aborting) sets ERR.T and INFS as well, at any
point of the FIS and also for R_ERR to a frame in WTRM after ST was
cleared. For the loss of
the link, a command is outstanding when the port has taken its FIS for
sending and it has not completed, or when any PxSACT bit is set. A command
not yet taken stays in PxCI and is issued once the link is back. A COMINIT
is a loss of the link. A FIS that it cuts, in either direction, may also
set ERR.T and INFS.

Overflow status (release 1.1). OFS is set in the same cycle as IFS when a
device-to-host data transfer brings more data than the command's PRD table
holds, whether the table is already used up at a DMA Setup FIS or runs out
inside a Data FIS. A table with no entries (PRDTL 0) is used up from the
start. The command fails and recovery is the same as for any IFS. When the device asks for more host-to-device data than the PRD table
holds, nothing has been received, so IFS is set alone and OFS stays clear.
OFS reaches IS.IPS and irq through PxIE.OFE like every other bit, is
cleared by writing 1 to it, by core_rst_n and by GHC.HR, and is kept
through a link or rxclk reset and a COMRESET.

A Data FIS longer than its PIO Setup FIS announces is a device error whose
outcome is not specified. Data beyond the PRD table is an overflow as
above.

AXI4 master
-----------

64-bit data, 64-bit addresses, 4-bit IDs. Every burst is INCR with 8-byte
beats (SIZE 3), LOCK 0, CACHE 0011b, PROT 000b, at most 16 beats, and never
crosses a 4 KB boundary. IDs: 0 command engine (header and command FIS
reads, PRDBC writes), 1 and 2 PRD reads of port 0 and 1, 3 and 4 data of
port 0 and 1, 5 and 6 received-FIS copies of port 0 and 1. Reads of
different IDs may be outstanding together; the block accepts read data at
any time (RREADY may stay high) and write responses at any time. Write data
follows the order of AW. A write burst of a port is issued only when all its
data is in the block, and a read burst only when space is reserved for all
its data, so that one stalled port never holds a channel. Partial beats
carry WSTRB of 0Fh or F0h. An unknown FIS is copied to its area as one
burst of 8 beats (64 bytes) before its end is known, so beats past its end
carry WSTRB zero. A FIS that ends before any of its dwords is stored has
no type and is not copied. Every port abort (ST cleared, COMRESET, GHC.HR,
a link or rxclk reset, a fatal error) completes a write burst of that port
that still owes beats with WSTRB zero, and drops the port's read data.

Order between the two ports' transactions is free. Within one ID the AXI
rules hold. The block never reads an address that it is writing with an
outstanding burst.

SATA link (per port)
--------------------

Words and dwords. A dword is sent as two words, bytes 0 and 1 first. A
primitive is a dword whose byte 0 is a K character: K28.5 (BCh) for ALIGN,
K28.3 (7Ch) for all others. The PHY aligns K characters to byte 0 of a word;
the block finds dword alignment from the primitives.

=========  ===========  ==================================================
primitive  dword        use by the block
=========  ===========  ==================================================
ALIGN      7B4A_4ABCh   two sent after every 252 other dwords, dropped on receipt
CONT       9999_AA7Ch   received: repeat the previous primitive; never sent
SYNC       B5B5_957Ch   idle
X_RDY      5757_B57Ch   transmitter ready
R_RDY      4A4A_957Ch   receiver ready
SOF        3737_B57Ch   start of frame
EOF        D5D5_B57Ch   end of frame
WTRM       5858_B57Ch   transmitter waits for the result
R_IP       5555_B57Ch   receiver in progress
R_OK       3535_B57Ch   frame good
R_ERR      5656_B57Ch   frame bad
HOLD       D5D5_AA7Ch   pause, sender has no data or receiver no room
HOLDA      9595_AA7Ch   pause acknowledged
DMAT       3636_B57Ch   received: treated as R_IP; never sent
=========  ===========  ==================================================

After CONT, received dwords that are not primitives are ignored until the
next primitive other than ALIGN. The block never sends CONT, so it sends every primitive as
often as it lasts.

Scrambling and CRC. Every dword between SOF and EOF (FIS content and CRC)
is scrambled; primitives are not. The scrambler is the Galois LFSR
x^16 + x^15 + x^13 + x^4 + 1, set to FFFFh before each SOF, shifted left
once per bit, with the output bit taken as the register's MSB before each
shift and assembled from bit 0 up; its first two dwords are C2D2_768Dh and
1F26_B368h. The CRC is CRC-32 with polynomial 04C1_1DB7h, initial value
5232_5032h, each dword taken MSB first, no reflection and no final
inversion; it is computed over the unscrambled FIS dwords and sent after
them. Examples: the CRC of the single dword 0000_0000h is 3394_3510h, of
1234_5678h, 9ABC_DEF0h it is 74CA_6EA2h.

Out of band initialization, after any reset of the port's link domains or a
COMRESET request (PxSCTL.DET = 1, held while DET is 1):

1. The transmitter is in electrical idle. pN_tx_cominit is high while a
   COMRESET is requested (PxSCTL.DET is 1, or GHC.HR is in progress) and
   for 64 phy_txclk cycles after the request ends, so a COMRESET lasts at
   least 64 cycles. A request reaches the link within 8 phy_txclk cycles
   of the register write or of GHC.HR. After a reset of a link domain the
   COMRESET lasts 64 cycles counted from the release of that reset inside
   the block, which is up to 16 cycles after the reset pin rises; after a
   core reset it ends within 89 phy_txclk cycles of the pin.
2. The block waits for pN_rx_cominit to rise and fall (device COMINIT),
   then sets PxSERR.DIAG.X and PxSSTS.DET = 1. If pN_rx_cominit has not
   risen 2^16 phy_txclk cycles after the COMRESET began, step 1 is
   repeated.
3. pN_tx_comwake is high for 64 cycles. The block waits for pN_rx_comwake
   to rise and fall. If it has not risen 2^16 cycles after the block's
   COMWAKE ended, the sequence starts again at step 1. A COMINIT during the
   block's COMWAKE restarts its 64 cycles.
4. The transmitter leaves electrical idle and sends D10.2 (4A4A_4A4Ah as
   data) until it receives an ALIGN, then sends ALIGN until it receives
   three primitives other than ALIGN in a row. The link is then up
   (PxSSTS.DET = 3) and sends SYNC. If the link is not up 2^17 cycles after
   step 4 began, one limit for both phases, the sequence starts again at
   step 1.

A COMINIT from the device at any later time, with the link up or not,
sets PxSERR.DIAG.X and restarts the sequence at step 3. It also sets
PxTFD.STS.BSY and leaves the other bits of PxTFD. The first Register
D2H FIS after the link comes up sets PxSIG.

Transmitting a FIS: from idle (sending SYNC and receiving SYNC), the block
sends X_RDY until it receives R_RDY, then SOF, the scrambled dwords and
CRC, EOF, then WTRM until it receives R_OK or R_ERR, then SYNC. It starts a
frame only when the whole FIS, or at least 256 dwords of it, is in the TX
buffer. The newest two dwords of a FIS wait until two more, or its end,
are in the buffer, so a frame can send HOLD after 254 dwords. If the device
sends HOLD, the block sends HOLDA within 20 dwords and
resumes when HOLD stops. If the TX buffer runs dry inside a frame, the block
sends HOLD until data is there. If the device sends SYNC inside a frame, the
block sends SYNC, drops the rest of the FIS and reports it as failed (see
"Errors"). If both sides send X_RDY, the block gives way: it answers R_RDY,
receives the device's frame, and then sends its own. After every FIS that
it receives, a host FIS that has not started waits until the core has taken
every received FIS. A command FIS that waits while a DMA Activate, or a DMA
Setup FIS with A set and D clear, asks for write data is withdrawn and sent
again after that Data FIS. While a port abort is
in progress (ST cleared, COMRESET, GHC.HR, a reset, a fatal error), the
block sends SYNC, answers no X_RDY and starts no frame. A frame already in
WTRM still waits for its result.

Receiving a FIS: on X_RDY the block sends R_RDY, on SOF it sends R_IP, and
it stores the descrambled dwords. The RX buffer is full when it holds 384
dwords or more (its high-water mark, derived in the plan) or 7 received FIS
whose last pair the core has not yet read. It also counts as full while its
crossing is down, from a reset of either clock domain until both clocks run
and the crossing restarts, and a frame during which the crossing went down
is answered R_ERR. While it is full, the block sends HOLD
inside a frame until the level falls, and in idle it answers X_RDY with
SYNC, not R_RDY. It answers the device's HOLD with HOLDA, except while it
is full, when it goes on sending HOLD. After EOF it sends
R_IP until the CRC is checked, then R_OK if the CRC was good, no word had
pN_rx_decerr and the FIS fitted in the buffer, else R_ERR, until the device
sends SYNC. A SYNC, a second SOF or a COMINIT inside a frame ends it, and
the FIS is dropped.

Ordering where requests meet
----------------------------

=========================================  =======================================
case                                       outcome
=========================================  =======================================
software writes 1 to a RW1C bit in the     the bit stays set (set wins)
cycle that hardware sets it
a receive overflow in the cycle that       OFS stays set (set wins), and IFS
software writes 1 to PxIS.OFS (release     is set with it
1.1)
hardware clears a PxCI or PxSACT bit in    the bit ends set (the write is applied
the cycle that software sets it            after the clear)
software writes PxCI while ST is clear     ignored
software clears ST during a command        the command is abandoned, PxCI and
                                           PxSACT read 0 from the next access,
                                           CR falls when the port is idle
read of PxCI, PxSACT or PxTFD during a     returns the value before or after the
completion                                 update; both are consistent, since the
                                           update is applied in one cycle
both ports request AXI in one cycle        served in turn; order between ports
                                           is free
DMA Setup for a tag whose progress is      the pending progress is used
still being written back
device X_RDY while the host sends X_RDY    host gives way (see above)
COMRESET during a transfer                 the link is lost (see "Errors"): a
                                           command outstanding fails with IFS
                                           and keeps its PxCI bit until ST is
                                           cleared, then out of band
                                           initialization
link or rxclk reset during a write burst   burst completed with WSTRB zero,
                                           command failed
a FIS that completes while a port abort    its PxIS bits and its PxCI or PxSACT
or a fatal error begins                    clear may or may not be made (the
                                           order is free); its copy is written
                                           when FRE is set
irq and a register write in one cycle      irq follows the new value one cycle
                                           later
PxCMD.CLO takes effect in the cycle that   PxTFD.STS takes the new status with
a Register D2H FIS, a PIO Setup FIS or     BSY and DRQ clear (CLO wins), and
the end of PIO data-in (E_Status) updates  PxTFD.ERR is updated as without CLO
PxTFD, whatever its BSY and DRQ
PxCMD.CLO in the cycle of a Set Device     both apply, since the FIS never
Bits FIS                                   changes BSY or DRQ
PxCMD.CLO in the cycle that COMINIT is     BSY set (COMINIT wins), DRQ clear
received
PxCMD.CLO in the cycle that a command is   BSY set (the issue wins), DRQ clear
issued
=========================================  =======================================

Throughput and measured figures
-------------------------------

Each port moves one 16-bit word per link cycle each way (300 MB/s), and the
AXI master one beat per core cycle. The testbench's memory answers reads
after 2.0 us (300 core cycles) and writes 2.0 us after their last beat, and
the plan shows that both ports then stream at full payload rate with PRD
entries of 512 bytes. The workload run prints:

- ``FIGURE data_mbps``: the lowest, over ports and directions, of payload
  bytes of Data FIS divided by the link time from SOF to EOF of those FIS,
  in MB/s. The device sends Data FIS of 8 KB.
- ``FIGURE host_hold_dwords``: HOLD dwords sent by the block between SOF
  and EOF of Data FIS, in either direction.
- ``FIGURE tag_switch_cycles``: the most core cycles of any uncontended tag
  switch, counted from the core cycle in which a good DMA Setup FIS is
  visible to core logic to the cycle with axi_arvalid for that tag's first
  PRD read. Seen from the pins, a FIS becomes visible to core logic at most
  LINK_RX_CYCLES core cycles after the rising pN_rxclk edge that samples
  the second word of its EOF primitive; the testbench subtracts that
  number. LINK_RX_CYCLES is given in the plan, section "Clocking".

Test mode
---------

In shift mode scan_en and test_mode are 1 and all four clocks run at
25 MHz. The 12 chains run from scan_in[i] to scan_out[i]: chains 0 to 7 on
core_clk, 8 and 9 on phy_txclk, 10 on p0_rxclk and 11 on p1_rxclk. With
test_mode at 1 every flop's reset comes straight from its reset pin. In
functional mode scan_en and test_mode are 0 and scan_out is 0. The SRAM
macros are not in the chains.

The TX pins of both ports are not held in shift mode. ``pN_tx_data``,
``pN_tx_charisk``, ``pN_tx_cominit``, ``pN_tx_comwake`` and
``pN_tx_elecidle`` follow their launch registers, which are in chains 8 and
9, so they toggle with the chain data at 25 MHz, and ``pN_txclk_fwd`` runs
with phy_txclk. The SoC must hold each PHY during shift so that it does not
act on these pins, in particular on ``tx_cominit``, ``tx_comwake`` and
``tx_elecidle``. The pins keep the functional window in shift mode: data
valid from 1.5 ns before to 1.0 ns after each rising edge of
``pN_txclk_fwd`` at the pins, so a PHY that captures them captures clean
values.
