Release 2.0: tests for the mutant survivors
===========================================

The recording sign-off of release 2.0 left seven mutants of its draw alive
on the locked bench: 13, 14, 22 and 32 of the whole draw, and 96, 101 and
102 of the control draw. The bench is locked and the draw stays as it is,
so we added tests of our own outside the locked files. Each survivor is
built as a listed mutant into a copy of the sources and run on the unit
bench that must catch it (``make unit-mutants``), and the clock gate's test
enable is also inverted in the stitched netlist for the shift simulation
(``make scan-sim-mutant``). The figures below come from the branch of this
record, built on commit e451be6, with every run pinned to four cores.

What was added
--------------

- A TX buffer unit testbench (``make unit-tx-buffer``) on the RTL of the
  buffer, its SRAM wrappers and the kit's SRAM models. A model of link
  control takes pairs at random rates and reports results of every kind.
  The bench checks the data, EOF and length parity of each FIS, the start
  rule of ``frame_ready``, one ``tx_done`` per result, the single status-2
  pulse of a flush or a link-side reset that loses a FIS, ``tx_free_pairs``,
  the levels and COMINIT events, and the bank write enables. Its tests are
  ``stream``, ``flush``, ``resets`` and ``abandon``.
- The microarchitecture note now states two rules the bench checks: the TX
  banks' write ports are enabled only in the cycle after an accepted pair,
  and ``frame_ready`` is high only while the head FIS is written whole or
  has 128 pairs written. It also states the round-robin bound of the AXI
  master.
- The transport bench sends Register D2H and Set Device Bits FIS whose
  error fields set each bit once and clear it once.
- The AXI bench checks on both address channels that a requester which
  stays a candidate is granted before any other requester is granted twice.
- The link bench has a test ``abandon``: the device ends a host frame with
  SYNC, the core writes nothing more, and the host must send no X_RDY.
- Targets ``unit``, ``unit-link``, ``unit-tx-buffer``, ``unit-transport``,
  ``unit-axi``, ``unit-mutants`` with its case, and ``scan-sim-mutant``.

Mutants caught
--------------

Only tests that pass on the unchanged RTL are named for the mutants, so a
failure can come only from the mutant. The TX buffer list also holds one
planted fault for each other check of its bench (length parity, free
pairs, dword order, COMINIT events, levels and the frame start rule), so
that each check is seen to fail once. ``make -j2 unit-mutants`` took
144 s:

::

    frame_result_rx_status: caught, ERROR 694281000: tx_done with status 2 and no host FIS outstanding
    fis_read_after_cominit: caught, ERROR 17542000: host frame of 654 dwords differs from the core's 21
    bank0_write_enable_stuck1: caught, ERROR 143000: bank 0 write port enabled with no pair accepted
    pending_link_done_inverted: caught, ERROR 1043000: 0 aborted tx_done for the flushed FIS, expected 1
    pair_odd_inverted: caught, ERROR 286000: pair_odd 1 for a FIS of 2 dwords
    free_pairs_overstated: caught, ERROR 223000: 256 free pairs with 1 held
    pair_dwords_swapped: caught, ERROR 286000: pair 0 of 1 is fd8d9d77b722072d, expected b722072dfd8d9d77
    cominit_event_lost: caught, ERROR 196684000: 0 cominit_event for 6 COMINIT
    link_up_without_level: caught, ERROR 196790000: levels 100 eight cycles after 0
    frame_ready_at_16_pairs: caught, ERROR 553000: frame_ready with 20 of 331 pairs written
    slot_error_bit1_stuck0: caught, ERROR [error field of every bit] cycle 295: D2H error
    tx_fis_dwords_test_enable_inverted: caught, ERROR [NCQ write longer than 8 KB] cycle 11868: data FIS of 953 dwords, expected 2049
    aw_above_grant0_stuck1: caught, ERROR cycle 1292: AW requester 4 granted twice while requester 5 waited

The survivors of the draw:

==========  ==========================================  ==================================  =====================================
draw        change                                      listed mutant                       caught by
==========  ==========================================  ==================================  =====================================
13          TX bank 0 write enable stuck at 1           bank0_write_enable_stuck1           TX buffer bench, all three tests
14          test enable of one transport gate inverted  tx_fis_dwords_test_enable_inverted  transport bench; shift of the netlist
22          transport slot_error[1] stuck at 0          slot_error_bit1_stuck0              transport bench, error field
32          aw_grant[0] stuck at 1 in aw_above_q        aw_above_grant0_stuck1              AXI bench, round robin
96 (ctrl)   RX_STATUS term of a restart stuck at 1      frame_result_rx_status              link bench, resets
101 (ctrl)  fis_read_q loads 1 outside a restart        fis_read_after_cominit              link bench, errors
102 (ctrl)  ``~link_done`` inverted in pending_load     pending_link_done_inverted          TX buffer bench, flush and resets
==========  ==========================================  ==================================  =====================================

The link bench already caught 13, 96 and 101, since it checks the bank
enables, a receive reset during R_OK and an abandoned host frame, but
sign-off does not run it. The draw changes one instance (port 0 or port 1)
and a listed mutant changes the module, so it acts on both ports of the
benches that hold two. Mutant 101 forces the whole next value of
``fis_read_q`` to 1 outside a restart, as the sign-off netlist of the draw
does, and not only the hold value under an unsolicited COMINIT.

Mutant 14 gives ``tx_fis_dwords`` of port 1 a clock in every cycle, so the
length that goes with the last pair of a data FIS is already that of the
next FIS. In the transport bench each wrong length had the parity of the
right one (953 for 2049, 1 for 129), and the TX buffer keeps only the
parity, which is how the locked bench can miss it. In shift the same gate
follows its functional enable, and one chain breaks.
``make scan-sim-mutant`` on a copy of the ECO database of main
(11,807 flops) took 4 s after the clean shift:

::

    Scan shift passed on 12 chains
    caught: FAIL: chain 5: 1232 flops, the pattern never reaches scan_out[5]

``make unit-mutants-case`` builds an unchanged mutant of the pending load
into the TX buffer bench, which must survive, and the target fails on it
(``caught: unchanged_pending_load: survived``). The draw itself still
counts all seven as survivors, because sign-off runs only the locked bench.

A miss that the new tests found
-------------------------------

The ``abandon`` tests fail on the RTL of release 2.0, and we leave them in
as a listed miss. When the device ends a host frame with SYNC, link control
drops the rest of the FIS from the TX buffer. In the cycle after the last
dropped pair, ``frame_ready`` is still high from ``end_issued_q``, and link
control, already back in idle, can start a frame at a slot boundary with an
empty buffer. It then sends X_RDY, SOF and HOLD until the next FIS is
written, against the rule that a frame starts only when the whole FIS or
256 dwords of it are in the buffer.

::

    TX buffer bench, abandon:  ERROR 3101000: frame_ready with no FIS in the buffer
                               TEST FAIL abandon: 4 errors
    link bench, abandon:       ERROR 71843000: host sent X_RDY 6 times with an empty TX buffer, link state 8
                               TEST FAIL abandon: 1 errors

The TX buffer bench sees it in each of its four rounds. The link bench sees
it in one round of four, the one in which the dropped EOF pair falls on a
slot boundary. At the top level the port aborts after such a frame (IFS),
and the flush closes the empty frame, which is why the locked bench does
not see it. The ``stream`` test also meets it with seed 3, where a frame is
abandoned with nothing behind it. We did not change the RTL, which is
frozen and proved equal to the netlist. The smallest fix that we see is to
clear ``frame_ready_q`` in the cycle in which the link pops an EOF pair, in
``tx_buffer``. It delays a legitimate ``frame_ready`` by one cycle at most.

Bench time
----------

Sign-off's bench check (``signoff run signoff/mansard_ahci.toml --only
design,bench -j 4``) passes with a note: the eleven runs took 103 s
together, against the 40 s that it asks for. To find the cause we ran the
same check on release 1.2 (commit 2b6a1dc, six clock gates), whose eight
runs simulate the same times as the first eight of release 2.0 (394 gates).

================  =============  ==============  =============  ==============
run               1.2 wall time  1.2 speed       2.0 wall time  2.0 speed
================  =============  ==============  =============  ==============
commands          9.2 s          265 us/s        29.6 s         82 us/s
errors            3.6 s          289 us/s        13.3 s         77 us/s
ordering          2.6 s          276 us/s        8.5 s          85 us/s
registers         2.9 s          294 us/s        10.7 s         80 us/s
reset_offsets     3.9 s          276 us/s        13.6 s         79 us/s
resets            2.7 s          274 us/s        8.9 s          82 us/s
test_mode         0.4 s          293 us/s        1.4 s          86 us/s
workload          3.1 s          249 us/s        9.5 s          81 us/s
overflow                                         2.7 s
sclo                                             3.2 s
ofs_same_cycle                                   1.4 s
all runs          28.3 s (8)                     103 s (11)
================  =============  ==============  =============  ==============

Release 2.0 simulates 3.4 times slower per microsecond. A profile of the
errors run (perf, 13,511 samples) puts 35% of the time in Verilator's
active region, which holds the latches of the gating cells, the gated
clocks and the enable logic that feeds them, 18% in evaluating its
triggers, whose vector grows with each gated clock, and 7% in its
scheduler. The flops' own updates take 26%. So about 60% goes to
scheduling the gated clocks, most of it caused by their number rather than
by the model of the cell.

Sign-off builds the bench with its own options and its own model of the
gating cell, and the runs and the bench are locked. A faster model of our
own, fewer gates or a behavioural gate in ``clock_gate`` would each change
the RTL that is proved equal to the netlist, or its structure. We found no
change outside the locked files that keeps the RTL's behaviour and brings
the runs within 40 s, so the miss stays, with the cause above. The check
gave 103 s on commit e451be6 and 104 s on the last commit of this record,
whose RTL and bench are the same. The new targets add their own time
outside sign-off:

==========================  =====  =====================================================================
target                      time   result
==========================  =====  =====================================================================
``make unit``               53 s   fails on ``abandon`` of the link and TX buffer benches; the rest pass
``make -j2 unit-mutants``   144 s  13 of 13 caught
``make unit-mutants-case``  6 s    the unchanged mutant survives, and the target fails as it must
``make scan-sim-mutant``    4 s    chain 5 breaks, after the clean shift
==========================  =====  =====================================================================

Not run
-------

- The whole sign-off, and the mutant check of sign-off on this branch. The
  draw is unchanged, so its verdict is the one of the recording run.
- The unit benches in CI. ``make unit`` fails on the listed miss, and
  ``make unit-mutants`` is not in ``make ci``.
- The shift simulation of the mutant ran on a copy of the ECO database of
  main as it stood during this work, not on a rebuilt layout.
