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

Release 2.0
-----------

Both decks ran on a copy of the ECO layout of commit 2d985ec (``make
decks-layout``, whose commit stamp read ``2d985ec-dirty``, the tree
holding document edits only). That DEF and GDS are the ones that the
recording sign-off of commit c09b42e read: the layout did not change
between the two commits.

================================  ===========================  ========  =============
deck                              result                       markers   time
================================  ===========================  ========  =============
extra DRC rules                   PASS, 3 of 3 items           0         8,227 s
strict antenna deck               0 markers                    0         about 15 min
================================  ===========================  ========  =============

The extra-rule run started at the same time as the recording sign-off and
the antenna deck, on two jobs, and later ran beside two more whole sign-off
runs, so its time is not that of an idle machine. Its extra-rule part ran
on one core for about two hours. The report files of all four of its parts
(front end, wells, back end, extra rules) hold no marker::

    PASS  drc          3 of 3 items passed, 8227 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

Not run: the kit's density rules (sign-off's ``density`` key stays off, and
the layout has no metal fill).

Release 2.1
-----------

The ECO of release 2.1 changed the front-end layers and Metal1 to Metal4,
so both decks ran again on a copy of its layout (``make decks-layout-2.1
drc-extra antenna-strict DECK_LAYOUT=build/decks/layout_2p1
DECK_CONFIG=signoff/mansard_ahci_tx.toml``), started at 04:06 on
2026-12-25 with the working tree at commit e2f1af9 (stamp
``e2f1af9-dirty``, the tree holding the configuration edits of commit
b16ab49). The copied DEF has the SHA-256 of runs/release_2p1_def.sha256,
and the GDS is the one that the recording sign-off of release 2.1 read.
Both ran beside that recording run and then beside the release run and
the clean-checkout ``make signoff``, so their times are not those of an
idle machine.

================================  ===========================  ========  =============
deck                              result                       markers   time
================================  ===========================  ========  =============
extra DRC rules                   PASS, 3 of 3 items           0         7,464 s
strict antenna deck               0 markers                    0         985 s
================================  ===========================  ========  =============

::

    PASS  drc          3 of 3 items passed, 7464 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    antenna_strict: 0 markers in total

The report files of the four parts of the extra-rule run (front end,
wells, back end, extra rules) hold no marker, and the extra-rule part
ended "Number of DRC errors for maximum rule set: 0" after 7,260 s on one
core. The kit's density rules were not run.

Compact derivative 1.0
----------------------

Both decks ran on a copy of the derivative's layout (``make
OUTLINE=compact decks-layout drc-extra antenna-strict
DECK_CONFIG=signoff/mansard_ahci_compact.toml``), started at 10:08 on
2026-12-25 at commit 885f1d6 (stamp ``885f1d6``), beside the derivative's
recording sign-off. The copied DEF has the SHA-256 of
runs/compact_1p0_def.sha256.

================================  ===========================  ========  =============
deck                              result                       markers   time
================================  ===========================  ========  =============
extra DRC rules                   PASS, 3 of 3 items           0         2,877 s
strict antenna deck               0 markers                    0         781 s
================================  ===========================  ========  =============

::

    PASS  drc          3 of 3 items passed, 2877 s
            note: density was not checked
    antenna_strict: 0 markers in total

The extra-rule part ended "Number of DRC errors for maximum rule set: 0".
The kit's density rules were not run.

Release 2.2
-----------

Both decks ran on a copy of release 2.2's layout (``make drc-extra
antenna-strict DECK_LAYOUT=... DECK_CONFIG=signoff/mansard_ahci.toml``, the
layout copied by hand from the working tree of commit bf95b31, beside its
recording sign-off). The copied DEF has the SHA-256 of
runs/release_2p2_def.sha256.

================================  ===========================  ========  =============
deck                              result                       markers   time
================================  ===========================  ========  =============
extra DRC rules                   PASS, 3 of 3 items           0         4,170 s
strict antenna deck               0 markers                    0         1,437 s
================================  ===========================  ========  =============

::

    PASS  drc          3 of 3 items passed, 4170 s
            note: density was not checked
    antenna_strict: 0 markers in total

The runs shared the machine with two clean-checkout runs, which made them
slower than before. The kit's density rules were not run.

Release 2.3
-----------

Both decks ran on a copy of release 2.3's layout (``make decks-layout
drc-extra antenna-strict``, with ``JOBS=2`` for the extra rules), in the
working tree of commit f860bbc after its recording sign-off. The copied DEF
has the SHA-256 of runs/release_2p3_def.sha256.

================================  ===========================  ========  =============
deck                              result                       markers   time
================================  ===========================  ========  =============
extra DRC rules                   not finished                 not read  over 4,500 s
strict antenna deck               0 markers                    0         946 s
================================  ===========================  ========  =============

::

    antenna_strict: 0 markers in total

The extra-rule run started at the same time, beside a clean-checkout
sign-off and a CI run, and its front, back and well decks had ended within
17 minutes; its extra rules were still running 75 minutes in, when these
records were written, so the extra DRC rules are not judged for release
2.3. The kit's density rules were not run.

Release 2.4
-----------

The strict antenna deck ran on a copy of release 2.4's layout in the
working tree of commit 3f4f6b7, after the clean-checkout sign-off, by
``scripts/antenna_strict.sh`` on the copied GDS (the copy that ``make
decks-layout`` makes, taken by hand). The copied DEF has the SHA-256 of
runs/release_2p4_def.sha256.

================================  ===========================  ========  =============
deck                              result                       markers   time
================================  ===========================  ========  =============
extra DRC rules                   not run                      not read  not run
strict antenna deck               0 markers                    0         1,182 s
================================  ===========================  ========  =============

::

    antenna_strict: 0 markers in total

It shared the machine with a CI run for its first minutes. The extra DRC
rules, which had not finished within 75 minutes on release 2.3's layout,
were not started, and the kit's density rules were not run.
