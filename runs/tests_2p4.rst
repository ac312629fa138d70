Release 2.4: tests of the functional faults
===========================================

Testing release 2.3 at its ports found the tag switch still waiting for a
later PRD read of the previous tag in three orders of FIS: a Set Device Bits
FIS between the Data FIS and the next DMA Setup, a previous tag whose last
PRD entry comes from a third PRD read, and a damaged DMA Setup sent again
right behind the Data FIS. We added a phase of the tag-switch sweep for
each, ran the sweep on release 2.3's RTL (``make tag-switch-sweep`` with
``TAG_SWITCH_RTL_DIR`` pointing at it) and on the mended RTL of 66a99f9.

Tests and their failures before the mend
----------------------------------------

.. list-table::
   :header-rows: 1

   * - phase
     - input
     - release 2.3
     - 66a99f9
   * - ``set_bits_between`` (8)
     - Set Device Bits FIS (I, SActive bit 5) before tag 9's DMA Setup, gaps
       0, 4 and 16 dwords
     - FAIL, worst 50 cycles: 45 to 50 at gap 0, 29 to 38 at 4, 2 at 16
     - PASS, worst 2: -1 at gaps 0 and 4, 2 at 16
   * - ``nine_entries`` (9)
     - seven 64-byte entries, then 40 and 24 or 32 and 32 bytes, both tags,
       gaps 44 and 56 dwords
     - FAIL, worst 218 cycles: 214 to 218 at 44, 184 to 191 at 56
     - PASS, -1 at every gap
   * - ``bad_crc_copy`` (a)
     - tag 9's DMA Setup with a bad CRC and its copy at gap 0, device
       turnaround of 14 to 18 dwords before tag 5's data, three samples each
     - FAIL, worst 13 cycles: -1 to 13 at turnarounds 14 to 16, 4 to 8 at 18
     - PASS, worst 2: -1 to 2

Every phase also keeps the scoreboard's data and status checks, and
``bad_crc_copy`` checks that the dropped copy leaves INFS, DIAG.C and ERR.T
and nothing else. The seven older phases and the gap sweep print the same
figures on both RTLs (sweep worst 2 cycles at gap 35, 2 after 8 KB Data
FIS). The whole sweep takes about 160 s, 22 s more than before.

The device model has no PHY or R_OK delay for the frames it sends, so the
third phase moves the damaged FIS and its copy with the device's
turnaround before tag 5's data and with the clock phase of each sample. On
release 2.3 about a third of the samples at turnarounds of 14 to 18 dwords
went over 8 cycles, and the phase failed in every phase order tried. The
second phase's gaps differ from those seen at the ports: on this bench,
gaps of 41 to 72 dwords put the DMA Setup behind the drained Data FIS while
its tail waits, and gaps of 24 and 28 do not.

The mend
--------

- RX buffer: the look-ahead also reads once the head FIS's EOF pair has
  left the macro; an EOF pair given up for the look-ahead read is read
  again. No look-ahead read starts in the cycle the head's EOF pair is
  popped, and a look-ahead that has skipped keeps its place then.
- Transport: the look-ahead runs while a Data FIS is received and while a
  FIS is dropped, and passes over Set Device Bits, Register D2H and unknown
  FIS as well as Data FIS and bad FIS. A held context passes those FIS at
  the head, where they are acted on as usual. The good mark of the DMA Setup
  FIS is taken from the look-ahead in any receive state.
- PRD walker: the beats of the read-ahead read are told apart by a count of
  the beats of earlier reads, so the previous tag keeps fetching its own
  entries, with one FIFO slot fewer, and both FIFO pointers step over the
  read-ahead slot. A first form with a register of its own for the entry
  placed at utilization 0.541, over the floorplan check's band, and was not
  committed; the committed form places at 0.537.

A scratch run of the first form found a duplicated first pair of a Data FIS
(PxIS.OFS in the sweep at gap 16): a look-ahead read started in the cycle
the head's EOF pair was popped, and the reset of the look-ahead turned that
read into a delivered pair. The committed RTL starts no look-ahead read in
that cycle.

Mutants
-------

The recording sign-off of f87e6d3 failed its control draw with 13 of 20
(65%, at least 70). Two survivors were in the walker's new logic. Mutant 90
inverted ``accept`` in ``!accept`` of ``ahead_write``, which drops every
read-ahead entry that comes back before its context is taken, so the
walker reads it again until the context is taken and once more after; the
tag switch and the data stay right, which is why no bench saw it. The
system testbench's faults test gained ``read_ahead_case`` (4d1ebff): with
the write channel stalled (AWREADY 50%, WREADY 85%), tag 9's context waits
behind tag 5's payload, and the case fails unless tag 9's first PRD entry
is read exactly once. On the RTL with mutant 90 applied by hand it failed
with "port 0 read tag 9's first PRD entry 5 times, expected once"; on the
release RTL it passes, and so do the task_file and stale_setup tests. A
first form of the case, with late read data instead of the stall, passed on
the mutant, since the entry then came back after its context was taken.

The recording sign-off of 4d1ebff caught 27 of 30 and 14 of 20. The control
survivors are 91, 97, 98, 104, 105 and 106. Mutant 91 makes the walker
take a context without its read-ahead entry through the branch for one
taken with it; both branches leave the FIFO empty, at other pointer values,
so no bench can tell them apart, and no proof was run. 97 is the listed
transport mutant ``ctx_next_payload_fifo_inverted``, and 98, 105 and 106
are release 2.3's survivors under new numbers, caught by listed unit
mutants; ``make unit-mutants`` caught all 14 on the release RTL. 104 is
release 2.3's 103.

Weaknesses
----------

- A PIO Setup or DMA Activate FIS between the Data FIS and the DMA Setup
  stops the look-ahead, and at the head it drops the held context; the DMA
  Setup FIS is then acted on in order. NCQ reads send neither there.
- The transport bench's RX model does not model ``rx_next_skip``; the
  pass-over is tested at the block's ports by the sweep only.
- The third phase fails on release 2.3 for about a third of its samples,
  not all.
