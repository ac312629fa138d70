Release 2.0: clock gating
=========================

We gated the enable groups of the RTL and removed the constant registers,
as the plan's section "Release 2.0" sets out, and checked each step with the
gating report and the constant-register check on the synthesized netlist.

Release 1.2 as found
--------------------

``make gating-report`` on the RTL of release 1.2 (the folded sources of
commit 4852394) and ``make constant-registers`` on its synthesized netlist:

::

    Registers behind a gate by clock domain
      core_clk      160 of  10068   1.6%
      phy_txclk       0 of    750   0.0%
      p0_rxclk      208 of    593  35.1%
      p1_rxclk      208 of    593  35.1%
      all           576 of  12004   4.8%
    FAIL: constant registers, 213 of 220 without a reason, 0 of 7 entries matching none

The report found 242 ungated enable groups of four bits or more in its
first form, and 327 once it judged every word of the register arrays (see
below). The largest were the AXI address and write registers (85, 82 and
73 bits), the walkers' PRD FIFO words (62 bits each), the transports' DMA
Setup words and the command engine's FIS words (64 bits each).

First gated synthesis
---------------------

==============================  ==============  ===============
figure                          release 1.2     release 2.0
==============================  ==============  ===============
cells                           59,020          38,607
registers                       12,004          11,767
synthesized area                1,881,833 um2   1,706,821 um2
clock gates                     6               394
registers behind a gate         576 (4.8%)      9,739 (82.8%)
constant registers              220             7, all listed
==============================  ==============  ===============

The cell count falls by a third because the feedback multiplexers go, and
the area by 9.3%. Synthesis estimated the clock as met with 0.01 ns to
spare, the latest path running from the walker's fetch entry to itself.
Every gate drives 4 to 64 registers but three: two transport gates whose
groups synthesis narrowed (the TX buffer never reads the upper bits of the
dword counts) and the second gate of a 67-bit group. The 11 locked bench
runs passed on the RTL of every unit's change and on the whole
(``signoff run ... --only lock,design,bench``), with data_mbps 296.3,
host_hold_dwords 0 and tag_switch_cycles 2, as in release 1.2.

What failed on the way
----------------------

- The first gating report left out 3,958 register bits. Arrays that load an
  entry a gate stay memories after the elaborator's mapping ("write clock 1
  is incompatible with other clocks"), and the report skipped them, so it
  counted 7,959 register bits against 11,783 in synthesis. It now reads
  every word with the clock and enable of its write port, fails on any it
  can't resolve, and comes to 11,849 RTL bits, of which 90 are unread bits
  that synthesis drops and 20 constants that the elaborator folds; a planted
  ungated array (``gating_write_history.patch``) now fails it.
- A gated register with an asynchronous reset resets only when its gate
  opens. The bench holds every reset low from time zero, so there is no
  reset edge, and the register reset in the first version only where the
  free clock or an open gate gave it an edge. With random start values
  (``+verilator+rand+reset+2``) the registers, commands, resets and
  reset_offsets runs failed (``no reg_ack within 2000 cycles``; PxCLB read
  random data). Every gate of reset registers now also opens while its
  reset is asserted, and those runs pass from random starts. The term
  changes no register after reset is released.
- Gating made new constant registers: with the hold path gone, the PRD
  request length's low bit, the pending tag-context word's valid bit and
  four AXI master hold bits loaded the same value whenever they loaded, and
  the constant-register check failed on them (D tied high). They are
  removed; the check lists exactly the seven flops of the plan.
- The existing frame-mark gates drove 176 and 80 registers, over the 64 of
  the plan; they now have a gate per entry.
- The bench runs took 187 s together in sign-off's bench check on the
  gated RTL, against 40 s that the sign-off command asks for; it passes
  with a note that gate simulation and mutants are slowed. About half of the
  time goes to the kit's model of the gating cell, the rest to the extra
  clocks. The bench is locked and the wrapper keeps the kit cell, so this
  stands (README, open items).

Not run here: sign-off's coverage and mutant checks, which CI runs, and the
netlist simulations of sign-off, which ``make signoff`` runs.
