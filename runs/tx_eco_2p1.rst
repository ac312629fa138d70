Release 2.1: TX window and delay cells removed by ECO
====================================================

Release 2.1 corrects the shift-mode window of the TX pins and removes the
delay cells that hold repair had put on the TX outputs of release 2.0, by a
scripted ECO on the routed database of release 2.0 (``make eco-tx``). The
input is the layout that ``make release-2.0`` rebuilt from commit b4abc96
on 2026-12-24, whose DEF has the recorded SHA-256 ("Release 2.1:
sign-off"). The ECO figures below come from ``make eco-tx`` and
``make tx-paths`` on commit 71b784b. The edit, route and finish scripts
did not change after it, so the recording sign-off run rebuilt none of
that; only the GDS merge was corrected later (commit f4e61e7, "Release
2.1: sign-off").

Cause
-----

Releases 2.0 and earlier timed the TX pins in shift mode from 0 to 1.5 ns
against the mean phy_txclk arrival of the whole domain. Hold repair met
that window at the fast corner with two delay cells on almost every TX
output, and in functional mode every picosecond between a launch register
and its pin is a picosecond of TX setup margin lost. The PHY is the only
receiver of the TX pins and is clocked by the forwarded clock in every
mode, so the constraints now time the pins in shift mode with the
functional window against ``pN_txclk_fwd`` (commit 41c19b6). The
configuration's shift-mode entry was first written with the pin as its
reference; the sign-off command's lock check failed it in CI ("fail
against: 1 files that are not locked set timing.port.against"), so the
entry names no reference (commit a1c0c88). The budget still counts from the
pin, since its clock is the forwarded clock generated on the output port: a
sign-off trial (``--only lock,sdc,clocks`` on the 2.1 layout) passed, and
its shift-mode tables give ``p0_tx_data[0]`` 17.95 ns of setup and 19.18 ns
of hold at the slow corner.

What the ECO changed
--------------------

::

    TX edit: 83 cells removed from 42 TX paths, 42 nets to reroute
    [INFO DPL-0001] Placed 118 filler instances.
    ECO: 62541 nets held as special wiring, 1049112 shapes, 3809 of them odd patches held one unit wider
    Violations: 0 on touched nets, 2377 among held shapes only
    Cells: 0 added, 83 removed, 0 resized, 0 moved
    Fill: 0 removed, 118 added, 0 moved
    Nets: 0 new, 83 removed, 42 with other pins
    Wiring: 42 rerouted nets changed, 0 other nets changed

======  =====  =====================  =====================  ==============
port    cells  sg13g2_dlygate4sd3_1   sg13g2_dlygate4sd1_1   sg13g2_buf_1
======  =====  =====================  =====================  ==============
0       41     21                     16                     4
1       42     21                     20                     1
======  =====  =====================  =====================  ==============

Each TX pin now has one output buffer between its launch register and the
pin, and ``tx_elecidle`` also the inverter of its register, which resets
to 1. On 37 pins the delay cells stood between the output buffer and the
pin, so the port's own net is rerouted from the output buffer; on the
other five they stood between the register and the output buffer, so the
register's output net is. The 42 nets were routed on Metal2 (2,445 um) and
Metal3 (356 um) with every other net held. The 2,377 violations of the
scratch session lie among held shapes alone (special wiring standing in for
regular wiring, odd patches held one unit wider) and never reach the
layout; sign-off's DRC and routing checks read the spliced layout. The
antenna check of the spliced layout found none.

TX paths before and after
-------------------------

``make tx-paths`` times every TX pin of both ports, in functional mode, on
the release 2.0 layout with its cells and extracted parasitics, on the
edited layout before routing with its changed nets estimated from
placement, and on the release 2.1 layout with its own extraction.
runs/tx_pins.tsv holds every pin. The worst setup path of each port at the
slow corner on release 2.0::

    u_port0.u_link.u_link_ctrl.tx_launch_charisk[1]/CLK  0.917
    .../Q (sg13g2_sdfrbpq_1)                             1.255
    output11617/X (sg13g2_buf_1)                         1.372
    hold29103/X (sg13g2_dlygate4sd3_1)                   1.999
    hold29104/X (sg13g2_dlygate4sd1_1)                   2.360
    p0_tx_charisk[1]                                     2.363   slack +0.421

    u_port1.u_link.u_link_ctrl.tx_launch_data[15]/CLK    0.925
    .../Q (sg13g2_sdfrbpq_1)                             1.289
    output11648/X (sg13g2_buf_1)                         1.433
    hold29159/X (sg13g2_dlygate4sd3_1)                   2.060
    hold29160/X (sg13g2_dlygate4sd1_1)                   2.414
    p1_tx_data[15]                                       2.417   slack +0.389

and on release 2.1::

    u_port0.u_link.u_link_ctrl.tx_launch_data[15]/CLK    0.918
    .../Q (sg13g2_sdfrbpq_1, 28 fF)                      1.361
    output11626/X (sg13g2_buf_2)                         1.602
    p0_tx_data[15]                                       1.603   slack +1.180

    u_port1.u_link.u_link_ctrl.tx_launch_data[11]/CLK    0.923
    .../Q (sg13g2_sdfrbpq_1)                             1.273
    output11644/X (sg13g2_buf_1)                         1.531
    p1_tx_data[11]                                       1.534   slack +1.257

``p0_tx_data[15]`` was one of the five pins whose delay cell sat next to
the register. Its register now drives the 28 fF wire to the output buffer
by the pin, which the delay cell drove before, so it gained 0.66 ns against
0.71 to 0.89 ns elsewhere. ``p1_tx_data[15]`` reads 1.279 ns.

=======================================  ==============  ==============  ==============
figure (ns; port 0, port 1)              release 2.0     edited, placed  release 2.1
=======================================  ==============  ==============  ==============
worst TX setup, slow                     0.421, 0.389    1.153, 1.254    1.180, 1.257
TX setup over all pins, slow             0.421 to 0.587  1.153 to 1.373  1.180 to 1.355
worst TX hold, slow                      3.132, 3.179                    2.493, 2.439
worst TX hold, fast                      2.636, 2.660    2.366, 2.337    2.364, 2.346
worst TX setup, fast                     1.138, 1.131    1.438, 1.480    1.461, 1.488
setup bar ("Forwarded clock"), slow                                      1.010, 1.088
launch spread, slow                      0.007, 0.001                    0.007, 0.001
launch insertion, slow                   0.920, 0.924                    0.920, 0.924
=======================================  ==============  ==============  ==============

The placed estimate came within 30 ps of the extracted figure on every
worst pin. ``make check-tx`` passes on the 2.1 layout at both corners, and
fails on the 2.0 layout (``make check-tx-case``) on the cells of every
pin and on the setup bar of both ports.

Figures outside the TX paths
----------------------------

``make compare-2.0`` compares the clock check of each domain at both
corners, the RX and arrival figures of the interface sheets, and the worst
setup and hold slack of each mode and corner over the endpoints other than
TX pins with the figures that the rebuild of release 2.0 left: 88 figures,
none apart by over 5 ps. At the fast corner the worst setup endpoints of
release 2.0 were TX pins (1.131 ns), so the flow's fast setup figure rose
to the next endpoints.

Endpoints other than TX pins do move where they share a net with a TX path
or lie beside a rerouted net: 39 in functional mode at the slow corner by
over 5 ps, 35 of them by 5 to 14 ps (scan data inputs and resets of the
launch registers). Two scan data inputs fed from TX launch register
outputs (``u_port1.u_link.u_tx_buffer.frame_read_gray_q[1]`` and the spare
flop ``spare_phy_txclk_1_sdfrbpq_0``) had taken their delay from a removed
cell. Their hold margin at the fast corner fell from 0.431 and 0.429 ns to
0.113 and 0.174 ns, above the design's worst hold of 0.067 ns, and their
setup margin rose by about 0.85 and 0.68 ns.

Sign-off
--------

The recording sign-off of release 2.1 and its project checks are in
"Release 2.1: sign-off". Every target of the plan's "Release 2.1" section
was met there but one: the static IR drop rose from 0.14175% to 0.14708%
(limit 3%). The TX pin loads, which the removed delay cells drove, are now
driven by the output buffers on port 1's row at y 64.26 um, where the
worst node drops 64 uV more, while the drop near x 2666 um, where the
delay cells stood, fell by up to 288 uV and total power fell from 51.85 to
51.77 mW. The goal would need a cell moved, which this ECO excludes, so
it stands in tb/pending.
