Release 2.3: tests of the functional faults
===========================================

Testing release 2.2 at its ports found two faults left from the last RTL
issue: the tag switch after a short Data FIS (fault 16, listed as a miss in
release 2.2) and a copy left by a FIS cut in its first dwords (fault 12 for
the case of a FIS with no stored dwords). Each mend came with a test that
failed on the RTL before it and passes after it. The customer's testbench
under tb/ is locked, so the tests went into the transport unit bench and
the project's tag-switch sweep, which CI now runs.

Tests and their failures before the mend
----------------------------------------

=====  ========  ============================================  ====================================================================
fault  commit    test (bench, section)                         failure before the mend
=====  ========  ============================================  ====================================================================
12     293c980   transport, ``cut FIS of no dwords`` (six      stale unknown type: copy requests at FB+60h, FB+40h, expected
                 sections in ``cut_fis_cases.svh``)            FB+40h; stale DMA Setup type: 1 context read(s), expected none;
                                                               good CRC, stale type fc: copy requests at FB+60h, expected none;
                                                               stale Data type: rxd_avail non-zero in 1 cycle(s) of the cut FIS
                                                               (32 passed, 4 failed)
16     3cee60d   ``make tag-switch-sweep``, gaps of 0 to 44    FIGURE tag_switch_worst 78 cycles at gap 0 dwords (73 to 78 at
                 dwords after a 512-byte Data FIS              gap 0, 47 to 54 at gap 12)
16     7947efe   ``make tag-switch-sweep``, phases             bad CRC: worst 40 cycles; short last Data FIS (508 and 4 bytes):
                 ``bad_crc`` and ``short_last_fis``            worst 58 cycles (both on 3cee60d)
16     1aa219d   transport, ``lookahead_cases.svh`` and the    ctx_next fell for one cycle before its context was taken, so the
                 ``ctx_next`` checks in every section          walker dropped the entry it had read ahead (36 of 42 sections
                                                               passed on 7947efe)
=====  ========  ============================================  ====================================================================

8b815fe reworked the walker's read-ahead (the entry is kept in the PRD FIFO)
after the floorplan check failed on 1aa219d ("Release 2.3: layout"). A
scratch run of that rework with the FIFO's room as a condition of the read
took 12 cycles for a switch after 8 KB of 64-byte PRD entries, whose FIFO
was full; the condition was taken off before 8b815fe, and the sweep's
seventh phase (e35d04b) keeps that case.

The cut-FIS cases send one pair that is both SOF and EOF with no dwords and
stale data, as the RX buffer hands over a FIS that SYNC ended after SOF or
after its first dword. Besides the copy that the issue reports, they found
that a stale DMA Setup type read a context and dropped the current tag's
next Data FIS, and that a stale Data type offered the walker a dword that
never came.

The sweep gained six phases (072fe13): a DMA Setup sent once with a bad
CRC and then again, PRD tables of 4 entries and of 12 entries across a
4 KB boundary, a read sent as a long and a short Data FIS, a write after a
read, one tag set up twice with a buffer offset, and port 1. A seventh
(e35d04b) stalls the write channel, so that the read-ahead entry waits in
the walker before the switch, and gives the first tag 64-byte entries, so
that it runs out of entries while that entry waits and, with 8 KB of them,
keeps its FIFO full when the second DMA Setup arrives. The
scoreboard fails any PRD read of a tag's table after its DMA Setup failed
its CRC and before the good one.

Results on the RTL of 8b815fe
-----------------------------

=========================================  ======================================
test                                       result
=========================================  ======================================
``make tag-switch-sweep``, gaps 0 to 44    worst 2 cycles (-1 to 2 at every gap),
                                           2 after 8 KB Data FIS
sweep phases                               bad CRC 2, PRD tables -1, short last
                                           Data FIS -1, write after read -1,
                                           write stalls and 64-byte entries -1,
                                           port 1 -1 cycles; same tag: data intact
``make unit``                              every bench passes; transport 42 of 42
``signoff --only bench,coverage,mutants``  bench 17 of 17; mutants 27 of 30 and
                                           14 of 20 with the system bench
=========================================  ======================================

Sign-off's control draw left six mutants alive, one more than release 2.2
and at its 70% bar. Two are in the new logic. Mutant 96 inverts the payload
term of ``ctx_next`` and is the transport bench's listed mutant
``ctx_next_payload_fifo_inverted``, which case e catches. Mutant 90 sets
the walker's FIFO pointers to the read-ahead slot, rather than to zero,
when a context is taken without its read-ahead entry. Both leave the FIFO
empty, except when the context is taken in the cycle in which ``ctx_next``
falls while an entry is stored; then the mutant would read that stale
entry first. No bench makes that cycle, and the walker has no unit bench,
so the mutant survives and is listed. The others (97, 103, 104,
105) are release 2.2's survivors under new numbers.

A figure of -1 cycles is a PRD read issued 9 core cycles after the pin
sample of the DMA Setup's EOF, one cycle inside the ``LINK_RX_CYCLES`` of
10 that the testbench subtracts.

Checks seen to fail
-------------------

Each new check was seen to fail on a scratch mutant of the RTL in the
helper's build folder (not committed): the cut-FIS cases on a copy with a
DMA Activate that ignores its verdict; the sweep phases on a walker that
fetches on a bad DMA Setup (caught at gap 40 on 1ef5995's RTL), INFS not
raised, a fetch pointer that skips an entry, a resume offset cleared on
either path, auto-activate ignored and an odd-length Data FIS pushed as two
dwords; the look-ahead cases on 25 scratch mutants. The control-draw
mutant that sign-off left alive in ``ctx_next``
(``ctx_next_payload_fifo_inverted``) is a listed transport mutant and is
caught by case e.

Weaknesses
----------

- The transport bench's RX model drives ``rx_next_*`` and ``rx_head_*``
  from its own queue and offers the look-ahead more often than the RX
  buffer does. It does not model ``rx_next_skip``; passing over Data FIS
  and bad FIS is tested only by the sweep, at the block's ports.
- The look-ahead passes over Data FIS and FIS with a bad mark only. A DMA
  Setup FIS behind a Set Device Bits or Register FIS still waits for the
  Data FIS ahead of them to drain.
