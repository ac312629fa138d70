Full decks
==========

The routine sign-off leaves out the kit's extra DRC rules, as it does at a
release of a design of over 10,000 cells, and its antenna check sees no
antenna values on the SRAM views. We ran both decks by hand, each on a copy
of the layout in its own folder (``make decks-layout drc-extra
antenna-strict DECK_LAYOUT=...``), once on the signed-off layout of commit
326dafb and once on the layout of this release.

Extra DRC rules
---------------

``make drc-extra`` runs sign-off's drc check alone, with its own ``--out``,
on a copy of the configuration with ``extra_rules = true``.

===============================  ==========================  ========  =============
layout                           result                      markers   time
===============================  ==========================  ========  =============
commit 326dafb (ECO layout)      PASS, 3 of 3 items          0         2,810 s
commit 5cdf17b (release layout)  PASS, 3 of 3 items          0         2,925 s
===============================  ==========================  ========  =============

::

    PASS  drc          3 of 3 items passed, 2810 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

Strict antenna deck
-------------------

``scripts/antenna_strict.sh`` copies the kit's antenna deck at run time and
counts a gate as protected only by a diode, not by any driver that a higher
metal joins, as the closing notes of the sign-off command give it. The
flow now places a diode beside every SRAM input and every gate that an
SRAM drives before global routing (3,002 and 404 diodes).

=================================  =========  ==========
layout                             markers    time
=================================  =========  ==========
commit 326dafb, no macro diodes    0          about 13 min
commit 17430e9, with diodes        0          about 13 min
commit 5cdf17b (release layout)    0          about 13 min
planted case                       12         3 s
=================================  =========  ==========

The planted case (``make antenna-strict-case``) is a 400 um Metal2 wire on
one inverter's input, about 800 times its gate area; the deck gave 12
markers on it (Metal2 to TopMetal2, cumulative), so it does fail on a bad
input. The layout of commit 326dafb had no marker even without the macro
diodes, so the diodes are a precaution that this deck cannot show to be
needed here.

Not run: the kit's density rules (sign-off's ``density`` key stays off, and
the layout has no metal fill).
