First synthesis and placement
=============================

The first synthesis of the whole RTL at full size decided ``PRD_DEPTH``
and the outline. We ran ``make synth`` and ``make place`` at the slow
corner with scan replacement, 5% derates and 0.2 ns setup uncertainty.

Cell count
----------

An earlier RTL gave 60,948 cells. After the units removed their address
skid registers and the separate PRD address register, the count settled at
58,338 cells (54,395 without buffers), 11,922 of them registers, with
``PRD_DEPTH`` at 8. That is far above the estimate of 31,000, so the depth
was not raised: it stays at 8, the floor that full rate needs with 512-byte
entries, and the plan's size was corrected instead. The count stays under
the ceiling of 62,000 planned cells.

======================  ==============  =======================
figure                  planned         measured
======================  ==============  =======================
cells                   31,000          58,338
registers               not given       11,922
standard-cell area      650,000 um2     1,174,633 um2 with scan
die                     3.09 x 1.03 mm  3.60 x 1.20 mm
======================  ==============  =======================

Placement
---------

The first placement of an earlier RTL gave a worst setup slack of
-0.393 ns in func mode, on tag-context SRAM reads into the holding
registers of ``tag_ctx`` (the macro's clock-to-output alone is 5.44 ns).
Setup repair after the placement resize step brought it to -0.288 ns. The
current RTL, with the later unit changes, places at +0.159 ns with no
negative slack, within the target of -0.333 ns. Hold reads -0.66 ns before
the clock tree, which is expected and left to the tree and hold repair.

========================  ==========  ==========
figure                    earlier     current
========================  ==========  ==========
setup WNS, func, slow     -0.393 ns   +0.159 ns
after placement repair    -0.288 ns   (included)
utilization               52.2%       52.4%
========================  ==========  ==========

Excerpt of the placement check of the current RTL::

    Placed: 67760 instances, area 2112847 um2, core 4032656 um2, utilization 0.524
    worst slack max 0.159
    tns max 0.000
    worst slack min -0.659
    Placement check passed

Not checked here: shift mode timing, the clock tree, routing, IR drop.
