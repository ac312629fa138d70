ECO and sign-off pass
=====================

The whole sign-off of the frozen RTL failed only on two slack items, 20 ps
of setup on one path and 9 ps of shift-mode TX hold at the fast corner. We
closed both by a scripted ECO on the routed database (``make eco``) and ran
the whole sign-off again on its layout with ``--record``.

Causes and fixes
----------------

- Setup. The failing path ran from the transport's copy state through the
  RX buffer's pop into the RX macro's output register. An ``inv_1`` repair
  buffer on it drove 149 fF with a 0.93 ns slope. The ECO sizes it to
  ``inv_4``.
- Shift-mode TX hold. The TX launch registers sit on the early port branch
  and the flow repairs hold in functional mode only, so the 0 ns shift
  window was missed by up to 9 ps. The ECO's estimate put all 42 TX pins
  between -0.019 and +0.027 ns, so each gets a delay cell ahead of its
  output buffer, which costs functional TX setup about 0.22 ns of its
  1.2 ns.
- The ECO locks every other cell, routes the touched nets incrementally,
  checks antennas (none), fills and extracts the layout again. It writes
  its layout beside the frozen one, and sign-off, the views and the
  project's checks read it.

Result
------

::

    PASS  slack        39 of 39 items passed, 154 s
    PASS  drc          3 of 3 items passed, 563 s
    PASS  lvs          11 of 11 items passed, 589 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mansard_ahci: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

========================================  ===========  ===========
figure                                    before ECO   after ECO
========================================  ===========  ===========
setup WNS, func, slow                     -0.020 ns    +0.178 ns
hold WNS, shift, fast                     -0.009 ns    +0.072 ns
hold WNS, func, fast                      +0.075 ns    +0.075 ns
TX setup margin, slow (worst port)        1.191 ns     0.973 ns
router violations                         0            0
wire length                               4,601,117    4,601,711
========================================  ===========  ===========

The project's checks passed on the ECO layout afterwards: scan shift on all
12 chains, no unknown control output after reset, and the clock targets at
both corners. The interface-sheet generator at first stopped on the ECO
database's name, which it did not know; it now names it, and both sheets
show positive margins.

Not run: the kit's extra DRC rules (left out as at a release of a design of
over 10,000 cells) and the stricter antenna deck. The layout tool's own
slack report in the ECO log disagrees with sign-off on the setup path
(+0.43 ns against -0.020 ns before the fix), so only sign-off's figures are
used here.

A second run, ``make signoff`` on commit 326dafb from the rebuilt layout
without ``--record``, gave SIGNOFF PASS with 30 checks passed, the record
check among them (19 of 19 figures within 2% of runs/signoff.csv), and
the project's scan shift, reset-X, clock and interface-sheet checks all
passed in the same run.
