Protocol models
===============

We model-check two parts of each port before their RTL is written. The
first is the link handshake between the host and device link layers. The
second is the tag-context pipeline that loads a tag's context on a DMA
Setup FIS and writes its progress back after each Data FIS. Both are
Murphi models in ``models/``, checked with Rumur. ``make model`` runs them
and ``make model-faults`` runs each one again with a known fault, which
must then fail. Neither target is part of CI.

Link handshake
--------------

``models/sata_link.m`` holds two copies of the same link state machine,
one for the host and one for the device, with transmit and receive states
in each. Each side sends its current primitive as a level. The channel in
each direction is a queue of up to three primitive changes, so every
change is seen by the far side in order, after any delay of up to three
changes. SOF, EOF and data dwords are changes like any other. A run that
would need a fourth change in flight is discarded.

The smallest size at which requests collide is checked:

- one frame pending on each side, of one or two data dwords,
- one HOLD in the whole run, from either side as transmitter or receiver,
- one SYNC escape, from either side, at any point where the escape is
  allowed,
- one bad CRC, answered with R_ERR,
- one resend of the device frame after R_ERR or an escape.

A primitive that a state does not expect stops the run with an error.
The exceptions are the ones that the link layer itself ignores: in idle,
whatever the peer still sends of the last frame until it sends SYNC, and a
HOLD that reaches a transmitter after its EOF.

The checks are:

================================  =============================================
check                             how
================================  =============================================
no deadlock                       Rumur's deadlock check, and from every state
                                  both sides can return to idle with no frame
                                  pending
one transmitter at a time         never both sides between SOF and the result,
                                  and the peer of a transmitter is receiving or
                                  idle
same outcome on both sides        every frame started with SOF ends with R_OK on
                                  both sides, R_ERR on both sides, or an escape
                                  (a receiver that escaped before SOF has no
                                  result)
no frame delivered twice          a frame is taken by the receiver at most once,
                                  resends included
nothing lost after R_OK           R_OK reaches the transmitter only for a frame
                                  that the receiver took with all its dwords
================================  =============================================

Tag-context pipeline
--------------------

``models/tag_context.m`` follows one port cycle by cycle on core_clk. The
load of a context starts in the cycle in which the pair holding dwords 0
and 1 of a DMA Setup FIS is visible, and passes these registers:

=====  ===============================  ==========================================
stage  register                         note
=====  ===============================  ==========================================
1      RX buffer address
2      RX macro
3      RX output register
4      transfer register                at the context macro
5      context address
6      word 0                           context macro read, port busy
7      word 1                           context macro read, port busy, bypass
8      PRD entry address                in the walker, after ctx_valid/ctx_ready
9      AR register                      the cycle after ctx_commit
=====  ===============================  ==========================================

The context macro has one port. A context read takes it in stages 6 and
7, and the write-back queue (two entries) writes one progress word in any
other cycle. The walker takes a context only when it is idle, which means
that the last bytes of its current Data FIS have been handed to the AXI
master and the write-back is queued. Progress is modelled as the count of
Data FIS finished for the tag.

The stimulus is three tags and four DMA Setup FIS, each with a good or bad
CRC mark and at most one bad. Each good one is followed by a Data FIS, and
one Data FIS may be followed by a second one for the same tag (a DMA
Activate continuation). Tags are free, so back-to-back DMA Setup FIS for
one tag and for alternating tags are both covered. Every gap is free down
to one cycle, the CRC mark comes at any time after the header pair, and
the walker may take any number of cycles to hand its last bytes to AXI
(the W channel can be held by the interconnect).

The checks are:

================================  =============================================
check                             how
================================  =============================================
data                              the progress handed to the walker equals the
                                  latest progress of that tag
order                             the macro is never written with progress older
                                  than it holds, and holds the latest progress
                                  of every tag when the run ends
ownership                         one load in flight, a loaded context belongs
                                  to the open DMA Setup, and a committed walker
                                  holds the committed tag
no deadlock                       Rumur's deadlock check, and every run can end
tag switch                        with no wait for the walker, the AR register
                                  is loaded at most 8 cycles after the good CRC
                                  mark
================================  =============================================

Results
-------

Both models were run with 4 threads. The figures are from the committed
models.

=============  =======  ============  ==========  ======
model          states   rules fired   state size  time
=============  =======  ============  ==========  ======
sata_link      56,962   130,594       106 bits    0.6 s
tag_context    43,219   79,584        107 bits    0.5 s
=============  =======  ============  ==========  ======

Both end with no error. The cover points show that the checked runs include
a collision in which the host gives way, HOLD answered in both directions,
a HOLD arriving after EOF, a device resend, a load that waits for the
walker, and a DMA Setup whose tag still has a write-back queued. The second entry of
the write-back queue is never used in these runs, and the RTL keeps a single
pending write.

Decisions
---------

These rules came out of counterexamples while the models were written.
Each one is needed for the checks to pass, and each has a test case in
``tests/cases/models/``.

- On X_RDY from both sides, the host gives way: it answers R_RDY, takes
  the device frame and sends its own afterwards. The device never gives way.
- A side sends X_RDY only while it receives SYNC. Without this, a device
  that escaped from a collision answers the host's stale X_RDY with R_RDY,
  and the host takes that R_RDY as leave to send SOF while the device
  sends its next X_RDY (``link_collision_device_escape``).
- In idle, the host answers X_RDY even before it has seen SYNC since its
  last frame. A host that escapes from a collision otherwise ignores the
  device X_RDY, which is already on the wire and never changes, and both
  sides wait for good (``link_collision_host_abort``). The device, in
  contrast, ignores X_RDY until it sees SYNC, because a host X_RDY that
  reaches it then is always one the host has given up.
- A transmitter that receives SYNC while it sends X_RDY keeps sending
  X_RDY.
- A receiver that escapes before SOF reports no frame. Its peer reports
  the frame as aborted (``link_escape_before_sof``).
- A HOLD that reaches the transmitter after its EOF is ignored.
- The host never sends SYNC between EOF and the result. A port abort that
  arrives during WTRM waits for R_OK or R_ERR, and ``tx_done_status``
  then gives that result. With an escape in WTRM the device may already
  have taken the frame while the host reports it aborted
  (``link_abort_during_wtrm``). A device that sends SYNC after its EOF gets
  its frame either delivered with R_OK or dropped without one
  (``link_sync_after_eof``).
- The tag in the word 1 register and in the walker's waiting context is
  compared with every write-back queue entry in every cycle until the
  walker takes the context, and the newest match wins. Comparing once at
  the context address is not enough, because the walker's last write-back
  can be queued several cycles later (``tag_same_tag_late_writeback``).
- ``ctx_ready`` comes from the walker's registered idle state, so that the
  write-back of the last Data FIS is in the queue before a new context is
  compared with it.
- ``ctx_cancel`` also drops a context that the walker accepts in the same
  cycle (``tag_cancel_at_handover``).
- The payload of a Data FIS is held in the RX buffer until ``ctx_commit``
  for the DMA Setup before it. Otherwise a walker that still holds the
  previous tag writes it to that tag's buffers (``tag_data_before_commit``).
- The header read must start at least one cycle before the good CRC mark
  is visible. With the mark at the earliest possible cycle the switch takes
  exactly 8 cycles. With the usual lead of about 14 cycles it takes 1. A
  header read that waits for the mark takes 9 (``tag_switch_early_header``).

Faults
------

Each patch in ``tests/cases/models/`` puts one fault into a copy of a
model. ``make model-faults`` applies them in ``build/model/faults/`` and
fails if any faulty model passes. All six fail:

=======================  ===========  ===============================================
patch                    model        first failure
=======================  ===========  ===============================================
no_backoff               sata_link    deadlock: neither side answers the other X_RDY
escape_in_wtrm           sata_link    "both sides see the same outcome": device took
                                      the frame, host reports it aborted
no_bypass                tag_context  "walker gets stale progress for the tag"
cancel_at_handover       tag_context  "a loaded context belongs to the open DMA Setup"
data_before_commit       tag_context  "Data FIS for a tag other than the committed one"
late_header_read         tag_context  "tag switch takes more than 8 cycles"
=======================  ===========  ===============================================

Test cases
----------

The cases in ``tests/cases/models/`` are plain text for the testbench to
replay. A link case lists primitive changes in the order they reach the
far side. The device lines are driven by the device model and the host
lines are checked in order. A tag case lists core cycles counted from the
cycle in which the DMA Setup header pair is visible. Lines that begin with
``expect`` give the outcome.

The testbench reproduces each case at the pins. It cannot force the inner
cycle of an event, so a tag case is aimed at by its stimulus, and the
outcome is checked as in every other command (data in memory, status,
completion).

================================  ==========  ===============================================
case                              run         stimulus in the testbench
================================  ==========  ===============================================
link_collision                    errors      the device holds its DMA Setup FIS until the
                                              host sends X_RDY, and exactly one collision
                                              must be seen
link_collision_device_escape      errors      a collision, then the device escapes before its
                                              own SOF
link_collision_host_abort         errors      software clears ST while the device holds back
                                              R_RDY, with the device X_RDY at 20 offsets. The
                                              host FIS must be dropped, the device FIS taken,
                                              and at least one trial must hit the case
link_escape_before_sof            errors      the device escapes after R_RDY, before the host
                                              SOF (IFS expected), then before its own SOF
                                              (nothing reported)
link_sync_after_eof               errors      SYNC right after the EOF of a Register D2H FIS
link_abort_during_wtrm            errors      ST cleared while the host waits in WTRM for an
                                              R_OK that comes 1,500 dwords late
tag_cancel_at_handover            commands    a DMA Setup FIS with a bad CRC, which must give
                                              INFS and DIAG.C while the command, resent by
                                              the device, completes with its data
tag_same_tag_late_writeback       commands    the same tag again while its last write burst
                                              is held by WREADY stalls (70%, with AWREADY and
                                              ARREADY at 50%)
tag_data_before_commit            commands    no sequence of its own: back-to-back DMA Setup
                                              FIS with no gap before the Data FIS, for one
                                              tag and for alternating tags
tag_switch_early_header           workload    no sequence of its own: ``tag_switch_cycles``
                                              must stay at 8 or less
================================  ==========  ===============================================

What the models leave out
-------------------------

- ALIGN, CONT, DMAT, scrambling and the CRC value. A bad CRC is a choice
  of the receiver.
- Dword timing. The link model has no clock, so the 20-dword HOLDA limit
  and the RX high-water mark are not checked. Its delays are bounded by the
  three-change channel.
- OOB, COMRESET, link loss, and resets of either clock domain.
- In the tag model, context loads at the issue of a non-queued command,
  the PRD fetch itself, word 0 contents, and the crossing of the RX buffer.
  A load that the command engine makes at issue would also take the
  macro port, which could fill the second queue entry.
- Two ports, since they share no context macro.
