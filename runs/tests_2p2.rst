Release 2.2: tests of the functional faults
===========================================

Testing the block at its ports against the interface specification, AHCI
1.3 and SATA 2.6 found seventeen faults in release 2.1's RTL. Each mend
below came with a test that failed on the RTL before it and passes after
it. The top-level testbench under tb/ is the customer's locked copy, so
every test went into the unit bench of the unit that holds the cause
(``make unit``, which CI now runs). Each commit message quotes the test's
full output before the mend.

Tests and their failures before the mend
----------------------------------------

=====  ========  ============================================  ====================================================================
fault  commit    test (bench, task)                             failure before the mend
=====  ========  ============================================  ====================================================================
1      3bf92e8   link, ``restart_flush``                        flush_ack did not rise with COMRESET held from dword 58 of a
                                                                2049-dword host FIS
2      0c7ef07   link ``resets``, ``rx_reset_core_stopped``;    device FIS answered while the receive crossing waited for core_clk;
                 regs, ``crossing_down_link_up``                SERR 04000000, want 04010200
3      71fde1b   link, ``hold_full``                            FIS good flag 0, expected 1; device FIS not answered with R_OK
4      e440295   regs, ``pio_in_error_copies_late``,            TFD from a Register D2H FIS with ERR two cycles after a PIO Setup
                 ``pio_out_copies_late``                        FIS: got 000040d0, want 00004051 (and 000000d0 for 00000050)
5      9eccb35,  transport, ``write_data_before_command``,      frame after the DMA Setup FIS has type 27, expected a Data FIS;
       55249a1,  ``command_behind_link_frame``,                 first frame after the offer has type 27, expected a Data FIS;
       280bb47   ``command_behind_buffered_fis``,               held command FIS not withdrawn; round 0: host frame sent
                 ``command_withdrawn_for_data``; link,          before the core released it
                 ``receiving``, ``collision_hold``,
                 ``withdraw``
6      7a3856f   transport, ``data_after_completion``           a Data FIS after a READ DMA EXT completed: 0 ev_error[0] pulses,
                                                                expected 1
7      963b64b   transport, ``empty_table``                     the Data FIS of a READ DMA EXT with PRDTL 0 was refused; data FIS
                                                                not sent
8      ce22a7b   link, ``cominit_frame``                        dword 207 of a FIS cut by COMINIT reached the core, the device
                                                                sent 207
9      dedc5f8   transport, ``errors_after_verdict``            5 FIS with a bad CRC reported for their contents
10     ee54227,  transport, ``request_without_command``,        a DMA Activate FIS with no command was not reported; a PIO Setup
       8a7bdd5   ``pio_setup_without_command``                  FIS for data-in with no command was not reported
11     e440295   regs, ``pio_interrupt_first_block``            PSS for the first of three PIO Setup FIS: got 00000000, want
                                                                00000002
12     3126cc6   transport, ``dropped_fis_not_copied``          7 copies made of dropped FIS
13,    1a2f8be   transport, ``data_fis_failures``               a Data FIS ended by SYNC while the TX buffer filled not reported;
14                                                              R_ERR for a Data FIS during a port abort not reported
15     6d5e768   link, ``align_pairs``                          host sent 1 ALIGN in a row with the link up
16     none      ``make tag-switch-sweep`` (system bench)       FIGURE tag_switch_worst 79 cycles at gap 1 dwords (limit 8)
17     be09695   link ``resets`` with the jitter model,         receive error event 001 and tx_done with status 0 after the core
                 ``core_reset_link_clocks_stopped``             reset (seed 1); cominit_event before any COMINIT (seed 3)
=====  ========  ============================================  ====================================================================

Fault 17 shows only with the synchronizer jitter model of
``make bench-jitter``, which the link bench takes with ``SYNC_JITTER=1``.

Two merges needed a test-side change, each named in its commit: the
verdict section's IDENTIFY of PRDTL 0 now expects the context that every
non-queued command has (81e3bc0), and the link bench builds each process
as one C++ function, since the merged bench hit a compile fault of the
simulator at a ``wait fork`` (6bdd3c3). The clock gating report's
elaboration found one signal used before its declaration after the merges
(b707c18).

What is not mended
------------------

- Fault 16. The next tag's DMA Setup FIS waits in the RX buffer behind the
  previous tag's Data FIS, whose payload leaves only after its own PRD read
  returns, and the transport parses FIS in order. Meeting 8 cycles there
  needs parsing past an undrained Data FIS or a walker with a second
  context, which is a new function. ``make tag-switch-sweep`` measures it;
  its figures are in the plan, section "Tag switch".

Weaknesses found while mending
------------------------------

These came from reasoning and probes during the work, not from failing
tests, and are not mended:

- A device FIS cut by SYNC right after its first dword reaches the buffer
  with no dwords, and its type is then stale buffer data. If that reads as
  an unknown type, its 8-beat copy writes a stale pair with full strobes.
- A context lasts until ``port_regs`` clears the tag's PxCI or PxSACT bit,
  so a DMA Setup or Data FIS arriving between the completing FIS and that
  clear is still accepted.
- A PIO Setup FIS is judged stray by "no context current or being loaded",
  so one that arrives while an NCQ context is current is still acted on.
- The crossing handshake now answers two cycles after the clear; with a
  full period of path skew and a late synchronizer stage together, its
  margin is about zero cycles.
- A device FIS that collides with the block's X_RDY while the RX crossing
  is down is taken and then answered R_ERR.
- A DMA Setup FIS refused for a tag with no context goes out as a copy of
  four beats with zero strobes, so nothing is written; the specification
  does not say whether a refused FIS is copied.
- Words that the PHY delivers inside a frame before it raises
  ``pN_rx_cominit`` are frame data to the block. With the device model's
  COMINIT, which sends zero words first, up to four such dwords reached
  memory.

The project's system testbench (tests/system/, counted by sign-off as an
extra bench) repeats the error cases of the mends at the block's ports in
its ``faults`` run, and each case that could be isolated there failed on
release 2.1's RTL (commit 1ef5995 quotes them).

