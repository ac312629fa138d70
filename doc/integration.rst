Mansard-AHCI integration notes
==============================

Mansard-AHCI is delivered as one flat hard block, ``mansard_ahci``, placed
between the two SATA PHY macros at the south edge and the SoC interconnect
at the north edge. These notes give what the SoC must provide and what it
receives. The ports and registers are specified in the interface
specification, and the floorplan and budgets in the plan.

Release 2.4
-----------

Release 2.4 keeps release 2.3's outline, pins, ports, register map and the
form of its views. For the SoC it changes the order of AXI reads on each
port's PRD ID once more: the block reads the next tag's first PRD entry as
soon as that tag's DMA Setup FIS is known to be good, also behind Set
Device Bits and Register D2H FIS and after a damaged copy of that FIS, and
the previous tag may go on reading its own PRD entries while that read is
outstanding. All PRD reads of a port stay on its PRD ID, so AXI returns
them in order. The views, the interface sheets and the timing figures are rebuilt
from release 2.4's layout, which is new:

- TX setup margins 1.218 and 1.215 ns at the slow corner, against release
  2.1's bars of 1.010 and 1.088 ns; TX hold 2.494 ns (slow) and 2.369 ns
  (fast).
- Port registers 0.929 ns (TX) and 0.831 ns (RX) after their clock pins at
  the slow corner.
- Workload power 56.41 mW against release 2.3's 55.77 mW.

Release 2.3
-----------

Release 2.3 keeps release 2.2's outline, pins, ports, register map and the
form of its views. For the SoC it changes the order of AXI reads on each
port's PRD ID: once a DMA Setup FIS for another tag is known to be good,
the block may read that tag's first PRD entry while the previous tag's data
is still being written, so up to three PRD reads of a port can be
outstanding. A received FIS that ends before any of its dwords is stored is
no longer copied. The views, the interface sheets and the timing figures
are rebuilt from release 2.3's layout, which is new:

- TX setup margins 1.211 and 1.224 ns at the slow corner, against release
  2.1's bars of 1.010 and 1.088 ns; TX hold 2.491 ns (slow) and 2.365 ns
  (fast).
- Port registers 0.944 ns (TX) and 0.826 ns (RX) after their clock pins at
  the slow corner.
- Workload power 55.77 mW against release 2.2's 52.92 mW.

Release 2.2
-----------

Release 2.2 keeps release 2.1's outline, pins, ports, register map and the
form of its views. Its RTL mends functional faults at the SATA links and
in the transport, so the SoC sees the behaviour that the interface
specification now states: a host FIS that has not started waits after
every received FIS until the block has taken it, a command FIS held while
the device asks for write data is withdrawn and sent again after the Data
FIS, and the RX buffer refuses frames while its crossing is down after a
reset. The views, the interface sheets and the timing figures are rebuilt
from release 2.2's layout, which is new:

- TX setup margins 1.228 and 1.203 ns at the slow corner, against release
  2.1's bars of 1.010 and 1.088 ns; TX hold 2.502 ns (slow) and 2.369 ns
  (fast).
- Port registers 0.932 ns (TX) and 0.827 ns (RX) after their clock pins at
  the slow corner.
- Workload power 52.92 mW against release 2.1's 51.77 mW.

Release 2.1
-----------

Release 2.1 keeps the outline, the pins, the ports, the function and the
register map of release 2.0. It removes the delay cells that hold repair had
put on the TX outputs of release 2.0, which leaves one output buffer
between each TX launch register and its pin, and corrects the shift-mode
window of the TX pins. It is signed off at commit d5fcdbb. For the SoC it
changes three things:

- The timing views. The clock-to-output arcs of the TX pins are about
  0.66 to 0.89 ns shorter at the slow corner, so TX setup margin at the PHY grows and TX hold
  margin shrinks (the interface sheets give both). The other arcs come
  from a layout whose timing outside the TX paths is within 5 ps of
  release 2.0's (``make compare-2.0``); the views were not compared arc
  by arc.
- The shift-mode SDC. The TX pins are timed there against each port's
  forwarded clock with the functional window, as in functional mode, and no
  longer against the mean phy_txclk arrival.
- A new test-mode requirement. The TX pins toggle with the chain data in
  shift mode, and the SoC must hold each PHY so that it does not act on
  them (interface specification, "Test mode").

The abstract keeps every pin shape and obstruction of release 2.0. Only
the antenna figures of the 37 TX pins whose port net was rerouted change,
and the pin entries stand in another order.

Compact derivative 1.0
----------------------

The compact derivative is the same design for an SoC site 20% smaller than
release 2.1's outline. It has release 2.1's ports, function, register map,
constraints and clock structure, on a layout of its own. Everything else in
these notes holds for it, except what this section gives. Its views are in
``views/compact`` and its sheets are "Port 0 PHY interface sheet, release
compact derivative 1.0" and the same for port 1.

Outline and pins
~~~~~~~~~~~~~~~~

The block is 3,141.12 x 1,047.06 um (3,288,941 um2), against 3,515.52 x
1,171.80 um for release 2.1. The pins keep their edges, layers, order and
pitches. The groups that the floorplan places from the ends of the die keep
their positions, and those placed from the centre move with it:

=======================================  ======================  ======================
group (x of the pin centres, um)         release 2.1             compact derivative
=======================================  ======================  ======================
port 0 RX, ``p0_rxclk``, TX, fwd clock   629.76 to 836.16        629.76 to 836.16
``phy_txclk``                            1,757.76                1,570.56
port 1 TX, fwd clock, RX, ``p1_rxclk``   2,679.36 to 2,885.76    2,304.96 to 2,511.36
register port and ``irq`` (north)        958.56 to 1,243.68      771.36 to 1,032.48
AXI4 master (north)                      1,278.24 to 2,237.28    1,092.00 to 2,050.08
clock, resets, scan, test (north)        2,258.40 to 2,457.12    2,071.20 to 2,269.92
=======================================  ======================  ======================

The figures come from the committed abstracts. Port 1's group stays
centred on the inner end of the east buffer column, which moves west with
the die's east edge, so it lies 374.4 um further west than in release 2.1,
and its distance to the die's east edge is the same.

Timing and margins
~~~~~~~~~~~~~~~~~~

The timing views and SDCs are the derivative's own. The budgets at the pins
are unchanged. The interface sheets of the derivative give its margins; on
the sign-off layout, measured by ``make check-tx`` and ``make
check-clocks``:

- TX setup margin at the slow corner 1.114 ns on port 0 and 1.118 ns on port
  1, against 1.180 and 1.257 ns in release 2.1. Release 2.1's figures of
  1.010 and 1.088 ns are the derivative's floor.
- TX hold margin at least 2.487 ns (slow) and 2.364 ns (fast).
- Insertion to the TX launch registers 0.903 and 0.931 ns at the slow
  corner, and to the RX capture registers within 1.0 ns, each group within
  150 ps.
- Workload power 52.19 mW against release 2.1's 51.77 mW.

Release 2.0
-----------

Release 2.0 keeps the ports, the function and the register map of release
1.2, and replaces the layout. The SoC takes a new abstract, a new outline
(3,515.52 x 1,171.80 um against 3,612.96 x 1,205.34 um), new pin positions
along the same edges in the same order, new timing views and new interface
sheets. The workload power on the sign-off layout fell from 113.76 mW to
51.85 mW. Release 2.0 was signed off at commit b4abc96.

Pins
----

The block is 3,515.52 x 1,171.80 um (release 2.0). Its 538 signal pins sit on Metal2 at
the die edge, on the south edge for the PHYs and on the north edge for
everything else. The exact positions are in the abstract
(views/mansard_ahci.lef).

=======  ==============================================  ====  =========================================================
edge     group                                           pins  place, west to east
=======  ==============================================  ====  =========================================================
south    port 0: RX, ``p0_rxclk``, TX, ``p0_txclk_fwd``  44    centred on the inner end of the west buffer column
south    ``phy_txclk``                                   1     die centre
south    port 1: TX, ``p1_txclk_fwd``, RX, ``p1_rxclk``  44    centred on the inner end of the east buffer column
north    register port and ``irq``                       80    20 to 320 um west of the AXI group
north    AXI4 master                                     338   within 480 um of the die centre
north    ``core_clk``, resets, scan and ``test_mode``    31    20 to 220 um east of the AXI group
=======  ==============================================  ====  =========================================================

Each port group has a pitch of 4.80 um. Its 21 RX pins are split around the
rxclk pin and its 21 TX pins around the forwarded clock, and the RX pins lie
on the outer side, so port 1 mirrors port 0.

Clocks
------

The four clock inputs are mutually asynchronous, and the block needs no
relation between them.

=================  ===============================================  ==============
clock              source in the SoC                                pin
=================  ===============================================  ==============
``core_clk``       SoC clock generator, 150 MHz                     north, east
``phy_txclk``      TX PLL of the PHY, 150 MHz with 0.5%             south centre
                   down-spread SSC, one clock for both ports
``p0_rxclk``       CDR of the port 0 PHY                            south, port 0
``p1_rxclk``       CDR of the port 1 PHY                            south, port 1
``p0_txclk_fwd``   output, phy_txclk inverted, to the port 0 PHY    south, port 0
``p1_txclk_fwd``   output, phy_txclk inverted, to the port 1 PHY    south, port 1
=================  ===============================================  ==============

In shift mode the SoC must drive all four clock inputs at 25 MHz. The
periods of both modes are given in the plan, section "Clocking".

Inside the block, phy_txclk runs from its pin at the south centre along a
hand-built trunk on Metal5 to a tap at each port's TX launch registers. The
tap feeds one short branch for the 21 launch registers and the
forwarded-clock inverter (``u_fwd_clk``). The rest of the port's phy_txclk
logic takes its clock from the trunk's second stage through a branch of two
strong buffers up the port's lane to the mouth of its SRAM channel, where
the clock gates hang on roots of eight, each gate copy drives at most eight
registers, and the ungated registers stand on roots of at most 64. Each
rxclk pin feeds one short branch for its 21 capture registers and one for
the rest of its domain. The SRAM clock pins hang on early branches; on
core_clk, a balancing stage on the routed layout sets each one at most
0.5 ns ahead of the end of its domain's register window.

Forwarded clock and TX data
~~~~~~~~~~~~~~~~~~~~~~~~~~~

TX data is launched on the rising edge of phy_txclk. The forwarded clock is
phy_txclk inverted at the port, so it rises on the falling phy_txclk edge
and the PHY captures half a period after the launch. Because the launch
registers and the inverter share one branch, the insertion cancels at the
pins, and the relation of the two is set by the launch registers'
clock-to-output against the inverter's delay and by their spread. The PHY
asks for data valid from 1.5 ns before to 1.0 ns after each rising edge of
pN_txclk_fwd at the pins. The measured margins of that window, and the
spread between the launch registers and the inverter, are in the interface
sheets.

AXI and register port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI and register port budgets (3.0 ns and 3.5 ns) are taken against the
mean core_clk arrival at the block's registers. The SoC clock tree must
therefore reach the interconnect's registers with the same latency as the
block's registers. The SDC views give the insertion from the core_clk pin to
the register nearest that mean at each corner, and the timing views give the
insertion to every register as the clock pin's tree path.

Resets
------

The four resets are active low and may be asserted at any time without a
clock. Each is released inside the block on its own clock, so the SoC need
not synchronize the release. Each reset must be held for 16 cycles of its
own clock with that clock running. The other clocks may be stopped
meanwhile, and the port then stays unavailable until they run again.

==================  ============  ====================================
reset               clock         minimum assertion in func mode
==================  ============  ====================================
``core_rst_n``      core_clk      16 cycles, 107 ns
``txclk_rst_n``     phy_txclk     16 cycles, 107 ns
``p0_rxclk_rst_n``  p0_rxclk      16 cycles, 107 ns
``p1_rxclk_rst_n``  p1_rxclk      16 cycles, 107 ns
==================  ============  ====================================

The assertion of each reset must reach its synchronizer within one period
of its own clock. The constraints bound that path without clock latency, as
an asynchronous input. In shift mode the resets go straight to every flop
(``test_mode`` at 1), and the tester holds them.

The AXI interconnect belongs to the core_clk reset domain. Transactions
outstanding when ``core_rst_n`` is asserted are not finished by the block,
so the SoC must reset the interconnect path with it. A reset of a PHY-side
domain alone completes the port's owed AXI beats itself.

Power
-----

The block's supply pins are vertical TopMetal1 straps, 46 for VDD and 46
for VSS, 2.2 um wide, each net every 75.6 um and the two nets 37.8 um apart.
They run the core height, from about 30 um to 1,142 um. TopMetal2 is left
free for the SoC, which connects its own straps to the TopMetal1 pins. The
abstract obstructs Metal1 to TopMetal1 over the whole block, so the SoC
routes over it on TopMetal2 only.

The block's static IR-drop limit is 3% on each rail (36 mV at the nominal
1.2 V), measured from its TopMetal1 pins. This is the block's share of the
chip's budget. The drop in the SoC grid up to those pins adds to it and must
be budgeted separately. The drop measured at sign-off is in the README's
table of targets.

Scan
----

The block has 12 scan chains, each within one clock domain, from
``scan_in[i]`` to ``scan_out[i]``. In shift mode ``scan_en`` and
``test_mode`` are 1 and every clock runs at 25 MHz. With ``test_mode`` at 1
every flop's reset comes straight from its reset pin, so the SoC's test
controller must hold the four resets. The assignment of chains to clocks is
in the interface specification, section "Test mode".

In shift mode the TX outputs follow their launch registers, which sit in
the phy_txclk chains, so every TX pin of both ports toggles with the chain
data at 25 MHz, ``tx_cominit``, ``tx_comwake`` and ``tx_elecidle`` among
them, and the forwarded clocks run. The PHY is the only receiver of these
pins. The SoC must hold each PHY during shift, in reset or in a test state
of its own, so that it acts on none of them. The pins are timed in shift
mode with the functional window against each port's forwarded clock (valid
from 1.5 ns before to 1.0 ns after its rising edge at the pins), so a PHY
that captures them still sees clean values. Releases 2.0 and earlier
timed them against the mean phy_txclk arrival instead, and hold repair put
delay cells on every TX output for that window (below).

TX setup margin by release
~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst TX setup margin of the interface sheets was 0.43 ns in release
1.2, 0.154 ns on the first sign-off layout of release 2.0 (commit 5c55dd0,
``p1_tx_data[7]``) and is 0.389 ns on the closure layout of release 2.0
(``p1_tx_data[15]``, sheet of the recording sign-off run named in the
README). The cause is the shift-mode window above. The forwarded clock
leaves from the same branch as the launch registers, so in functional mode
every picosecond on the path from a launch register to its pin is a
picosecond of TX setup margin. The shift-mode hold, however, counts from the
mean phy_txclk arrival over the whole domain. Release 2.0 put the port's
phy_txclk logic behind clock gates with deeper trees, which moved that mean
later: on the first layout of release 2.0 the domain's mean sat at about
1.48 ns at the slow corner against launch registers at 0.92 ns ("Release
2.0: phy_txclk clock tree" in runs/), so hold repair gave each TX output
more delay, and the functional TX setup margin lost that delay. The
shallower gated trees of the closure layout brought the mean to about
1.11 ns, and the margin back to 0.389 ns. On that layout the path to
``p1_tx_data[15]`` at the slow corner reads (timer session on the ECO
layout, func mode)::

    u_port1.u_link.u_link_ctrl.tx_launch_data[15]/CLK   0.925
    .../Q (sg13g2_sdfrbpq_1)                            1.289
    output11648/X (sg13g2_buf_1)                        1.433
    hold29159/X (sg13g2_dlygate4sd3_1)                  2.060
    hold29160/X (sg13g2_dlygate4sd1_1)                  2.414
    p1_tx_data[15]                                      2.417   slack +0.389

Two delay cells give 0.98 ns of its 1.49 ns from the clock pin. The same
pin has +0.328 ns of shift-mode hold at the fast corner, so the window has
room on both sides. The margins of release 1.2 and of commit 5c55dd0 come
from their sheets; their layouts were not rebuilt for this comparison.

Release 2.1 removes those cells by an ECO on the layout of release 2.0. The
worst TX setup margin at the slow corner is then 1.180 ns on port 0
(``p0_tx_data[15]``) and 1.257 ns on port 1 (``p1_tx_data[11]``), and the
worst TX hold margin 2.346 ns (port 1, fast corner), from the interface sheets of the release 2.1
sign-off run. Port 0's worst pin gained less than the others because its
launch register now drives the long wire to its output buffer near the pin,
which the removed delay cell drove before.

Some scan inputs run a long way inside the block before their first cell
(``scan_in[8]`` reaches port 0's TX launch registers from the north edge).
The views give such a pin its whole wire as pin capacitance, so an SoC
driver looks slower there than in flat timing. ``make check-views`` lists
these pins with the difference.

SRAM test pins
--------------

The ten SRAM macros have BIST ports, which the block does not bring out.
They are tied off in the SRAM wrappers, and the arrays are not covered by
scan. The registers at their pins are scanned.

.. list-table::
   :header-rows: 1

   * - macro pins
     - tied to
     - reason
   * - ``A_BIST_EN``, ``B_BIST_EN``
     - 0
     - the functional ports are always selected
   * - the other ``*_BIST_*`` pins
     - 0
     - unused while BIST is off
   * - ``A_DLY``, ``B_DLY``
     - 1
     - as the macro's datasheet asks
   * - ``A_BM``, ``B_BM``
     - all ones
     - every write is full width
   * - ``A_REN``, ``B_REN``
     - the inverse of the write enable
     - a write does not disturb the read data

Interface sheets
----------------

Each port has an interface sheet ("Port 0 PHY interface sheet" and "Port 1
PHY interface sheet"), generated by ``make interface-sheets`` with the
functional-mode constraints, 5% OCV and the clock uncertainty of the
constraints. Each gives the RX and TX setup and hold margins at the slow and
fast corners with the worst pin, the insertion and spread at the port
registers and the forwarded-clock cell with the pins at both ends, and the
layout, run and commit that the figures come from. Made from the sign-off
layout, the sheets use the corner parasitics of the hand-off views, which
are those of sign-off. ``make signoff`` regenerates both on the layout that
it signs off.

Hand-off views
--------------

``make views`` writes every view into build/views/ from the sign-off layout,
which is the layout of release 2.1, the ECO on the layout of release 2.0. The abstract, the
SDC of each mode and the slow and fast timing views are committed in views/
(``make views-commit`` copies them there), and sign-off checks that they
equal the ones just built. The GDS, netlist and SPEF are built only. The
compact derivative's views are built the same way by ``make compact-views``
into build/compact/views from its own sign-off layout, and committed in
views/compact.

==================================  ===================================================================
view                                content
==================================  ===================================================================
mansard_ahci.gds                    the merged layout of the block with the SRAM macros
views/mansard_ahci.lef              the abstract: the signal pins on Metal2, the VDD and VSS straps on
                                    TopMetal1, and obstructions over the block on Metal1 to TopMetal1
views/mansard_ahci_MODE_CORNER.lib  one timing view for each mode (func, shift) and corner (slow
                                    1.08 V 125 C, fast 1.32 V -40 C; typical is built only)
views/mansard_ahci_MODE.sdc         the constraints of each mode at the block's pins
mansard_ahci.v                      the routed Verilog netlist, without fill cells
mansard_ahci_CORNER.spef            the parasitics of each corner, as sign-off extracts them
==================================  ===================================================================

The views are read as follows:

- A timing view holds one cell, ``mansard_ahci``. Inputs have setup and
  hold arcs to their clock pin, outputs have clock-to-output arcs, and each
  forwarded clock is a combinational, inverting arc from phy_txclk. Each
  clock pin carries its insertion to the registers as minimum and maximum
  clock tree paths. Every arc counts from the block's clock pin, so the
  insertion inside the block is part of it.
- Each view is written in a session with one corner loaded, on that corner's
  parasitics. Its delays are nominal, without OCV. Each delay arc appears
  twice: the timing group with an ``sdf_cond`` holds the early (shortest
  path) delays and the other one the late delays, so a timer that takes the
  worse of two parallel arcs uses the right one on each side. The SDC's 5%
  derates must apply to the block as to any cell.
- A pin's capacitance includes its wire inside the block.
- The SDC of a mode must be read with ``view_corner`` set to ``slow``,
  ``typ`` or ``fast``. It holds the clocks, the port budgets, the
  exceptions, the case analysis of the mode, the loads and the derates,
  without driving cells. A port budget counts from the mean clock arrival
  at the block's registers. In the SDC it counts from the block's clock pin
  plus the insertion to the register nearest that mean at the chosen
  corner, which a table at the top of the file gives.
- The SPEF of each corner is a nominal extraction with the kit's OpenRCX
  rules and its cut resistances, with the capacitance scaled by 1.12 at the
  slow corner and 0.88 at the fast one.

``make check-views`` times each slow and fast view under its SDC and
compares every port with flat timing of the layout at the same corner and
mode: the setup time and earliest arrival at each input, the latest and
earliest arrival at each output, the latency of the forwarded clocks, and
the setup and hold slack. They agree within 10 ps or 1%, except for the
following differences, which the check lists with their size:

- Flat timing credits the clock path that launch and capture share. A view
  cannot, so its TX slacks are lower by the credit of the phy_txclk trunk,
  and the slacks of outputs with a budget against the mean arrival by that
  of the path shared with the reference register.
- The reset inputs are bounded without clock latency. The view's recovery
  arcs hold the clock insertion of the reset synchronizers, so the view
  allows a reset that much later than flat timing.
- At a long input wire the view lumps the wire into the pin capacitance,
  as described under "Scan".

The views leave out path exceptions with ``-through`` or ``-to``. These are
the crossing exceptions between clocks, and the check shows that none of
them reaches a port.

Status
------

The sign-off status of the block is given in the README.
