Timing correlation with sign-off
================================

The ECO of commit 326dafb read +0.43 ns on the RX buffer path that sign-off
read at -0.020 ns. We took the ECO layout of that commit, which sign-off had
timed in its last whole run, and compared the flow's timing with sign-off's
endpoint slacks (its ``sta.tsv`` of each mode and corner) on the worst 20
setup and 20 hold endpoints of each, from either tool.

Causes
------

- Extraction. The flow's SPEF came from the place-and-route tool's own
  extraction of its database. That database holds the platform's cut
  resistances (2 ohm for Via1 to Via4, 0.4 and 0.22 ohm for the top vias),
  a tenth of the kit's technology LEF, which sign-off uses. On the
  prd_walker ``pos_offset`` paths this alone made the flow 0.10 ns
  pessimistic, with every cell delay equal and the clock-tree wires apart.
- Corners. The ECO read one nominal SPEF for every scene. Sign-off scales
  the nominal capacitance by 1.12 at the slow corner and 0.88 at the fast
  one.
- Sessions. The ECO loaded both modes and both corners in one session.
- Reference pins. The router's own timer takes a reference pin's late
  arrival for the hold check of an output budgeted against the mean clock
  arrival, where sign-off's timer takes the early one. The TX outputs in
  shift mode and ``reg_rdata`` read 0.05 to 0.11 ns pessimistic for hold.

Fix
---

Final timing (``flow/extract.tcl``, ``flow/final_timing.tcl``) now extracts
the routed DEF with OpenROAD and the kit's rules, writes one SPEF per corner
with the capacitance scaled, and times each mode and corner in an OpenROAD
session of its own with that corner's libraries. The ECO reads these tables
to choose what it changes. The flow's estimates during repair take the kit's
cut resistances (``flow/layer_rc.tcl``).

Before and after on the layout of commit 326dafb
------------------------------------------------

Endpoints apart by over 25 ps, of 20, and the largest difference. "Before"
is the ECO's old setup (``scripts/correlation_before.tcl``), "router" the
router's timer on OpenROAD's per-corner SPEF, and "after" the final timing
as it now stands.

=====  ======  ======  =============  =============  =============
mode   corner  check   before         router         after
=====  ======  ======  =============  =============  =============
func   slow    setup   20, 0.171 ns   0, 0.005 ns    0, 0.000 ns
func   slow    hold    20, 0.270 ns   0, 0.001 ns    0, 0.000 ns
func   fast    setup   20, 0.395 ns   0, 0.000 ns    0, 0.000 ns
func   fast    hold    12, 0.043 ns   0, 0.001 ns    0, 0.000 ns
shift  slow    setup   0, 0.002 ns    0, 0.001 ns    0, 0.000 ns
shift  slow    hold    20, 0.243 ns   18, 0.110 ns   0, 0.000 ns
shift  fast    setup   20, 0.474 ns   0, 0.000 ns    0, 0.000 ns
shift  fast    hold    1, 0.034 ns    19, 0.050 ns   0, 0.000 ns
=====  ======  ======  =============  =============  =============

The worst setup path of func at the slow corner, as each read it::

    sign-off   u_port1.u_tag_ctx.word1_held[40]/D   +0.1780 ns
    after      u_port1.u_tag_ctx.word1_held[40]/D   +0.1780 ns
    before     u_port1.u_tag_ctx.word1_held[40]/D   +0.2191 ns

On the release layout
---------------------

``make signoff`` on commit 879811d ran ``make correlation`` after the whole
sign-off run: on the worst 20 setup and 20 hold endpoints of func and shift
at the slow and fast corners, all 160 endpoints agree with sign-off to the
tenth of a picosecond, and none of either tool's worst endpoints is missing
from the other's list. The first line of the table::

    func  slow  setup  sign-off 0.0402  flow 0.0402  +0.0000  u_port0.u_tag_ctx.word0_held[31]/D  ok

What could not be made to agree
-------------------------------

Nothing on the listed endpoints. The router's timer still drives repair in
the flow and the ECO, so its repair sees the TX and register-port hold up
to 0.11 ns worse than sign-off does. That is on the safe side and is left.
