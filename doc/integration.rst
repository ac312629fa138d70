Mansard-AHCI integration notes
==============================

Mansard-AHCI is delivered as one flat hard block, ``mansard_ahci``, placed
between the two SATA PHY macros at the south edge and the SoC interconnect
at the north edge. These notes list what the SoC must provide and what it
receives. The ports and registers are specified in the interface
specification, and the floorplan and budgets in the plan.

Clocks
------

The four clock inputs are mutually asynchronous, and the block needs no
relation between them.

=================  ===============================================  ==========
clock              source in the SoC                                edge
=================  ===============================================  ==========
``core_clk``       SoC clock generator, 150 MHz                     north
``phy_txclk``      TX PLL of the PHY, 150 MHz with 0.5%             south
                   down-spread SSC, one clock for both ports        centre
``p0_rxclk``       CDR of the port 0 PHY                            south
``p1_rxclk``       CDR of the port 1 PHY                            south
``p0_txclk_fwd``   output, phy_txclk inverted, to the port 0 PHY     south
``p1_txclk_fwd``   output, phy_txclk inverted, to the port 1 PHY     south
=================  ===============================================  ==========

In shift mode the SoC must drive all four clock inputs at 25 MHz. The
periods of both modes are given in the plan, section "Clocking".

The AXI and register port budgets (3.0 ns and 3.5 ns) are taken against the
mean core_clk arrival at the block's flops. The SoC clock tree must
therefore reach the interconnect's flops with the same latency, which the
Liberty views of the block give as the core_clk insertion.

Resets
------

The four resets (``core_rst_n``, ``txclk_rst_n``, ``p0_rxclk_rst_n`` and
``p1_rxclk_rst_n``) are active low and may be asserted at any time without
a clock. Each is released inside the block on its own clock, so the SoC
need not synchronize the release. Each reset must be held for the minimum
length given in the interface specification, section "Clocks and resets",
with its own clock running. The other clocks may be stopped meanwhile. The
port then stays unavailable until they run again.

The AXI interconnect belongs to the core_clk reset domain. Transactions
outstanding when ``core_rst_n`` is asserted are not finished by the block,
so the SoC must reset the interconnect path with it. A reset of a PHY-side
domain alone completes the port's owed AXI beats itself.

Pins
----

==============================  =======  ==================================
group                           edge     place
==============================  =======  ==================================
port 0 RX and TX, ``p0_*``      south    west of centre
``phy_txclk``                   south    centre
port 1 RX and TX, ``p1_*``      south    east of centre
AXI4 master, ``core_clk``       north    centre
register port, ``irq``          north    west of the AXI group
resets, test                    north    east
==============================  =======  ==================================

RX pins are sampled on the rising edge of pN_rxclk. TX pins are launched on
the rising edge of phy_txclk and must be captured by the PHY on the rising
edge of pN_txclk_fwd, half a period later. The PHY-side windows and the
pin counts and positions are in the plan, sections "Clocking" and
"Floorplan".

Interface sheet
---------------

Each port's sheet gives the margins at both corners against the PHY's
windows, and the clock arrival spread at the port registers, which must be
within 150 ps. The figures come from the routed design with extracted
parasitics and 5% OCV.

.. list-table:: Port 0 and port 1 (not yet measured)
   :header-rows: 1

   * - figure
     - port 0, slow
     - port 0, fast
     - port 1, slow
     - port 1, fast
   * - RX setup margin
     - not yet measured
     - not yet measured
     - not yet measured
     - not yet measured
   * - RX hold margin
     - not yet measured
     - not yet measured
     - not yet measured
     - not yet measured
   * - TX setup margin
     - not yet measured
     - not yet measured
     - not yet measured
     - not yet measured
   * - TX hold margin
     - not yet measured
     - not yet measured
     - not yet measured
     - not yet measured
   * - arrival spread, RX capture registers
     - not yet measured
     - not yet measured
     - not yet measured
     - not yet measured
   * - arrival spread, TX launch registers and forwarded clock
     - not yet measured
     - not yet measured
     - not yet measured
     - not yet measured

Power
-----

The block's supply pins are vertical TopMetal1 straps for VDD and VSS,
whose positions are in the LEF. TopMetal2 is left free for the SoC, which
connects its own straps to the TopMetal1 pins.

The block's static IR-drop limit is 3% on each rail, measured from its
TopMetal1 pins. This is the block's share of the chip's budget. The drop in
the SoC grid up to those pins adds to it and must be budgeted separately.

Scan
----

The block has 12 scan chains, each within one clock domain, from
``scan_in[i]`` to ``scan_out[i]``. In shift mode ``scan_en`` and
``test_mode`` are 1 and every clock runs at 25 MHz. With ``test_mode`` at 1
every flop's reset comes straight from its reset pin, so the SoC's test
controller must hold the four resets. The assignment of chains to clocks is
in the interface specification, section "Test mode".

The SRAM macros are not in the chains, and their BIST inputs are tied off
inside the block. The registers at their pins are scanned, but the arrays
themselves are not tested by scan.

Hand-off views
--------------

The Makefile builds every view from a checkout with ``make views``.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the merged layout of the block with the SRAM macros
   * - LEF
     - the abstract with pins, supply straps and obstructions
   * - Liberty
     - one timing model per corner and mode: slow (1.08 V, 125 C) and
       fast (1.32 V, -40 C), each for ``func`` and ``shift``
   * - netlist
     - the routed Verilog netlist
   * - SPEF
     - the extracted parasitics of the routed design
   * - SDC
     - one constraint file per mode, ``func`` and ``shift``

Status
------

The sign-off status of the block is given in the README.
