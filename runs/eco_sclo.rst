Release 1.2: CAP.SCLO as a metal-only ECO
=========================================

Release 1.2 sets CAP.SCLO as a change of wires and vias only on the sign-off
layout of release 1.1 (``make eco-sclo``). The figures below are from
``make signoff-1.2 SIGNOFF_ARGS=--record`` in the working tree of commit
020ee0f, on the release 1.0 and 1.1 layouts that ``make signoff``
rebuilt in the same session from the committed files, unless a line names
another run. On ``signoff/mansard_ahci_sclo.toml`` the sign-off command
passed 31 checks (levels and record not applicable, since this run wrote
the record) and failed one, faults: the command of the held-wiring fault
read a DEF that only its build step wrote, so it failed without the fault
as well. The entry now plants the move in the layout's own DEF, and
``signoff run signoff/mansard_ahci_sclo.toml --only faults`` then passed
with both faults caught. Every project check on the 1.2 layout passed in
the recording run.

What the edit changed
---------------------

The RTL patch changes CAP_VALUE from C024_1F01h to C124_1F01h. The edit
found the register ``u_hba_regs.reply_data_q[24]`` by name and the CAP term
by function (40 cells evaluated over the 2048 states of the eleven access
registers), and took two gates of the spare group nearest the register::

    ECO: 40 cells evaluated, 2 nets equal the CAP term: _017775_ net20554
    ECO: 110 NOR and 192 inverter roles of free spares whose tie nets stay within Metal3
    ECO: pair 0 of 20900, ofs_spare_8_5 (A, B) and ofs_spare_8_6 (B1), term copy net20554 (4 loads), 124.6 um of estimated wire
    ECO: 5 touched nets: _008486_ net20554 ofs_spare_8_low12 sclo_reply_data_24 sclo_reply_data_24_n

=================================  ==========================================
item                               value
=================================  ==========================================
NOR gate                           ``ofs_spare_8_5`` (sg13g2_nor2_1) at
                                   (1058.9, 1041.4) um: the old next state
                                   (``_008486_``) NOR the term copy
                                   (``net20554``, 4 loads before, 5 after)
inverter                           ``ofs_spare_8_6`` (sg13g2_a21oi_1) at
                                   (1067.8, 1033.8) um, B1 in, A1 and A2
                                   left on their low tie
spare gates left                   288 of 290: group 8 keeps 8 of its 10
                                   (both inverters, both NAND gates, one
                                   NOR gate, the OAI gate, the multiplexer
                                   and the buffer), the other 28 groups all
                                   10; all 29 spare flops
cells added, removed, resized      0, 0, 0
cells moved                        0 (fill included)
nets rerouted                      5 (goal: at most 5): 3 with other pins,
                                   2 new
other nets with changed wiring     0
=================================  ==========================================

The netlist of the edit, before its wiring was spliced in, was proved equal
to the synthesized netlist of the patched RTL (``make sclo-edit-proof``),
and does not prove against that of release 1.1 (``make
sclo-edit-proof-case``).

Held route
----------

Every net but the five touched ones was held as special wiring in a scratch
session (79,413 nets, 1,245,878 shapes), so the router could place new
wires only around them. The touched nets were routed on Metal2 and Metal3
and their wiring was spliced into the edited DEF, whose other nets keep
their text::

    Violations: 0 on touched nets, 2864 among held shapes only
    Splice: 5 nets take the routed wiring, 0 new vias

The 2,864 violations among held shapes alone come from the scratch
representation (patches widened by one unit, notches between special
boxes) and do not reach the layout. The held-wiring check then compared
every clock, scan_en, reset-tree and PHY-domain net of the release 1.1
database between both DEFs::

    Held wiring: 17720 nets listed (clock 2024, scan_en 2152, reset 934, phy 12610), 0 differ (clock 0, scan_en 0, reset 0, phy 0)

The comparison of both DEFs (``scripts/compare_layouts.py``) found no other
net whose wiring changed.

Masks
-----

The per-layer comparison of the 1.1 and 1.2 GDS (``make mask-layers``,
``scripts/mask_layers.py``) lists these layers as changed, which are the
masks of the change:

============  =======  ===============
layer         GDS      XOR area (um2)
============  =======  ===============
Metal2        10/0     14.821
Via1          19/0     0.145
Via2          29/0     0.939
Metal3        30/0     37.000
============  =======  ===============

The other 30 layers of the GDS, Metal1 and every front-end layer among
them, have the same geometry. Sign-off's frozen check holds Via3, Metal4,
Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 by their DEF shapes,
and base_layers holds the cells and fill. It sees Metal1 change in the DEF
as well, since new Via1 cuts carry Metal1 enclosures, but those lie inside
the cells' Metal1 pins, so the merged Metal1 geometry is unchanged.

Timing before and after
-----------------------

The flow's final timing (OpenROAD on each corner's extracted parasitics) of
both layouts:

====================  ==================  ==================
mode and corner       release 1.1         release 1.2
====================  ==================  ==================
func slow             setup +0.041,       setup +0.041,
                      hold +0.262         hold +0.262
func fast             setup +1.143,       setup +1.143,
                      hold +0.074         hold +0.074
shift slow            setup +0.819,       setup +0.819,
                      hold +0.262         hold +0.262
shift fast            setup +1.284,       setup +1.284,
                      hold +0.074         hold +0.074
====================  ==================  ==================

Times in ns; TNS is 0 in all of them, with no slew, capacitance or fanout
violation. Of 58,402 endpoints in func mode, 199 moved by more than 0.5 ps
at the slow corner, all in the register unit: ``reply_data_q[24]`` itself
(setup 4.058 to 3.632 ns, hold 0.744 to 1.045 ns) and the reply bits that
share the term copy (bits 8, 9, 18, 21 and 30, up to 40 ps less setup
slack, all above 3.9 ns).

Worst paths through the two gates (``make sclo-record``)::

    max, func slow: u_hba_regs.port1_q -> ofs_spare_8_5/Y -> ofs_spare_8_6/Y -> u_hba_regs.reply_data_q[24]/D, slack +3.632 ns
    min, func fast: u_port0.u_port_regs.preg_rdata_q[24] -> ... -> u_hba_regs.reply_data_q[24]/D, slack +0.367 ns

Project checks on the 1.2 layout
--------------------------------

- Scan shift on all 12 chains (12,033 flops, the 29 spare flops on chains 3
  to 5), no unknown control output after reset.
- Clock targets at both corners, equal to release 1.1 to the picosecond
  (core_clk skew 0.595 ns at the slow corner, limit 0.6 ns).
- Both 1.2 interface sheets: all 28 margins and spreads within 0 ps of 1.1.
- The 1.2 views, built and compared with flat timing at both corners in both
  modes, committed under views/1.2.

Picture
-------

.. image:: eco_sclo.png

The upper panel marks the place of the change on the die. The lower one
shows the five touched nets: their release 1.1 wiring in grey, their
release 1.2 wiring by layer, the two spare gates and the register.

What failed on the way
----------------------

- The first ranking took the nearest free NOR2 and INV1 of group 8. The
  router found no access point for the inverter's output among the held
  wires (the pin was shut in by fixed metal), twice; the third pair
  routed. That layout changed Metal4 and Via3 too, because the tie net that
  the spare inputs left had Metal4 wiring in release 1.1 and two new nets
  took Metal4. The edit now reads each free spare's roles from its function
  with its other inputs on the low tie, takes only spares whose tie nets
  stay on Metal3 or below, and the route stays on Metal2 and Metal3. The
  first pair so chosen routed, and Via3 and above are now held by sign-off.
- Special wiring needs an even width. 4,457 patches of the held nets are odd
  in both directions and stopped the scratch session; held as
  obstructions, they gave 17,801 false violations against their own nets.
  They are now held one unit wider.
- The first proof of the edit failed on the scan outputs, which the
  synthesized netlist has as RTL ports and the edit as chain ends; both are
  now taken off, as for the proof of release 1.0.

Not checked here: coupling of the new wires onto held neighbours is left to
sign-off's timing, which reads the extracted layout; the density rules were
not run, as for the earlier releases.
