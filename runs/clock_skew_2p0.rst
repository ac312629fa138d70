Release 2.0: clock skew
=======================

Where the core_clk and phy_txclk skew of the release 2.0 layout is lost,
and two remedies tried on it. Arrivals are late ones at the slow corner,
read at every register and SRAM clock pin in a timer session of the
place-and-route tool on the databases of the recording run's layout
(working tree of 67c357d, the layout of "Release 2.0: sign-off"). That
session's script is not kept in the repository; the clock check
(``make check-clocks``) gives the domain figures of the last two rows.

Where the spread grows
----------------------

=============================  ===================  =========  ===============  ============================
stage and parasitics           core_clk registers   mean       core_clk SRAMs   phy_txclk link and SRAMs
=============================  ===================  =========  ===============  ============================
tree stage, estimates          1.861 to 2.142 ns    1.946 ns   1.296 to 1.736   1.304 to 1.755 ns
global route, estimates        1.816 to 2.610 ns    2.007 ns   1.475 to 1.940   1.262 to 1.740 ns
routed, flow's extraction      1.751 to 2.315 ns    1.907 ns   1.383 to 1.859   1.190 to 1.644 ns
=============================  ===================  =========  ===============  ============================

- From the tree stage to the routed layout, the registers behind one gate
  move together by -0.13 to +0.18 ns. The latest are the tag-context gate
  copies in the context channel (port 1 word and pending-word copies: their
  gate clock pins came from 1.58 to 1.76 ns); the groups that came
  earliest, by up to 0.13 ns, are of the port register files, the
  transports and the realigner.
- Of 2,940 clock nets, 138 are longer than 400 um and 42 longer than
  800 um, up to 1.8 mm (a gated net with six buffers, and leaf nets that
  reach clock gates far apart).
- The port 1 tag-context read clock (A_CLK) was hung 0.64 ns ahead of the
  registers' mean at the tree stage, against 0.3 ns asked: no tree net
  near it arrived late enough for the second pass to correct it.
- phy_txclk: the link trees take their clock at trunk stage 2 (0.42 ns),
  their root reaches the first buffer of the link tree 700 um north at
  0.79 ns, and the gates below it at 0.95 to 1.24 ns, with 0.5 to 0.6 ns
  behind each gate (a gate and two buffer levels). The TX launch
  registers sit at 0.90 to 0.92 ns.

Remedies tried
--------------

Each ran the flow from the recording run's placement to the ECO layout
and its extraction, with one change, and was judged by the clock check on
that layout. Neither change is in the release layout.

=================================================  ==============  ==============  ==================================
change                                             core_clk skew   phy_txclk skew  other
=================================================  ==============  ==============  ==================================
none (the recording run's layout)                  0.958 ns        0.773 ns        rxclk 0.520 and 0.321 ns
at most 200 um between tree cells                  0.851 ns        1.891 ns        core_clk insertion 4.305 ns
buffers ahead of an SRAM branch left early         0.896 ns        0.774 ns        rxclk 0.519 and 0.316 ns
=================================================  ==============  ==============  ==================================

- At most 200 um between the tree's cells deepened every tree: core_clk
  insertion went over its 3.0 ns limit and both rxclk domains over 0.6 ns.
- The SRAM step put the tag-context read clock on its target with three
  buffers (0.342 ns short before them); the earliest core_clk pin is then
  a TX buffer read clock at 1.504 ns, and the latest a port 1 tag-context
  register at 2.401 ns.

The remaining cause is the late branches of the routed layout, which the
tree stage cannot see. The plan ("Clock trees") names the next step: a
balancing step on the routed, extracted layout ahead of the ECO's repair.
