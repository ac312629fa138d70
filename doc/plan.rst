Mansard-AHCI plan
=================

Mansard-AHCI is a two-port SATA 3 Gb/s AHCI host controller with native
command queuing, built in IHP SG13G2 with a 150 MHz core clock. Each port
has its own link and transport layers. A shared command engine, PRD walker
logic, byte realigner and 64-bit AXI4 master move commands, received FIS
and data between the ports and memory. The block sits between the two SATA
PHY macros to the south and the SoC interconnect to the north.

We build it as one flat level, ``mansard_ahci``, of about 31,000 standard
cells and ten SRAM macros. At this size a flat run takes minutes, and a
hardened port would add abstracts, budgets and a second IR-drop share
without giving anything that placement regions don't.

What is seen at the pins and in the registers is in the interface
specification. The hierarchy and the signals between units are in the
microarchitecture note. This plan gives the sizes, clocking, floorplan and
budgets, and derives the figures that the other two rely on.

Units
-----

The per-port rows count once per port (10,700 cells each), so the total is
31,000 cells before hold buffers.

===========================================  ===========  ==================================================  =======
unit                                         clock        job                                                 cells
===========================================  ===========  ==================================================  =======
``link_rx`` (per port)                       pN_rxclk     capture registers, ALIGN and CONT removal,            1,200
                                                          primitive decode, descrambler, CRC check, dword
                                                          assembly
``link_ctrl`` (per port)                     phy_txclk    OOB, link state machine, HOLD, primitive and          2,000
                                                          ALIGN insertion, CRC, scrambler, TX launch
                                                          registers
``rx_buffer``, ``tx_buffer`` (per port)      both sides   bank steering, Gray pointers, frame FIFO,               900
                                                          crossing resets
``transport`` (per port)                     core_clk     FIS parse and build, received-FIS copy                2,200
``port_regs`` (per port)                     core_clk     AHCI port registers                                   1,500
``tag_ctx`` (per port)                       core_clk     context load, progress write-back and its bypass        600
``prd_walker`` (per port)                    core_clk     PRD prefetch FIFO of ``PRD_DEPTH`` entries, burst     2,300
                                                          split
``hba_regs``                                 core_clk     generic host control, interrupt                         500
``cmd_engine``                               core_clk     slot scan, header and command FIS fetch, NCQ          3,500
                                                          issue
``axi_master``                               core_clk     channel arbitration, 4 KB split, write                2,500
                                                          responses, owed beats of flushed bursts
``realigner``                                core_clk     byte realignment in both directions                   2,500
wrappers                                     all          SRAM, clock gate, clock inverter, synchronizer,         600
                                                          reset and crossing-reset wrappers
===========================================  ===========  ==================================================  =======

``PRD_DEPTH`` moves the size most, at about 90 flops per entry and port. It
is planned at 8 and accepted from 4 to 16, and we keep it at 8 or more,
because at 4 with 512-byte entries the PRD lead derived under "Throughput
and latency" falls short of the latency that the buffers tolerate. After
the first synthesis it is set within 8 to 16 to come nearest 31,000 cells,
since a deeper FIFO buys tolerance of memory latency. If the count at 8 is
already above 31,000, the planned size is corrected instead.

Memories
--------

==========================  ================================  ============  ============  =========================================
instance                    macro                             A side        B side        use
==========================  ================================  ============  ============  =========================================
pN RX bank 0, 1             RM_IHPSG13_2P_256x32_c2_bm_bist   pN_rxclk,     core_clk,     RX buffer of 512 dwords, even dwords in
                                                              write         read          bank 0
pN TX bank 0, 1             RM_IHPSG13_2P_256x32_c2_bm_bist   phy_txclk,    core_clk,     TX buffer of 512 dwords
                                                              read          write
pN tag context              RM_IHPSG13_1P_64x64_c2_bm_bist    core_clk                    32 tags of two words
==========================  ================================  ============  ============  =========================================

The two-port macro is 702.83 x 136.97 um (96,267 um2) and the single-port
macro 784.48 x 64.36 um (50,490 um2), so the ten macros take 871,111 um2.

The kit's slow Liberty gives a clock-to-output of 5.25 to 5.5 ns on both
macros and input hold times up to 1.03 ns. We therefore keep one rule for
every macro:

- Every SRAM output goes straight into a register at the macro's pins, and
  every input comes from a register there.
- The macro clock pins sit on an early branch, 0.2 to 0.4 ns ahead of their
  domain's registers and within its 0.6 ns skew. After extraction the
  branches land 0.21 to 0.41 ns ahead of the mean (``make clock-figures``,
  layout "Closure in the flow").
- One delay cell is budgeted on each of the 560 functional SRAM inputs
  (about 9,000 um2), because the early branch alone leaves input hold at
  -0.3 to -0.5 ns at the slow corner.
- The wrappers tie ``A_DLY`` and ``B_DLY`` to 1 and the BIST inputs off.

With this rule the read path at the slow corner is 5.5 ns x 1.05 (OCV) plus
0.35 ns of scan-flop setup and 0.2 ns of uncertainty, 6.33 ns in a period of
6.666 ns. That leaves 0.34 ns before the early branch adds its 0.2 to
0.4 ns.

Clocking
--------

All four clock sources are mutually asynchronous. The spread-spectrum
modulation on phy_txclk and on the recovered clocks is down-spread, so it
only lengthens the period. The SDC name of each clock is its source port.

================  ==========================  =============  ==========  ==================================================
clock             source                      func period    shift       drives
================  ==========================  =============  ==========  ==================================================
core_clk          SoC generator, north        6.666 ns       40 ns       all core logic, B side of every buffer, tag-context
                                                                         SRAMs
phy_txclk         PHY TX PLL, south centre    6.666 ns       40 ns       link control and TX of both ports, A side of TX
                                                                         buffers, TX launch registers, forwarded clocks
pN_rxclk          each port's CDR, in its     6.664 ns       40 ns       RX capture registers, link RX, A side of RX buffers
                  south pin group
pN_txclk_fwd      phy_txclk inverted by one   6.666 ns       40 ns       the PHY's TX capture
                  ``clock_inv`` per port
================  ==========================  =============  ==========  ==================================================

The rxclk period is that of 150 MHz plus 350 ppm. The modes are ``func``
and ``shift``. In shift mode every source clock runs at 25 MHz.

Each port's 21 RX capture registers hang on one short branch of its rxclk.
Its 21 TX launch registers and its forwarded-clock inverter hang on one
short branch of phy_txclk. Each of these branches has at most 1.0 ns of
insertion and 150 ps of arrival spread. Every other flop and macro has at
most 3.0 ns of insertion, and the skew within each domain is at most
0.6 ns. The kit's fanout limit of 8 applies to clock nets too.

Forwarded clock
~~~~~~~~~~~~~~~

TX data is launched on the rising phy_txclk edge. The forwarded clock rises
on the falling phy_txclk edge, so the PHY captures half a period later. The
PHY asks for data valid from 1.5 ns before to 1.0 ns after each rising edge
of pN_txclk_fwd at the pins, which is an output delay of max 1.5 ns and
min -1.0 ns against the forwarded clock. Because the launch registers and
the inverter share one branch, the insertion cancels and only the spread
``s`` between them remains. Each TX pin is driven from its launch register
through one output buffer, and the forwarded clock from the inverter
through one output buffer too. With ``t_cq + t_out`` the launch register
and output buffer to the TX pin, and ``t_fwd`` the inverter and its output
buffer from the inverter's input to the rising pin edge:

- setup margin = T/2 + t_fwd - t_cq - t_out - 1.5 ns - s - 0.2 ns
- hold margin = T/2 - 1.0 ns + t_cq + t_out - t_fwd - s - 0.05 ns

We take T/2 = 3.333 ns and s = 150 ps. The cells are those of the layout of
release 2.1: sg13g2_sdfrbpq_1 launch registers, sg13g2_buf_1 or
sg13g2_buf_2 output buffers on the TX pins, and sg13g2_inv_4 with an
sg13g2_buf_1 output buffer on the forwarded clock, each pin loaded with the
20 fF of the constraints. The delays are the timer's on the extracted
layout with 5% OCV, late on the data side and early on the forwarded side
for setup (``make check-tx`` on the release 2.1 layout). ``t_cq + t_out``
is the worst pin of each port: port 0's register of ``p0_tx_data[15]``
drives a long wire to its output buffer by the pin.

==========  ======  ============  ==============  ==============
corner      port    t_fwd         t_cq + t_out    setup margin
==========  ======  ============  ==============  ==============
slow        0       0.212 ns      0.685 ns        1.010 ns
slow        1       0.215 ns      0.611 ns        1.088 ns
fast        0       0.088 ns      0.269 ns        1.302 ns
fast        1       0.090 ns      0.244 ns        1.329 ns
==========  ======  ============  ==============  ==============

The TX setup margin at the slow corner must be at least 1.010 ns on port 0
and 1.088 ns on port 1. The measured margin is higher by the 150 ps less
the spread that the layout has, and by the credit for the clock path that
launch and capture share. The hold side has over 2 ns at both corners. The
earlier derivation (1.12 ns at the slow corner) took a pin driven by the
launch register itself, with no output buffer on either side.

These figures assume that phy_txclk is high for half its period at the
branch. Any shortening of the high phase comes off the setup margin.

RX capture
~~~~~~~~~~

The PHY holds RX data valid from 1.8 ns before to 1.4 ns after each rising
pN_rxclk edge, which is an input delay of min 1.4 ns and max
6.664 - 1.8 = 4.864 ns against the clock at the pin. With ``I`` the
insertion from the pN_rxclk pin to the capture registers and ``d`` the data
delay from the pin:

- setup margin = 1.8 ns + I - d - t_setup - 0.2 ns
- hold margin = 1.4 ns - I + d - t_hold - 0.05 ns

For sg13g2_sdfrbp_1 the Liberty gives a setup time of 0.35 ns (slow) and
0.14 ns (fast), and hold times of -0.22 ns (slow) and -0.10 ns (fast).
Insertion eats the hold side. At the full 1.0 ns of insertion and d = 0,
the hold margin is still 0.57 ns (slow) and 0.45 ns (fast), and the setup
margin is 2.25 ns at the slow corner. This is why the RX branch must stay
within its 1.0 ns.

Receive latency
~~~~~~~~~~~~~~~

The interface specification defines ``tag_switch_cycles`` from the core
cycle in which a FIS becomes visible to core logic. Seen from the pins, a
FIS is visible at most ``LINK_RX_CYCLES`` core cycles after the rising
pN_rxclk edge that samples the second word of its EOF primitive. The path
runs through the capture registers, primitive decode, descrambler and CRC
check in pN_rxclk, the frame-mark write, the two-flop synchronizer with up
to one cycle of phase, and the core-side register that presents the mark.

===================  =====================================================
figure               value
===================  =====================================================
``LINK_RX_CYCLES``   10 (9 at the nominal 6.664 ns, 10 at the 0.5%
                     spread-spectrum end of 6.70 ns), measured by the
                     port link unit testbench over 60 frames at each of
                     six clock phases
===================  =====================================================

Crossings and resets
--------------------

Crossings are of four kinds:

- Buffer data is qualified by Gray pointers through ``sync_2ff``. Both
  pointers of a buffer count dword pairs (one address in both banks), so a
  synchronized pointer moves one Gray step at a time although the core side
  moves two dwords a cycle. Each FIS is padded to an even dword count in
  the buffer, and its true length travels in the frame FIFO.
- Received primitives go from pN_rxclk to phy_txclk through an eight-entry
  flop FIFO with Gray pointers.
- Commands between core and link (send FIS, COMRESET) use toggle
  handshakes.
- Levels such as PHY ready and buffer almost-full use two-flop
  synchronizers.

The data pointer and the frame mark of a FIS cross on separate
synchronizers, so the pointer can arrive first. The core side therefore
never takes the newest visible pair of an open FIS until a later pair or the
frame mark is visible. Otherwise the pad dword of an odd-length FIS would be
taken as payload.

Every reset is asserted asynchronously and released through ``reset_sync``
in its own domain. A crossing structure (buffer pointers and their
synchronizers, primitive FIFO, toggle pairs) has a half in each domain, and
each half is cleared asynchronously only by its own domain's reset. The
other half is cleared synchronously by the ``crossing_reset`` handshake of
the microarchitecture note:

- The side in reset sets its request flop asynchronously.
- The other side synchronizes the request, clears its half synchronously,
  blocks its outputs and acknowledges.
- Both halves restart once each side has seen the other's answer, and only
  then does the structure report itself up.

Nothing is cleared asynchronously in a domain whose reset is not asserted,
so running logic never sees a flop change under it. The handshake needs no
clock during the reset. If the peer clock is stopped, the side that was
reset waits until that clock runs. A port stays unavailable (``link_ready``
low) until every crossing structure of the port is up, and no port accepts a
transfer while the logic behind it is in reset. The minimum reset length is
given in the interface specification, section "Clocks and resets".

Link aborts (SYNC escape, COMRESET, PxCMD.ST cleared) use a second
handshake per port, ``flush_req`` and ``flush_ack``. It stops both sides,
empties both buffers and frame FIFOs, and settles owed AXI beats as for a
reset before the next FIS is taken.

A reset or abort that flushes a buffer can strand an AXI burst. The AXI
master counts the beats it owes. It completes a write burst whose source was
flushed with WSTRB at zero, accepts and drops the read beats of a flushed
destination, and the command is failed, so the other port never waits
behind it.

Clock gates use ``clock_gate`` around sg13g2_slgcp_1, with its test enable
on ``scan_en``.

Floorplan
---------

The SRAMs block Metal1 to Metal4. Metal5 runs east to west, so a signal
crosses a macro only in that direction, and north-south traffic needs
channels beside the macros. The data flow runs from the PHY at the south,
through the buffers, to the AXI pins at the north.

::

   north   reg, irq          AXI (338), core_clk              resets, scan
   +-------------+----------------------------------------+-------------+
   | p0 TX bank1 |  AXI master                            | p1 TX bank1 |
   |==== C2 =====|  hba_regs, cmd_engine                  |==== C2 =====|
   | p0 TX bank0 |  PRD walkers         [tag ctx p0]      | p1 TX bank0 |
   | p0 RX bank1 |  transports          == ctx channel == | p1 RX bank1 |
   |==== C1 =====|                      [tag ctx p1]      |==== C1 =====|
   | p0 RX bank0 |  realigner (placed)                    | p1 RX bank0 |
   |   port 0 link logic   |   phy_txclk trunk   |   port 1 link logic  |
   +--------------------------------------------------------------------+
   south              p0 pins      phy_txclk      p1 pins

     column 703 + lane 60     middle 1,497          lane 60 + column 703
                         core 3,023 x 968 um

Outline
~~~~~~~

The utilization is cells and macros over core area, taken on the
scan-replaced netlist at the floorplan and judged on the placed database
before the clock tree. The tree, hold cells and repair add 15 to 20%, so the
routed figure (about 55%) is only recorded. The die is 3:1 with a 30 um
margin around the core.

- Area at 52%: (871,111 + 650,000) / 0.52 = 2,925,214 um2 of core.
- With the die at 3H x H and the core at (3H - 60) x (H - 60), solving
  (3H - 60)(H - 60) = 2,925,214 gives H = 1,027.7 um.
- Rounded to 256 rows of 3.78 um, the core is 3,023.0 x 967.7 um and the
  die 3,083.0 x 1,027.7 um.

The standard-cell area was an estimate until the first synthesis. The
table below is recomputed by the floorplan script from the scan-replaced
netlist and is fixed at RTL freeze. The synthesized design came out at
about 58,000 cells with ``PRD_DEPTH`` at 8, well above the estimate of
31,000 and under the ceiling of 62,000, so ``PRD_DEPTH`` stays at 8 and the
planned size is corrected to the measured one. The growth is spread over
the units (each port's link and buffers about 6,300 cells, transport and
tag context about 6,900, walker about 6,000, and the realigner and AXI
master about 5,300 and 5,800), mostly in registers that the SRAM rule and
the crossings require and in multiplexers on register enables.

==============================  ======================  ======================
figure                          planned                 first synthesis
==============================  ======================  ======================
standard cells                  31,000                  58,338
``PRD_DEPTH``                   8                       8
standard-cell area with scan    650,000 um2             1,174,633 um2
macro area                      871,111 um2             871,111 um2
core area                       2,925,214 um2           4,032,656 um2
core                            3,023.0 x 967.7 um      3,544.3 x 1,137.8 um
die                             3,083.0 x 1,027.7 um    3,604.8 x 1,201.6 um
==============================  ======================  ======================

The floorplan sizes the core so that the placed database, with its
placement buffers, reaches 52% before the clock tree (52.4% in the run
recorded under runs/); the floorplan itself starts at 50.6%.

The compact derivative takes its outline from an area goal instead of from
52% ("Compact derivative 1.0" below).

Columns
~~~~~~~

Each port's four buffer macros stand in a column at its own end of the die,
flush with the side edge, above that port's link logic. RX bank 0 (MX, pins
up) and RX bank 1 (R0, pins down) face channel C1. TX bank 0 (MX) and TX
bank 1 (R0) face channel C2. Each channel is about 100 um high, holds both
domains' interface registers for its two macros and opens toward the die
centre. A vertical lane about 60 um wide on the column's inner side carries
link signals and link clock branches from the south band up to C1 and C2.

The heights from the south are: link band 190 um, RX bank 0 137 um, C1
100 um, RX bank 1 137 um, a 10 um gap, TX bank 0 137 um, C2 100 um and TX
bank 1 137 um. That is 948 um of the 968 um core, which leaves 20 um at the
north edge.

Middle and south band
~~~~~~~~~~~~~~~~~~~~~

The middle is 3,023 - 2 x (703 + 60) = 1,497 um wide. The AXI master sits
under the AXI pins, the register file by its pins, and each transport leans
toward its port's column. The realigner is left to the placer, which puts
it in the south of the middle (below). The two tag-context SRAMs are
stacked in the middle and face a shared channel with the context logic.
Each is 784 um wide, so 356 um is left on each side for north-south
traffic.

Port 0's pins lie just inside the inner end of its column, and port 1's
mirror them. Each port's link logic lies under its column. Its port
registers are fenced within about 60 um of their pins. The phy_txclk trunk
is built by hand on Metal5 with strong buffers, from the centre pin to a
tap at each port's TX register cluster. We budget the insertion to the TX
launch registers as 0.6 ns of trunk and 0.3 ns of branch, because a tree
grown by the tool over 1.1 mm would come to about 1.3 ns with OCV.

The plan put the port pins within about 600 um of the phy_txclk pin, on the
3,083 um die of the estimate. The die grew to 3,613 um with the netlist, so
each trunk now runs about 1,030 um (1,034 and 1,020 um in four stages in
the layout recorded as "Closure in the flow" under runs/). The insertion
budget still holds there: the trunk tap is reached at 0.64 ns and the TX
launch registers at 0.89 ns at the slow corner, after extraction. Moving
the pins toward the centre instead would lengthen every TX and RX wire
between the pins and the port registers, whose spread the PHY interface
bounds, so we keep the pins at the columns and the longer trunk.

The first plan put the realigner under the AXI pins with the AXI master.
No region holds it there, and the placer put it along the south of the
middle, below the tag-context macros. The 1,307 cells named
``u_realigner`` (1,140 scan flops and 167 tie cells) stand as follows on
the DEF of the release layout ("Sign-off of release 1.0" under runs/) and
the same on its placed database, in um from the die's south-west corner.
The box covers the cells' outlines, and the centroid and shares take their
centres.

====================================  ======================
figure                                placed
====================================  ======================
bounding box, x                       904.3 to 2,795.5
bounding box, y                       34.0 to 1,126.4
centroid                              (1,739.1, 348.0)
share in the south third (y < 401.8)  75.1%
share in the north third (y > 803.6)  16.5%
====================================  ======================

The realigner has no pins of its own. Counting unnamed logic with the unit
whose registers it feeds, as the placement picture does, 86% of its 6,679
signal nets at placement stay inside it. Of the rest, 321 go to the AXI
master and 193 to the two PRD walkers, which stand in the north third (81%
of the AXI master, 78% and 56% of the walkers), 130 go to the command
engine around the tag-context macros, and 280 go south to the two
transports, whose payload streams it takes and gives. The transports lean
toward the RX banks and link logic of their ports, with centroids at
y = 472 and 370 um.

The wires alone would pull the realigner north, but the placer also holds
the cells to an even density, and the realigner is a block of 116,000 um2,
about the size of the AXI master, that is tied mostly to itself. Without
it, the south third of the middle (x = 793 to 2,820 um) held 231,000 um2
of cells at placement and the north third 361,000 um2, so the spreading
put the block in the south beside the transports, and its AXI nets run
north past the tag-context macros. The release layout signs off with it
there (setup WNS +0.040 ns, on a tag-context SRAM read), so we leave it
where the placer put it.

Pins
~~~~

North and south pins are on the vertical layers Metal2 and Metal4, four
tracks (1.92 um) apart.

==========================  =======  =======  ==============================
group                       edge     pins     place
==========================  =======  =======  ==============================
port 0 RX and TX, clocks    south    44       inner end of the west column
``phy_txclk``               south    1        centre
port 1 RX and TX, clocks    south    44       inner end of the east column
register port, ``irq``      north    80       west of the AXI group
AXI4 master, ``core_clk``   north    339      centre, over the AXI master
resets                      north    4        east
test                        north    26       east
==========================  =======  =======  ==============================

At four tracks the AXI group takes 339 x 1.92 = 651 um and each port group
84 um, which fit over the AXI master and within the port fences.

Power grid
----------

The grid has Metal1 rails, horizontal Metal5 straps over everything, and
vertical TopMetal1 straps that are the block's supply pins. The Metal5
straps also cross the SRAMs' Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!``
pins and connect to them. TopMetal2 is left to the SoC. Signals use Metal1
to Metal5 only.

Static IR drop is at most 3% on each rail (36 mV at the nominal 1.2 V).
This is the block's share of the chip's drop, since the SoC grid's own drop
adds to it.

Timing plan
-----------

The binding paths are, in order:

- SRAM reads at the slow corner (see "Memories").
- The AXI and register port budgets. The 3.0 ns of the AXI ports leaves
  6.666 - 3.0 - 0.2 = 3.47 ns inside the block and the 3.5 ns of the
  register port 2.97 ns. Every north input goes straight to a register or a
  register's enable, and every north output comes straight from a register.
  These budgets are taken against the mean core_clk arrival inside the
  block.
- The tag-switch pipeline (see "Throughput and latency").
- The 16-bit CRC-32 and the scrambler in the link.

The first placed timing must come within 5% of the period at the slow
corner, with scan flops, clock gates, OCV and uncertainty in. Setup
uncertainty is 200 ps and hold uncertainty 50 ps. Hold is checked at the
slow and fast corners.

Design rules
~~~~~~~~~~~~

The Liberty limits of the kit (2.5 ns of transition, 0.3 pF for X1 cells)
are the edges of its tables, not useful design rules. A repair buffer left
at those limits drove 149 fF with a 0.93 ns slope on a path that then
missed setup. The constraints therefore set tighter limits, which the flow
repairs to and sign-off checks in every mode and corner.

- Transition, 0.6 ns on every net. This is under a tenth of the 6.666 ns
  period. An X1 gate's output transition at the slow corner is about
  0.03 ns + 6.2 ns/pF, so an X1 driver reaches 0.6 ns at 90 fF, an X2 at
  180 fF and an X4 at 370 fF. The slope also slows the gate it drives. An
  X1 inverter with 39 fF of load takes 0.29 ns at a 0.17 ns input slope,
  0.50 ns at 0.64 ns and 0.68 ns at 1.26 ns, so the limit holds that cost
  to about 0.2 ns a stage.
- Capacitance, each cell's own Liberty limit, which is the top of its own
  tables (0.3 pF for X1, 0.6 pF for X2, 1.2 pF for X4), so that no delay is
  read outside the characterized range. The transition limit binds every
  data net well before that. A single limit of 0.3 pF over the design was
  tried first. It bound only the core_clk tree, whose sg13g2_buf_16 nets
  between levels reach 0.33 pF at a 0.14 ns slope, with no effect on the
  data nets, so it was dropped.
- Clock nets keep the tree builder's own slew target, and sign-off holds
  the clock pins to 150 ps at the typical corner.

The flow repairs 15% inside these limits (0.51 ns for transition), because
extraction after routing read a repaired 0.55 ns slope at 0.61 ns.

Throughput and latency
----------------------

Line rate
~~~~~~~~~

The line runs at 3.0 Gb/s with 8b/10b coding, 300 MB/s. A port moves one
16-bit word per link cycle each way, so one dword takes 13.33 ns. The
testbench's Data FIS carry 8 KB (2,048 dwords). Each adds SOF, the FIS
header dword, CRC and EOF, 2,052 dwords in all. The transmitter sends two
ALIGN in every 256 dwords, so at most 254 other dwords lie between pairs
and a frame holds at most ceil(2,052 / 254) = 9 pairs, 18 dwords.

- Frame time: (2,052 + 18) x 13.33 ns = 27.60 us.
- data_mbps: 8,192 B / 27.60 us = 296.8 MB/s.

The locked goal is 290 MB/s. At 290 MB/s an 8 KB frame may last
8,192 / 290 = 28.25 us, or 2,118 dwords, so a frame can lose 48 dwords to
HOLD or gaps before it misses the goal. The full 0.5% down-spread of
phy_txclk lowers the expected figure to 295.3 MB/s.

AXI budget
~~~~~~~~~~

The AXI master moves 8 bytes per core cycle on each channel, 1.2 GB/s. One
port at full rate needs 300 MB/s, a quarter of one channel. The worst case
puts both ports in one direction on one channel:

- Realigned data may add one partial beat per 16-beat burst, 65 beats for
  64, so each port needs 300 x 65 / 64 = 305 MB/s.
- PRD reads add 16 bytes per 512-byte entry, 9.4 MB/s per port on the read
  channel.
- Two ports: 2 x (305 + 9.4) = 629 MB/s, 52% of the read channel.

The rest serves headers, command FIS, PRDBC writes and received-FIS copies.

Memory latency and the PRD lead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench's memory answers a read after L = 2.0 us and gives a write
response 2.0 us after the last beat. At 300 MB/s, L covers
2.0 us x 300 MB/s = 600 bytes of link data.

- After a tag switch the prefetch FIFO restarts empty, and no data write can
  start before the first PRD read returns. The RX buffer must absorb L of
  data below its high-water mark of 384 dwords. Less the DMA Setup FIS
  (8 dwords padded) and one 16-beat burst of the previous tag (32 dwords),
  344 dwords (1,376 bytes) remain, so L may reach 1,376 B / 300 MB/s =
  4.6 us. At 2.0 us the buffer holds 150 dwords.
- In the TX direction the link starts a frame with at least 256 dwords
  buffered. The newest two dwords wait for two more or for the FIS's end,
  so the lead is 254 dwords (3.39 us of link time), which still covers one
  more read latency.
- To keep 600 bytes in flight, each port needs 600 / 128 = 4.7, so five
  16-beat bursts outstanding per direction. Write responses don't hold
  buffer space, because a buffer pair is freed when its W beat leaves.

The walker refills half its FIFO (``PRD_DEPTH``/2 entries) in one burst of
PRD reads, so its guaranteed lead is ``PRD_DEPTH``/2 entries. That lead must
cover L at link rate.

===========  ==========  ===========  ====================  =================
depth        entry       lead         lead at 300 MB/s      covers L = 2.0 us
===========  ==========  ===========  ====================  =================
8            512 B       2,048 B      6.83 us               yes
4            512 B       1,024 B      3.41 us               yes, up to 3.4 us
4            1 KB        2,048 B      6.83 us               yes
16           512 B       4,096 B      13.65 us              yes
===========  ==========  ===========  ====================  =================

At depth 8 with 512-byte entries the lead is 2 KB and covers L up to
6.8 us, beyond the 4.6 us that the RX buffer allows. At depth 4 with
512-byte entries the lead is 1 KB. That still covers the testbench's 2.0 us
but not the 4.6 us that the buffers allow, so at depth 4 we require 1 KB
entries for full rate, which restore the 2 KB lead.

RX high-water mark
~~~~~~~~~~~~~~~~~~

The RX buffer holds 512 dwords, and the block sends HOLD from 384 (see the
interface specification, section "SATA link (per port)"). The 128 dwords
above the mark must take every dword that can arrive after the level first
reaches it. One dword is two cycles at 150 MHz. The PHY's own latency is not
given to us, so we allow 8 dwords each way for PHY and line.

================================================================  ========
step                                                              dwords
================================================================  ========
level compare and flag register in pN_rxclk (2 cycles)            1
crossing to phy_txclk (two flops, phase, read register)           2
wait for the current dword and an ALIGN pair already started      3
TX pipeline to the launch registers (4 cycles)                    2
host PHY TX, line, device PHY RX (allowance)                      8
device's response to HOLD, at most 20 dwords in SATA              20
device PHY TX, line, host PHY RX to the pins (allowance)          8
RX pipeline from the pins to the buffer write (6 cycles)          3
level kept in whole pairs, and the pad dword                      2
total                                                             49
================================================================  ========

The crossing may take either the almost-full synchronizer or the primitive
FIFO, and both are within four phy_txclk cycles. The margin is
128 - 49 = 79 dwords, so the two PHY allowances together may grow from 16
to 95 dwords before the buffer overflows. The level is computed against the
synchronized read pointer, which lags and so only overstates the level.

Tag switch
~~~~~~~~~~

The limit is 8 core cycles without contention, from the core cycle in which
a complete DMA Setup FIS with good CRC is first visible to core logic to
``axi_arvalid`` for that tag. With a register at every SRAM pin the sequence
from that cycle would take nine, so the context is read early. As soon as
the pointer of the pair holding dwords 0 and 1 is visible, the transport
reads it without popping it. A DMA Setup FIS is seven dwords long, so
dword 1 is never a pad and the pad rule does not delay this read.

Early sequence, counted from the cycle p in which pair 0 is visible (each
row is what a register holds at the end of the cycle):

=====  ==============================================================
cycle  step
=====  ==============================================================
p      RX buffer read address (early header read)
p+1    RX macro read
p+2    RX output register holds dwords 0 and 1, type and tag decoded
p+3    tag registered at ``tag_ctx`` after the 1.5 mm run
p+4    context SRAM address of word 0
p+5    context SRAM read of word 0, address of word 1
p+6    word 0 output register, context SRAM read of word 1
p+7    word 1 output register, context offered to the walker (bypass
       of a pending write-back is applied here)
p+8    walker load
p+9    PRD entry address (CTBA + 80h + 16 x index)
=====  ==============================================================

Dword 1 ends seven dwords (14 link cycles) before the second word of EOF.
The two synchronizers may differ by one cycle of phase, and the frame mark
also waits for the CRC check, which only adds to the lead. Pair 0 is
therefore visible at least 13 core cycles before the mark, and the ten
cycles above leave three to spare. A context refused by the early read
raises its error only once the FIS's CRC and length are good, so a damaged
DMA Setup FIS that the device sends again fails nothing. After the mark:

=====  ==============================================================
cycle  step
=====  ==============================================================
0      good-CRC mark visible to core logic
1      ``ctx_commit``
2      walker's PRD read request
3      AR register, ``axi_arvalid`` high
=====  ==============================================================

The five spare cycles against the limit absorb an early sequence that
finishes up to five cycles late. A tag's progress is written back when its
Data FIS ends, and a DMA Setup for a tag whose write-back is still pending
takes the progress from the bypass.

The sequence assumes that the DMA Setup FIS is the next FIS to parse. When
it follows a Data FIS whose payload still waits for that tag's PRD reads,
the RX buffer reads the DMA Setup's first pair ahead, in a cycle that its
stalled pipeline leaves free, also once the Data FIS's last pair has been
read from the macro, and the transport reads the new tag's context at once.
The look-ahead passes over Data FIS of the old tag, Set Device Bits,
Register D2H and unknown FIS, and FIS whose mark is bad, such as a damaged
DMA Setup FIS that the device sends again. It goes on while a FIS is
dropped, and the transport takes the good mark of the DMA Setup FIS from it
in any receive state. The walker then reads the new tag's first PRD entry
as soon as the FIS's mark is good, which is the switch's first AXI request,
and the context is offered once the old tag's payload has drained. The
walker counts the beats of the PRD reads issued before that read, so the
old tag keeps fetching its own entries meanwhile, and the new entry waits
in a FIFO slot that the old tag's entries step over. A damaged DMA Setup
FIS reads no PRD entry, because the read waits for the good mark.

==============================================  ============================
figure                                          value
==============================================  ============================
planned tag switch                              3 cycles
``tag_switch_cycles``, workload (8 KB Data      2 cycles
FIS)
after a 512-byte Data FIS, gaps of 0 to 44      -1 to 2 cycles
dwords
after a Set Device Bits FIS between, a Data     at most 2 cycles
FIS whose tail waits for a third PRD read, a
damaged DMA Setup sent again, a short last
Data FIS, longer PRD tables, a write, write
stalls or 64-byte PRD entries
==============================================  ============================

The workload figure comes from the testbench's workload run in the
recording sign-off of commit 4d1ebff, and the others from ``make
tag-switch-sweep`` on the RTL of commit 05615d3. A figure of -1 is a PRD
read 9 cycles after the pin sample of the EOF, inside the 10 cycles of
``LINK_RX_CYCLES``.

Test
----

Full scan is inserted in 12 chains, each inside one clock domain. Their
assignment to scan pins and domains is in the interface specification,
section "Test mode". Shift mode holds ``scan_en`` and ``test_mode`` at 1 and
runs every source clock at 25 MHz. With ``test_mode`` at 1, ``reset_sync``
passes its reset pin straight through, so scan controls every flop's reset.
No chain ends on a synchronizer's first stage. The SRAM macros are not
covered by scan, and their BIST inputs are tied off.

The link handshake and the tag-context pipeline are model-checked by
``make model``, outside CI. The link model covers host and device link
layers with X_RDY collision, HOLD and HOLDA, R_OK and R_ERR and SYNC escape.
The pipeline model follows the early header read, context load, progress
write-back and its bypass, cycle by cycle, under back-to-back DMA Setup FIS
for one tag and for alternating tags.

The self-checking testbench drives both PHY ports from a device model and
memory from an AXI slave model with the latency given above. Its memory
updates only with the write response. The workload run streams NCQ reads and
writes on both ports with 512-byte PRD entries and prints ``data_mbps``,
``host_hold_dwords`` and ``tag_switch_cycles`` as defined in the interface
specification, section "Throughput and measured figures".

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - judged by
   * - periods, uncertainty, port budgets, drivers and loads, IR drop 3%,
       Metal5 top signal layer, ceiling of 62,000 planned cells
     - locked limits, sign-off
   * - about 31,000 cells
     - every synthesis, reported in the README
   * - data_mbps at least 290, host_hold_dwords 0, tag_switch_cycles at
       most 8
     - locked goals on the testbench figures
   * - 150 ps spread and 1.0 ns insertion at the port registers, 3.0 ns
       elsewhere, 0.6 ns skew per domain
     - the project's clock check on the routed design
   * - 52% utilization, 3:1 outline
     - the floorplan check on the placed database before the clock tree
   * - outline area
     - a locked goal from RTL freeze

The ceiling of 62,000 planned cells is twice the estimate, because synthesis
settings alone can move the count by half. It stops a runaway synthesis and
does not relax the 31,000-cell estimate.

Release 1.1: overflow status ECO
--------------------------------

This section and the next describe the two ECOs as they were made. Their
patches and scripts stand at the commits of releases 1.1 and 1.2, and main
holds the sources with both changes folded in.

Release 1.1 adds PxIS.OFS and PxIE.OFE (interface specification, port
registers) as a functional ECO on the routed database of release 1.0. The
release's RTL, constraints, flow and layout stay as they are, and ``make``
rebuilds them. The RTL and bench changes are patches in ``eco/``, applied to
a copy of the sources.

Change
~~~~~~

The PRD walker already raises ``prd_overflow`` for one cycle when the device
brings or asks for more data than the PRD table holds, and it holds the
command's direction in ``dir_q``. The patch adds ``prd_overflow_rx``, the AND
of the two, as an output, and the port registers set PxIS bit 24 from it.
Bit 24 joins the stored PxIS bits and the PxIE write mask, so it is cleared
like the other stored bits and reaches IS.IPS and ``irq`` through the
existing read and interrupt logic. No register is added. Synthesis of
release 1.0 kept ``is_q[24]`` and ``ie_q[24]`` of both ports with a constant
next state, on their chains and read by the read multiplexer and the
interrupt logic, so only the next-state logic of these four registers
changes.

ECO steps
~~~~~~~~~

- The patched RTL is synthesized with the release's script.
- The next-state cone of each changed register is read from that netlist,
  down to registers, macros and ports, whose names match the database. The
  patched netlist holds 74 cells in these cones, 27 of them buffers for its
  own fanout, which are left out. Each register gets a copy of its own, so
  that it can stand beside that register, and a leaf signal is taken from
  the copy of its buffer tree nearest to that register with room under the
  fanout limit of 8.
- Gates that drive nothing after the rewiring are swept.
- Slew, capacitance and fanout are repaired on the touched nets alone, with
  every cell of the release and every other net don't-touch meanwhile.
- The new cells are legalized with every other cell locked, and fill is put
  back where it was except under new cells.
- Only the touched nets lose their wires and are routed again. The router
  may still move a neighbour's wire to reach a new pin, so every other net
  whose wiring changed is listed by comparing both DEFs.
- The release's repair by analysis then runs on the result, then antenna
  repair and fill.

Spare cells
~~~~~~~~~~~

A later change that may touch metal only needs cells already placed near
the logic it changes. The cones of this change give the mix of the control
logic that such changes touch: inverters, two-input NAND and NOR gates,
AND-OR-invert gates and a register. One spare group is therefore:

=====================  =====  =============
cell                   count  area (um2)
=====================  =====  =============
sg13g2_inv_1           2      10.89
sg13g2_nand2_1         2      14.52
sg13g2_nor2_1          2      14.52
sg13g2_a21oi_1         1      9.07
sg13g2_o21ai_1         1      9.07
sg13g2_mux2_1          1      18.14
sg13g2_buf_2           1      9.07
sg13g2_sdfrbpq_1       1      63.50
sg13g2_tielo           3      21.77
=====================  =====  =============

That is 14 cells and 170.6 um2 a group, of which the ties hold the 21 spare
inputs at no more than eight loads each. Groups stand on a grid of 296 by
286 um (a twelfth of the core's width and a quarter of its height), so that
no core_clk register is more than about 300 um from a group, at each grid
point with at least 20 core_clk registers within 150 um, at least 20 um from
a macro and 40 um from the port register fences. On the release layout that
gives 29 groups, 406 cells and 4,946 um2, about 0.4% of the cell area.
Spare gates and ties are don't-touch. The spare flop is a scan flop beside an
ungated core_clk leaf buffer with room under the fanout limit, reset by the
core reset tree, stitched into the chain ahead of the nearest core_clk
register, and not don't-touch, so that the tree and repair steps of a later
run can treat it as any register.

The groups stand only among core_clk logic. The grid leaves out the port
register fences and the strips of link logic on the PHY clocks, so a later
change to a link layer finds no spare cell of its own clock domain nearby,
and would need new cells or long wires across the domain boundary. This is
an open item of the spare plan.

Release 1.2: CAP.SCLO as a metal-only ECO
-----------------------------------------

Release 1.2 sets CAP.SCLO, so that CAP reads C124_1F01h, as a change of wires
and vias only on the routed database of release 1.1. No cell is added,
removed, moved or resized and fill stays. The change uses spare cells that
release 1.1 placed. The RTL, bench and model changes are patches in
``eco/`` with the prefix ``sclo_``, applied after those of release 1.1 to a
copy of their own.

Exact next state
~~~~~~~~~~~~~~~~

The HBA register unit's reply register loads on a global access (decode,
neither port selected) or on a port reply, and holds otherwise. The global
value is gated by ``global_q`` and not ``we_q``. Every value that the global
read can put on bit 24 is 0 in release 1.1, so the new next state of
``reply_data_q[24]`` is the old one OR the CAP term, where the CAP term is
the global load AND ``global_q`` AND NOT ``we_q`` AND ``addr_q[7:2]`` equal
to 0. The layout of release 1.1 already holds that term, since CAP bit 30 is
read from it, in two copies: the output of an AND gate and of a repair
buffer behind it.

ECO steps
~~~~~~~~~

- The script finds the register by name, and the CAP term by function: every
  net behind the eleven registers that the term reads is evaluated over all
  2048 states of those registers, and the nets equal to the term are its
  copies. A copy that gains a load must stay under the fanout limit of 8.
- A spare gate is free while all its inputs are on a tie net and its output
  drives nothing. Its roles are read from its Liberty function with the
  inputs that it keeps on the low tie: a two-input NOR, or an inverter. The
  new next state is the old one NOR the term, inverted into the register.
- Pairs are ranked by estimated wire, and only spares whose tie nets are
  wired on Metal3 or below are taken, so that the wiring they leave does not
  reach Metal4.
- The netlist of the edit is proved equal to the synthesized netlist of the
  patched RTL before routing, and must fail against that of release 1.1.
- In a scratch session, every other net holds its wiring as special wiring,
  and only the touched nets are routed, on Metal2 and Metal3. If the router
  cannot reach a spare pin among the held wires, the next pair is tried. A
  routing violation that names a touched net stops the try. The touched
  nets' wiring is then spliced into the edited DEF, whose other nets keep
  their text.
- Antennas on the new wires would be fixed by a layer jump, since a diode is
  a cell. A setup, hold, slew or capacitance miss would be fixed by
  rerouting or a spare buffer.

Budget
~~~~~~

The change needs two gates of one group: the NOR gate and an AND-OR-invert
gate used as an inverter (its two AND inputs stay tied low). The budget is
those two gates of the group nearest the register, of the ten gates that a
group holds. It touches five nets: the old next state, the term copy that gains
an input, the tie net that the used inputs leave, and the two new nets.

Masks
~~~~~

The new wires reach the cells' pins on Metal1 through Via1, and run on
Metal2 and Metal3 through Via2. These five layers change. The tie net that
the spare inputs leave is rerouted as well, and was wired on Metal3 or below
in release 1.1, so its old wiring changes no higher layer. Via3, Metal4,
Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 must not change, and
sign-off holds them.


Release 2.0: clock gating throughout
------------------------------------

The requirements ask for clock gating throughout. Releases 1.0 to 1.2 gate
six register groups, 576 of 12,222 register bits (4.7%), and every other
register with an enable loads through a feedback multiplexer on every clock
edge. Release 2.0 gates the enable groups in the RTL, removes the registers
whose next state is constant, and is laid out anew with the function of
release 1.2. It is not an ECO: the outline, pins and LEF change.

Power of release 1.2
~~~~~~~~~~~~~~~~~~~~

The sign-off command measures power on the locked workload run of the
final netlist at the signed-off period (6.666 ns on core_clk), with
extracted parasitics, at the typical corner. On the layout of release 1.2
(``make release-1.2``, "Power of release 1.2" under runs/) it gives:

==========================  ==========  =======
figure                      mW          share
==========================  ==========  =======
total (``power_mw``)        113.76      100%
clock network               28.96       25.5%
sequential cells            70.77       62.2%
combinational cells         5.04        4.4%
SRAM macros                 8.98        7.9%
leakage                     0.02        0.0%
==========================  ==========  =======

The registers dominate. ``scripts/power_breakdown.py`` sums the per-instance
table by unit (cells of the clock tree, repair and the port buffers by their
kind). The registers' own power, at the clock pin and inside the cell, is
paid on every edge whether they load or hold, and the clock tree drives
12,004 clock pins on every edge.

==========================  =======  ========
unit                        cells    mW
==========================  =======  ========
clock tree                  1,992    28.81
SRAM macros                 10       8.98
PRD walkers (two)           2,451    13.93
transports (two)            2,454    13.43
realigner                   1,307    6.57
AXI master                  1,136    6.22
command engine              816      4.68
RX buffers (two)            3,272    4.38
TX buffers (two)            3,018    4.22
port registers (two)        912      5.70
tag contexts (two)          1,584    4.27
link RX (two)               598      3.52
link control (two)          386      2.65
HBA registers               162      1.04
repair, hold, port buffers  15,307   3.11
logic without a unit name   41,841   1.95
==========================  =======  ========

The flat synthesis names only registers and instances, so the combinational
cells in between carry no unit. Their whole power is 1.95 mW.

Clock gating by unit
~~~~~~~~~~~~~~~~~~~~

A gate is a ``clock_gate`` instance (sg13g2_slgcp_1) in the RTL, with its
test enable on ``scan_en``. One gate serves each group of registers of one
clock domain that load under one condition. The synthesis keeps every
register and adds no gate of its own.

The minimum group follows from the cells. A gate is 30.84 um2 and puts
4.61 fF on the free tree. Each gated bit saves its feedback multiplexer
(sg13g2_mux2_1, 18.14 um2) and takes its 2.75 fF clock pin off the free
tree. Two bits already pay in area and load, but a gate also adds a leaf
net to balance and a stage of delay ahead of its registers. We gate groups
of four bits and more (72.6 um2 of multiplexers and 11.0 fF of pins against
one gate), and a group of one to three bits keeps its multiplexer.

A gate drives at most 64 registers: eight buffers at the fanout limit of 8,
each with eight registers. A wider group takes several gates on the same
enable. The 128-bit tag-context pending words, the 64-bit AXI addresses with
their burst fields and the 73-bit write data and strobe registers are
split this way. The frame-mark storage of the RX and TX buffers (176 and 80
bits behind one gate in release 1.2) gets one gate per entry, whose enable
is the write enable and the entry's select, so that no entry keeps a hold
path either.

These stay ungated, with their reasons in ``flow/gating_exceptions.txt``:

- synchronizer stages, and the reset handshake registers of the crossings;
- Gray pointers and the toggles of the crossings, which must change on the
  edge where their binary source does;
- the RX capture and TX launch registers at the port pins, which hang on
  short clock branches of their own;
- registers that load every cycle, and the SRAM clock pins.

The crossing FIFO words stay gated, as in release 1.2, and keep their
qualified crossing scheme.

The gating report (``make gating-report``) elaborates the RTL, traces every
register bit to its clock port, groups the bits by enable and fails on an
ungated group of four bits or more that the exception list does not name.
On the RTL of release 1.2 it finds 327 such groups, 85 of them single
words of register arrays ("Release 2.0: clock
gating" under runs/, with the per-unit table).

The RTL of release 2.0 holds 394 gates. The report on its RTL and on its
synthesized netlist (11,767 registers) gives:

=====================  =====  ============================  ===============
unit                   gates  registers behind a gate       domain
=====================  =====  ============================  ===============
AXI master             30     827 of 995                    core_clk
command engine         18     595 of 700                    core_clk
HBA registers          4      117 of 162                    core_clk
realigner              54     1,070 of 1,138                core_clk
transport (each)       37     1,037 of 1,116                core_clk
PRD walker (each)      30     1,006 of 1,106                core_clk
port registers (each)  15     248 of 387                    core_clk
tag context (each)     9      337 of 346                    core_clk
RX buffer (each)       18     141 of 236, 229 of 315        core_clk, rxclk
TX buffer (each)       19     169 of 262, 105 of 183        core_clk, phy_txclk
link RX (each)         9      215 of 276                    rxclk
link control (each)    7      117 of 191                    phy_txclk
=====================  =====  ============================  ===============

By domain, 85.5% of the core_clk registers of the netlist, 59.2% of the
phy_txclk registers and 74.9% of each rxclk's stand behind a gate, 82.8% in
all. What stays ungated is the port registers, the synchronizers, Gray
pointers and toggles, the registers that load every cycle, and 243 groups of
one to three bits.

Enable timing
~~~~~~~~~~~~~

The gate samples its enable in its latch while the clock is low, and its
clock pin is earlier than its registers' by the gate and the tree behind
it, about 0.3 ns at the slow corner, so an enable has that much less of the
period than the data of its registers. Gates stand beside their registers
and drive them directly or through one buffer level.

The gate's enable is exactly the condition under which its registers load
in release 1.2, in the same cycle. It is never a registered copy, since a
registered enable writes one cycle late (G1 of the review). So gating
changes no register's next state, and the sign-off equivalence and the
locked bench hold the function to release 1.2. A group whose enable misses
the flow's gating check keeps its multiplexer and is listed. Every enable is
built from registers that reset clears or from inputs defined in reset, so
it is known while its domain is in reset (the four-state reset check reads
the enables too).

Constant registers
~~~~~~~~~~~~~~~~~~

The constant-register check (``make constant-registers``) lists every
register of the synthesized netlist whose state is constant after reset:
D on a tie cell, or logic that holds D at 0 while those registers are 0. It
fails on any register that ``flow/constant_registers.txt`` gives no reason
for. On release 1.2 it found 220: 92 with D tied low, 123 held at 0 by the
logic before them and 5 with D tied high. Release 2.0 removes them from the
RTL: the unused PxIS, PxIE and PxSERR bits read 0 without a register, and
the command engine, walkers, transports and AXI master drop the bits that
alignment and the fixed burst form hold at 0. Gating takes away the hold
path of some registers that loaded one value whenever they loaded, which
makes them constant too: the PRD request length's low bit (a whole entry is
two beats), the valid bit of the pending tag-context word, and the fixed
directions and odd lengths that the AXI master held for the walkers and the
FIS copies. These go as well. Seven flops stay, at six places in the RTL:

- the first stage of each of the four reset synchronizers, and the AXI
  master's ``bus_on_q``: reset clears them and they load 1 after it;
- ``tx_launch_charisk[1]`` of each port's link: the TX pin must come from a
  launch register on the port branch, and a tied pin would fail the
  structure check (G3).

Power target and measures
~~~~~~~~~~~~~~~~~~~~~~~~~

The target is ``power_mw`` at most 102.38, 10% below release 1.2, on the
same workload and period. Gating cuts the two largest items of the table:
the clock pins of registers that hold, and the clock tree below each gate.
A gated register costs its share of the sequential power only in the cycles
in which it loads. The workload streams at full rate, so the datapath
registers of the buffers, the realigner and the AXI master load often, but
the command, context and register state loads in a few cycles of each
command. With about half of the sequential power behind gates that open in
one cycle of four, the sequential power falls by about 25 mW, more than
twice the 11.4 mW that the target needs. The constant registers add about
1 mW of clock pin power. The SRAMs take 9 mW on the workload, nearly all
while they are accessed, so we leave their enables as they are.

Outline
~~~~~~~

The outline is derived again from the netlist of release 2.0 by the rule
of the first release: 3:1, and 52% utilization of cells and macros in the
core on the placed database before the tree, with a 30 um margin round the
core. The same rule on release 1.2's placed area (2,164,600 um2 of cells
and macros) would give about 4,453,800 um2 of die, over the specification's
4,355,000 um2. Release 2.0 therefore enters layout only with at least
49,000 um2 less placed area than release 1.2, checked at its first
placement (G4). With 100,000 um2 less, the die is about 2.3% smaller. The
columns, channels, port fences, pin groups and the phy_txclk trunk follow
from the new outline through the floorplan scripts, which find every object
by query.

The first placement of release 2.0 took 1,992,886 um2 of cells and macros,
171,700 um2 less than release 1.2. At 52% the core needs 3,832,473 um2. With
the die at 3H by H and 30.24 um margins, (3H - 60.48)(H - 60.48) = 3,832,473
gives H = 1,170.8 um; rounded to whole rows (3.78 um) and sites (0.48 um),
the core is 294 rows by 7,198 sites, 3,455.04 x 1,111.32 um, and the die
3,515.52 x 1,171.80 um (4,119,486 um2, 5.4% below release 1.2). The placed
design measured 52.2% on it.

Floorplan
~~~~~~~~~

- The plan was to hold the realigner by a placement region between the
  transports and the AXI master. Its nets to the north units (321 to the
  AXI master and 193 to the walkers) outnumber those to the transports
  (280), but the tag-context stack and its channel stand in the middle
  between them, and four regions failed ("Release 2.0: layout" under
  runs/): a strip north of the stack cost 1.25 ns of placed setup on the
  AXI arbitration paths; a box over the stack packed the channel with
  realigner registers whose gated trees found no room for their buffers;
  strips beside the stack overflowed the channel's east mouth at global
  route; and a band below the stack piled the block against its north edge,
  where the scan enable and the gated trees detoured (72 slew violations
  and -0.16 ns after routing). Release 2.0 therefore leaves the realigner to
  the placer, which puts it in the south of the middle beside the
  transports, as in release 1.2, with +0.37 ns of placed setup. This item
  of the plan is open.
- The tag-context macros keep their stack around the shared channel, pins
  facing it. Their read endpoints must close in the flow, before the
  post-route ECO stage, and are judged at the tree stage.
- Spare groups are designed in from placement in every clock domain (below).


Spare cells in every domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A later change that may touch metal only needs spare cells of the right
clock domain near the logic that it changes. Every clock domain therefore
gets spare groups, and they go in during placement: after the first global
placement, which gives the register locations, and before the scan chains
are stitched. One group holds the mix of control logic that such changes
touch:

=====================  =====  =============
cell                   count  area (um2)
=====================  =====  =============
sg13g2_inv_1           2      10.89
sg13g2_nand2_1         2      14.52
sg13g2_nor2_1          2      14.52
sg13g2_a21oi_1         1      9.07
sg13g2_o21ai_1         1      9.07
sg13g2_mux2_1          1      18.14
sg13g2_buf_2           1      9.07
sg13g2_sdfrbpq_1       1      63.50
sg13g2_tielo           3      21.77
=====================  =====  =============

That is 14 cells and 170.6 um2 a group. The three tie-low cells hold the 21
spare inputs (20 gate inputs and the flop's D) at no more than eight loads
each. A cell is named after its domain, group, kind and number within the
group, such as ``spare_core_clk_12_nand2_0``.

**Group points.**

The domain of each register is found as the stitching finds it, by tracing
its clock back to the port through buffers, inverters and clock gates.
Every group point must meet three rules:

- It lies at least 20 um from a macro.
- It lies at least 40 um from a port register fence.
- It has at least 20 registers of its own domain within 150 um.

The core_clk groups stand on a grid of 296.04 by 286.335 um (a twelfth of
the core's width and a quarter of its height), at every grid point that
meets the rules.

The link strips hold phy_txclk and rxclk logic more thinly than the middle
holds core_clk logic, and the register clusters there are smaller than the
grid pitch, so a grid point would often miss them. The registers of
phy_txclk and of each rxclk are therefore taken on each side of the core
centre, that is port by port, and get groups of their own:

- The count starts at one group per 150 registers, and at least two.
- The registers are split into that many clusters by k-means, started from
  equal slices along x. Each cluster centre moves to the nearest register
  location that meets the rules and stands at least 40 um in x or y from
  every other group.
- While fewer than 90% of the registers lie within 150 um of a group, one
  more group is added, unless it reaches no further register.

Settings that leave a domain without a group, or a port's phy_txclk or
rxclk with fewer than two, stop placement with an error.

**Connections.**

- The flop's clock pin joins its domain's clock net at the port, ahead of
  the tree, so the clock tree step builds its branch as for any register.
- Its reset comes from the reset tree that most registers of its domain
  use, from the copy of the same polarity nearest to the group with fewer
  than eight loads.
- SCE goes to ``scan_en`` and D to a tie-low cell. The stitching then puts
  the flop on a chain of its own domain by its location.
- Every gate input goes to a tie-low cell of the group, and gate outputs
  are left open.
- Gates and ties are don't-touch, so that buffer removal, repair and the
  removal of unloaded cells leave them. The flop is not, so that the tree
  and repair steps treat it as any register.

The global placement that follows starts every cell from the core centre,
and the spare gates connect to nothing but their own ties, so they would
drift to wherever the density is lowest. Each group is therefore laid on
the row sites of a 20 um box around its point and held in that box by a
region of its own. Its cells are only placed, not fixed, and detailed
placement legalizes them inside the box. A box of 20 um around a point 20
um from a macro stays clear of the 10 um macro halo.

**Results.** On the netlist of release 1.2, at the first placement. The
share within reach is that of the domain's registers within 150 um of one
of its groups, at the first placement.

=========  =========  ==============  =====  ==========  =============
domain     registers  groups          cells  area (um2)  within reach
=========  =========  ==============  =====  ==========  =============
core_clk   10,068     28              392    4,775.5     79.0%
phy_txclk  750        9 (4 p0, 5 p1)  126    1,535.0     93.9%
p0_rxclk   593        4               56     682.2       99.7%
p1_rxclk   593        4               56     682.2       99.5%
total      12,004     45              630    7,674.9
=========  =========  ==============  =====  ==========  =============

- Every spare cell is on the placed database with its don't-touch flag as
  set, inside its box and at most 11.9 um from its point (5.9 um on
  average). No other cell stands in a box.
- On the placed database every group still has at least 34 registers of
  its own domain within 150 um.
- The 45 spare flops are on chains of their own domains: 28 on chains 0 to
  7 (7, 0, 4, 3, 3, 4, 4 and 3), 4 on chain 8, 5 on chain 9, and 4 each on
  chains 10 and 11. The scan shift passes through all twelve chains.
- The spare cells take 0.19% of the core. The utilization of the placed
  database moved from 53.2% to 53.5%, and the rest of the change is repair
  buffering of the larger netlist.
- The placed netlist is still proven equal to the RTL with ``scan_en`` at 0.

The clock tree, routing and sign-off have not yet been run with the spare
groups.

Clock trees
~~~~~~~~~~~

The trees behind the gates are built first, each in the call that builds
the gated nets, and the trees above them then take each gate's clock pin as
a sink whose insertion is the gate's delay plus that of its own tree,
buffer level included (G2). The insertion that this adds to the ungated
leaves moves the SRAM early branches with it, and the SRAM read budget
counts the OCV of the longer branches. The budget, judged at the tree stage
and again on the routed, extracted layout:

====================================  ==========================
figure                                limit
====================================  ==========================
core_clk skew                         0.55 ns
skew of every other domain            0.6 ns
insertion, port registers             1.0 ns
insertion, all other sinks            3.0 ns
arrival spread at the port registers  150 ps
====================================  ==========================

The core_clk skew keeps 50 ps below the specification's 0.6 ns for later
ECO changes to the tree; the spare flops of release 1.1 alone cost 11 ps.

Two steps keep the gated trees short. Before the trees are built, each gate
moves to the median of its registers, since the placer leaves it by its
enable logic; and a group whose registers spread over more than 250 um
(half the perimeter of their box) is cut into clusters by location, each
driven by a copy of its gate on the same clock, enable and test enable. The
scan enable tree is built after the copies, whose test enables it drives
too. Without the copies, the trees behind far-flung groups took up to
1.1 ns and core_clk spread 0.8 to 1.45 ns at the tree stage; with 97 copies
it spread 0.45 ns.

phy_txclk meets its budget on the routed, extracted layout ("Release 2.0:
phy_txclk clock tree" in runs/). Its link logic stands mostly in the lane
and in channel C2, 550 to 1,000 um north of the trunk, and most of it is
gated, so its tree is built to keep the gated branches shallow:

- The link clock leaves trunk stage 2 on a strong buffer at the foot of the
  lane, which drives one hop of about 730 um to the mouth of C2. The pin's
  own net carries the trunk root alone.
- At the mouth the phy_txclk gates hang on roots of their own, at most eight
  gates to a root, with no tree level between the lane and the gates. The
  ungated registers are cut into slices of at most 64 on roots beside them,
  which the tree builder reaches in two levels.
- Each phy_txclk gate drives at most eight registers, through one buffer
  level instead of two. These copies are made after the scan enable tree,
  whose groups of eight run through all its loads in order: made before it,
  they moved every group and, through the placement, the core_clk tree.
  Their test enable comes through a buffer in the gate's place.

The TX launch registers stay on their short branch at the trunk's tap, at
0.92 to 0.93 ns once extracted, and every other phy_txclk sink follows
within 0.36 ns of them (0.6 ns allowed). They lie 0.23 ns from the domain's
mean arrival, where sign-off's port rule allows 0.5 ns, so the launch
branch is not raised toward its 1.0 ns limit. Sign-off has not yet been run
on this layout.

core_clk meets its budget at the tree stage and loses it in routing. On
the flow's estimates its registers spread about 0.22 ns; on the extracted
layout they spread about 0.4 ns, since routing moves whole gated branches
by -0.02 to +0.26 ns against the estimate. The domain's skew also counts
the SRAM clock pins, so a branch that the tree stage leaves early adds its
whole lead to the skew. Two steps hold the domain to its budget
("Release 2.0: closure of setup and core_clk skew" in runs/ has the
figures):

- At the tree stage, an SRAM branch that no tree net brings within 50 ps
  of its target (SRAM_CLOCK_LEAD ahead of the domain's mean) takes up to
  four delay cells ahead of its buffer, and the hold repair that follows
  sees the clock as it will stay.
- Between the routed layout and the ECO, a balancing stage reads the
  extracted layout clock by clock. It moves the clock pin of each gate
  whose registers leave a 0.45 ns window onto a net of the tree above the
  gates, judged by the measured arrival of a load of that net within
  100 um, and sets each SRAM clock pin 0.5 ns ahead of the window's end,
  the largest lead that the budget allows, by another net or a delay cell.
  Only the touched nets are rerouted, and a clock's moves that widen any
  skew are taken back. A gated register is never moved off its gate's
  net, since it has no feedback multiplexer and would load on every
  cycle.
- The ECO after the balancing stage repairs in two rounds, each in a
  session of its own: the second reads the routed and extracted result of
  the first, since a repaired net can route far round a macro and break a
  limit that its estimate met.

The SRAM leads therefore come out of the skew budget rather than out of
each macro's own paths. On the layout of the closure run the SRAM pins lie
from 0.14 ns ahead of to 0.07 ns behind the register mean, against 0.3 ns
ahead at the tree stage, and the ECO repaired hold on nine SRAM inputs and
setup on two tag-context reads.

Review
~~~~~~

The plan's review found five faults, which the review table keeps with
their cases, fixes and covering runs (G1 to G5 there): a registered enable
that writes one cycle late, a gate balanced without its buffer level, the
constant registers that must stay, the size of the shrink against the
ceiling, and the crossing FIFO words that must stay gated.

Release 2.1: TX window and delay cells
--------------------------------------

Release 2.1 changes no function and no RTL. It corrects the shift-mode
window of the TX pins in the constraints and removes, by a scripted ECO on
the routed database of release 2.0, the delay cells that hold repair had
put there for the old window.

Shift-mode TX window
~~~~~~~~~~~~~~~~~~~~

Releases 2.0 and earlier timed the TX pins in shift mode from 0 to 1.5 ns
against the mean phy_txclk arrival of the whole domain, as a tester's
strobe. No receiver sees that reference. It moved with the gated trees of
release 2.0, and hold repair added up to 1 ns of delay cells to every TX
output to meet it, which the functional setup margin lost. The PHY is the
only receiver wired to the TX pins, and it is clocked by the forwarded
clock in every mode, so shift mode now uses the functional window against
``pN_txclk_fwd`` at the pin. At 40 ns that leaves about 20 ns of hold, and
hold repair has nothing to add. The hold check stays, no path is false, and
no functional budget changes. The RX, scan and reset windows stay as they
were: RX shift hold counts from the mean, which is looser than the
functional window and added no delay, the resets have no hold check, and
the scan ports are the tester's.

ECO steps
~~~~~~~~~

- The script walks back from each of the 42 TX pins to its launch register
  and takes out every buffer and delay cell on the way except the output
  buffer that the flow put at the port. The inverter behind the
  ``tx_elecidle`` register, which resets to 1, is part of the function and
  stays. A removed cell's loads move to its input net, unless its output is
  the port's own net, which then takes the driver of the input net.
- The sites that the cells leave are filled. No other cell is added, moved
  or resized.
- In a scratch session every other net holds its wiring as special wiring,
  and only the nets whose pins changed (one a path) are routed, on Metal2
  and Metal3. Their wiring is spliced into the edited DEF. A routing
  violation on a touched net or an antenna stops the run.
- The old wiring of the removed nets reached Metal4 in places, so Via4 and
  the layers above are frozen, and sign-off holds them.

Targets
~~~~~~~

- TX setup margin at the slow corner at least the figure of "Forwarded
  clock" on each port (1.010 and 1.088 ns), and TX hold margin positive at
  both corners.
- Only the output buffer between each TX launch register and its pin,
  besides the inverter of ``tx_elecidle``.
- TX launch spread within 150 ps and insertion within 1.0 ns.
- Every timing figure outside the TX output paths within 5 ps of release
  2.0: setup and hold slack in both modes at both corners, the clock check
  of each domain at both corners, sign-off's port skew and the RX figures of
  the interface sheets. Power no higher than in release 2.0, and static IR
  drop within 0.01 points of it (at most 0.15175%).

``make check-tx`` holds the first three on the layout, ``make compare-2.0``
the fourth against the figures that the rebuild of release 2.0 leaves, and
the sign-off configuration of release 2.1 holds the cell and net counts,
the frozen layers, the slacks, skews, power and drop as goals.

Review
~~~~~~

The review of this plan found five faults, which the review table keeps as
K1 to K5: the sign-off configuration's old TX window, the unproven premise
that nobody samples the TX pins in shift mode, a new layout that would have
reopened thin figures of release 2.0, an underived TX goal, and a release
2.0 reference that the next run would have overwritten. A sixth, K6, came
from the first measurement: the IR drop goal had no tolerance, and is now
within 0.01 points of release 2.0.

Compact derivative 1.0
----------------------

A second SoC has a site for the block that is 20% smaller than release 2.1's
outline. The derivative is the same design, with main's RTL (release 2.0's)
and main's constraints (which carry release 2.1's TX window), laid out anew
by the flow in a 3:1 outline of at most 3,300,000 um2. Release 2.1 stays the
product at the specification's outline. One setting, ``OUTLINE=compact``,
selects the derivative: ``flow/config.mk`` then reads ``flow/compact.mk``
last, which holds only what differs, and every build folder moves under
``build/compact``. The derivative's views and interface sheets are committed
under ``views/compact`` and as ``doc/interface_sheet_p0_compact.rst`` and
``p1``.

Outline
~~~~~~~

The outline is derived from the goal and rounded down, because rounding up
to whole rows breaks it. With the die at 3H x H and 30.24 um margins, the
goal of 3,300,000 um2 gives H = 1,048.8 um.

- 1,048.8 - 60.48 = 988.3 um of core height, rounded down to 261 rows of
  3.78 um: 986.58 um.
- The width follows at 3:1: 3 x (986.58 + 60.48) - 60.48 = 3,080.7 um,
  rounded down to 6,418 sites of 0.48 um: 3,080.64 um.
- The core is 3,080.64 x 986.58 um (3,039,298 um2), the die 3,141.12 x
  1,047.06 um (3,288,941 um2, aspect 2.99994).
- The first guess of 3,146 x 1,049 um is 3,300,154 um2, over the goal, and
  262 rows give 3,312,920 um2.

On this core the placed netlist takes 65.7% (floorplan check on the placed
database of the first compact layout, against a plan figure of 65.9%). The
derivative therefore departs from the specification's 52% by design: the
site that the SoC offers is smaller than the outline that 52% gives. The
floorplan check judges the figure against 65.9%, within two points, and the
floorplan script refuses a die over the goal (``make outline-case`` plants
the first guess and must stop with FLW-0909), since CI's early run judges
no goals.

Floorplan
~~~~~~~~~

The data flow and its structure are release 2.0's: each port's buffer
column at its own end, the tag-context stack and its channel in the middle,
the AXI pins at the centre of the north edge, and the PHY pins on the south
edge with port 0 west. The pins, fences and macro orders come from the
scripts, which find every object by query, so nothing in them changes. The
planned heights from the south of the 986.58 um core are, with each macro
on a whole row:

======================  ==========  =========
item                    height      top at
======================  ==========  =========
link band               192.78 um   192.78 um
RX bank 0               136.97 um   329.75 um
channel C1              101.17 um   430.92 um
RX bank 1               136.97 um   567.89 um
gap                     10.45 um    578.34 um
TX bank 0               136.97 um   715.31 um
channel C2              101.17 um   816.48 um
TX bank 1               136.97 um   953.45 um
left over               33.13 um    986.58 um
======================  ==========  =========

The middle between the column halos is 3,080.64 - 2 x (702.83 + 10) =
1,654.98 um wide, 81.5% of release 2.0's 2,029.38 um, and 986.58 um high,
88.8% of 1,111.32 um. Taken as in "Middle and south band", without the two
60 um lanes, it is 1,554.98 um, and the 784.48 um tag-context macros leave
385.25 um on each side for north-south traffic (at least 300 um is
planned). The stack with its 140 um channel stands from 457.38 to 729.64 um
above the core's south edge, so 257 um stay above it and 265 um between it
and the link band. The middle's free area, without the tag-context macros
and their halos, falls to 0.706 of release 2.0's (1,497,038 against
2,119,559 um2), and the share of it that cells take at placement rises from
48.5% to 60.2% (placed databases of release 2.0 and of the first compact
layout).

Figures that follow from the core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Placement density 0.72. Cells take 54% of the area that macros and halos
  leave (1,070,166 of 1,979,088 um2 in the placer's report, 58.2% with its
  timing-driven padding), against 38.5% on release 2.0's outline. The tree,
  hold cells and repair add 15 to 20% after placement, so a bin placed at
  72% ends near 85%; release 2.0's 0.62 would leave the placer 4 points
  above its padded need.
- Spare-cell grid pitch 256.72 x 246.645 um, a twelfth of this core's width
  and a quarter of its height. Main's 296.04 x 286.335 um is a twelfth and
  a quarter of release 1.x's core and was kept for release 2.0, whose layout
  was built with it.
- phy_txclk trunk: at most 260 um between trunk buffers, so a span over
  780 um takes four stages. The taps lie 795 and 861 um from the pin (tree
  stage of the first compact layout), so four stages are built, as in
  release 2.0, and the link branch still leaves at stage 2
  (``TX_LINK_TRUNK_STAGE``), two stages before the tap.
- The lane step (800 um), the gate cluster span (250 um), the fence reach
  (60 um), the halos, channels and the balancing window do not follow from
  the core and stay as they are. The balancing stage also takes phy_txclk
  here ("Clock trees" below).

The realigner region stays open. The congestion map at global placement
and global route and the AXI paths did not point to it ("Compact derivative
1.0: layout" under runs/).

Clock trees
~~~~~~~~~~~

The derivative keeps release 2.0's clock structure: the hand-built
phy_txclk trunk and lane, gate copies for wide groups, SRAM early branches
and the balancing stage on the routed, extracted layout. Three steps
changed, each after a run that showed the need ("Compact derivative 1.0:
layout" under runs/), and the first two hold for both outlines:

- An SRAM early branch hangs only on a net driven by a buffer of drive 8 or
  16, and never on a clock pin's own net. On the first compact layout the
  branch of port 1's RX bank 1 hung on a level-3 core_clk buffer of drive
  1, 951 um away, whose 0.15 pF then held the registers below it about
  0.6 ns late (routed skew 1.33 ns before balancing and 1.13 ns after it).
  Port 1's RX bank branches hung on the ``p1_rxclk`` pin's net, which the
  timing views lump into the pin, and the views' RX margins of that port
  came 25 ps off flat timing.
- Each phy_txclk gate root stands at the median of its gates instead of at
  the mouth of C2. On this outline port 1's link logic lies in channel C1,
  and roots at the mouth ran wires of about 400 um to each gate on nets
  that toggle every cycle; the move saved 0.14 mW.
- The balancing stage takes phy_txclk too (``BALANCE_CLOCKS`` in
  ``flow/compact.mk``), whose skew the move had raised to 0.616 ns; the
  stage brought a gated register of port 1 earlier, and the sign-off layout
  has 0.598 ns.

Targets
~~~~~~~

Every limit of the specification's file holds, with the outline goal at
most 3,300,000 um2 in the derivative's own locked file, and:

- the clock targets of the specification, measured by ``make check-clocks``
  on the routed layout: 150 ps spread and 1.0 ns insertion at the port
  registers, 3.0 ns insertion elsewhere, 0.6 ns skew within each domain;
- only the output buffer between each TX launch register and its pin, TX
  setup margin at the slow corner at least release 2.1's bar on each port
  (1.010 ns on port 0, 1.088 ns on port 1), and TX hold margin positive at
  both corners. A bar derived from the layout under test falls with its
  own margin and could never fail, so ``make check-tx`` prints that
  derivation beside the bar and judges by release 2.1's;
- positive margins on both interface sheets within the 150 ps spread;
- power on the workload at most 52.3 mW, release 2.1's 51.77 mW plus 1%,
  since the same netlist on shorter wires should draw less.

Review
~~~~~~

The review of this plan found five faults, which the review table keeps as
L1 to L5: an outline figure over the area goal, a settings file that the
floorplan check and the stamps could not see, outputs that would have
overwritten release 2.1's, ``[[rebuilt]]`` entries for views that are never
committed, and a TX bar that could never fail.

