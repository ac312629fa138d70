Release 2.0: closure of setup and core_clk skew
===============================================

The recording sign-off of release 2.0 (commit 5c55dd0) left setup 6.7 ps
short on one endpoint and core_clk skew at 0.958 ns against the
specification's 0.6 ns. We fixed the setup path first, in the RTL, since that
reruns synthesis and every clock figure, and then made two changes to the
clock flow. phy_txclk has a record of its own ("Release 2.0: phy_txclk
tree").

Setup path
----------

The failing path ran from ``u_port1.u_transport.fis_req_valid`` through the
AXI master's write arbitration into the outstanding-write counter
``wr_count_q[1]``. Of its 5.96 ns from the clock pin, the 6-bit add and
subtract after the grant took about 2 ns (12 cells from ``_50269_`` to
``_50290_`` in the sign-off report), and the capture register sat 0.24 ns
earlier on the tree than the launch register::

    u_port1.u_transport.fis_req_valid$_DFFE_PP0P_/CLK   2.043
    _30442_/X (sg13g2_or2_2)                            5.783   grant
    _50290_/X (sg13g2_xor2_1)                           7.998   counter
    slack (VIOLATED)                                   -0.0067

The grant is now registered per port (``aw_port_q``) and added to the count a
cycle later, so the adder leaves the arbitration path. The block at 63
outstanding bursts also counts the grant still on its way, so it comes in the
same cycle as before, and the abort waits for that grant too. A register ahead
of the arbitration would have cut the whole path, but it adds a cycle to
every FIS copy's AWVALID. The change (commit e451be6) passed the eleven bench
runs with the same workload figures (``make bench``: 296.3 MB/s, no host
hold, tag switch in 2 cycles). Sign-off's equivalence check runs on it in the
next whole sign-off.

On the layout below (flow's final timing, func slow):

=========================================  ==========  ==========
endpoint                                    before      after
=========================================  ==========  ==========
``u_axi_master.wr_count_q[1][5]``           -0.007 ns   +3.100 ns
``u_axi_master.aw_port_q[1]`` (new)                     +2.772 ns
``u_axi_master.wd_ready_q[4]``              +0.020 ns   +0.848 ns
WNS                                         -0.007 ns   +0.023 ns
=========================================  ==========  ==========

The worst endpoint is now a tag-context read (SRAM read data into
``u_port0.u_tag_ctx.word0_held[21]``).

core_clk skew
-------------

Each figure below is the project clock check at the slow corner on a
routed layout extracted by OpenROAD, unless it says otherwise. All runs
start from the placement of commit e451be6 at eight threads.

Estimate error. On that placement, before any change, the mean arrival of
each gated branch moved by -0.019 to +0.260 ns (median +0.029 ns) from the
tree stage's estimate to the routed, extracted layout, and the registers
spread from 1.691 to 1.911 ns at the tree stage and from 1.693 to
2.086 ns once routed. The latest were the command engine's table base
groups and tag-context copies.

Baseline. The port 0 tag-context read clock stayed at 0.880 ns, 0.94 ns ahead
of the register mean, since no tree net near it arrives late enough and the
tree stage's correction kept the best of five. That alone set the skew::

    core_clk domain    skew   1.231 ns  limit 0.600 ns  MISS
        earliest 0.880 ns at u_port0.u_tag_ctx.u_ram.u_macro/A_CLK
        latest   2.111 ns at u_cmd_engine.cfis_ctba_q\[77\]$_DFF_P_/CLK

Attempt 1, delay cells on SRAM branches at the tree stage. A branch that no
tree net brings within 50 ps of its target (SRAM_CLOCK_LEAD ahead of the
domain's mean) takes up to four delay cells ahead of its buffer. Nine cells
went in, and all ten core_clk SRAM pins came 0.26 to 0.34 ns ahead of the
mean at the tree stage. Routed, the skew fell to 0.647 ns, set now by the
RX bank write clocks (1.439 ns) against the late table base registers
(2.086 ns).

Attempt 2, balancing on the routed, extracted layout (``flow/clock_balance.tcl``,
between the routed layout and the ECO). For each clock in turn it reads the
arrivals, sets a window of 0.45 ns that ends where all but the latest 2% of
registers arrive, and moves:

- a gate whose registers leave the window to a net of the tree above the
  gates, chosen by the measured arrival of a load of that net within
  100 um, so that the added stub is short and the estimate rests on routed
  wire;
- an SRAM clock branch to the largest lead that the budget allows (0.5 ns
  ahead of the window's end), onto a later or earlier net, or behind a
  delay cell where no net serves.

Only the touched nets are rerouted, the layout is extracted again, and a
clock's moves that widen any skew over its old value or the 0.55 ns budget
are taken back. Gates are moved only at their clock pin, so every gated
register keeps its gate. The log lists each move::

    Balance input, core_clk: 1.439 to 2.086 ns, skew 0.647 ns
    Balance move: u_port1.u_tag_ctx.u_ram.u_macro/A_CLK branch from clknet_leaf_14_core_clk to clknet_leaf_44_core_clk, 1.496 to 1.724 ns
    Balance pass 1, core_clk: 11 moves kept, 22 nets rerouted
    Balance pass 2, core_clk: 1 moves kept, 2 nets rerouted
    Balance result, core_clk: 1.611 to 1.991 ns, skew 0.380 ns

After the ECO that follows it, the check reads::

    core_clk domain    skew   0.415 ns  limit 0.600 ns  ok
        earliest 1.658 ns at u_port0.u_link.u_rx_buffer.u_bank1.u_macro/B_CLK
        latest   2.073 ns at u_cmd_engine.cfis_ctba_q\[77\]$_DFF_P_/CLK

==========================  ==========  ==========  ==========
core_clk, slow              baseline    attempt 1   attempt 2
==========================  ==========  ==========  ==========
earliest clock pin          0.880 ns    1.439 ns    1.658 ns
latest register             2.111 ns    2.086 ns    2.073 ns
skew                        1.231 ns    0.647 ns    0.415 ns
SRAM pins, slow             0.88-1.55   1.44-1.56   1.66-1.88
setup WNS, func slow        +0.007 ns   (not run)   +0.023 ns
hold WNS, fast              (not run)   (not run)   +0.069 ns
==========================  ==========  ==========  ==========

The stage leads each SRAM clock pin by the budget's whole 0.5 ns where it
can, which gives the read paths and the macros' input hold the most time.
The leads came out smaller than at the tree stage (the SRAM pins now lie
0.14 ns ahead of to 0.07 ns behind the register mean), so the ECO after the
stage repaired hold on nine SRAM inputs and setup on two tag-context reads,
with 418 cells added or resized. A third attempt (clock nets on named layers
with their resistance in the estimate, as the plan lists) was not run, since
the target was met.

Closure layout
--------------

The layout that release 2.0 signs off (commit 7182f2b) is attempt 2 above,
with its ECO run in two rounds. The recording sign-off of commit 0b2b266
failed electrical on four slew violations that the ECO's first round made:
a repaired net (``load_slew35737`` to ``load_slew35740``, pins 225 um
apart) routed 1.8 mm round a macro, 370 fF, and gave 1.5 ns of slew. A
second round in a session of its own now reads the routed and extracted
result of the first, with the same selection by the flow's timing tables.
A first try that re-read the new parasitics into the ECO's own session
under the same names left the scenes on the old ones and counted no
violation, so it was dropped. Both rounds, at eight threads from the
balanced layout (``make eco``):

==========================  ===============  ===============
figure                      round 1          round 2
==========================  ===============  ===============
input: setup below 20 ps    7 endpoints      0
input: hold below 20 ps     18 endpoints     0
input: design rules         72 violations    10 violations
cells new or resized        236              7
nets rerouted               396              13
==========================  ===============  ===============

The flow's final timing of the result: setup +0.086 ns (func slow), hold
+0.067 ns (fast), no slew, capacitance or fanout violation at any mode and
corner. The clock check (``make check-clocks`` on the ECO layout) passes at
both corners:

==========  ==========  ==========  =================================
domain      slow skew   fast skew   sign-off port skew, slow (max 0.5)
==========  ==========  ==========  =================================
core_clk    0.453 ns    0.213 ns    0.087 ns
phy_txclk   0.360 ns    0.177 ns    0.241 ns
p0_rxclk    0.471 ns    0.151 ns    0.287 ns
p1_rxclk    0.473 ns    0.175 ns    0.362 ns
==========  ==========  ==========  =================================

At the slow corner the core_clk window runs from 1.951 ns (port 0 TX bank
write clock ``B_CLK``) to 2.404 ns (``u_port0.u_prd_walker.head_valid_q``),
and the launch registers of phy_txclk sit at 0.914 to 0.925 ns. The port
skew column is from the recording sign-off of commit c09b42e ("Release
2.0: sign-off"), which passed every check on this layout.

Attempts by target
------------------

=====================================  ===============================  ===========
attempt                                what it changed                  result, slow
=====================================  ===============================  ===========
core_clk, baseline (e451be6 RTL)       none                             1.231 ns
core_clk, attempt 1                    SRAM delay cells at the tree     0.647 ns
core_clk, attempt 2                    balancing on the routed layout   0.415 ns
core_clk, closure layout               attempt 2, two-round ECO         0.453 ns
phy_txclk, before                      first tree of release 2.0        0.728 ns
phy_txclk, attempt 1                   a branch up the lane             0.520 ns (fanout violations)
phy_txclk, attempt 2                   shallower gated trees            0.356 ns
phy_txclk, closure layout              attempt 2 with the above         0.360 ns
=====================================  ===============================  ===========

The third attempt of each target (clock nets on named layers with their
resistance in the tree's estimate for core_clk; a new stack order or macro
orientation for phy_txclk) was not run, since both targets were met by
their second. The phy_txclk figures up to attempt 2 are from "Release 2.0:
phy_txclk clock tree".

What was not checked: the estimate error per gated branch was measured on
the baseline only (above); it was not measured again on the closure layout.
The balancing stage corrects the arrivals that routing gives and does not
remove the error.
