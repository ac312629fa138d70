Sign-off of the frozen RTL
==========================

This is the whole sign-off run (``make signoff``) on commit 00eee8f, the
RTL declared frozen in the README, and its layout rebuilt from synthesis
to GDS by the flow. It was the first run in which the testbench passed on
every run from every start state, and it decided what stays open at the
first full pass.

What changed since the balanced layout
--------------------------------------

- The RTL fixes of the integration rounds (COMRESET length, PIO
  completion, stale PRD reads, the stale-progress race, completion waiting
  only for earlier data writes, registered status levels before their
  synchronizers, the early unknown-FIS copy).
- Shift-mode TX outputs are timed from 0 ns, like the tester's other
  strobes, where the balanced layout had a -1.0 ns hold window against the
  mean phy_txclk arrival (42 outputs at about -1.0 ns).
- The crossings, the constant AXI outputs and the ignored register address
  bits are listed in the sign-off configuration, so crossings and structure
  are judged.
- The kit's extra DRC rules are left out, as at a release of a design of
  over 10,000 cells.

Result
------

Sign-off gave SIGNOFF FAIL with 28 checks passed and two failed, slack and
record. Every functional check passed: bench, coverage (98.1% lines, 97.5%
branches), mutants (26 of 30, 19 of 20 in control), gatesim on the
synthesized and final netlists from three random starts and all ones, rtl,
equiv, structure and crossings. The layout checks passed: placement, macros,
grid, routing (0 router violations), antenna, power (112.7 mW on the
workload), ir (0.14% on VDD, 0.11% on VSS), drc (0 markers) and lvs.

The two slack items::

    fail setup/func/slow_1p08V_125C: -0.020196 ns (at least 0),
        u_port1.u_transport.copy_beats[0]$_DFFE_PP0P_/Q to
        u_port1.u_link.u_rx_buffer.out_data_q[29]$_DFFE_PP_/D;
        1 of 24465 endpoints miss, by 0.0202 ns in all
    fail output_hold/shift/fast_1p32V_m40C: -0.009345 ns (at least 0),
        u_port0.u_link.u_link_ctrl.tx_launch_data[3]$_DFF_PP0_/Q to
        p0_tx_data[3]; 22 of 318 endpoints miss, by 0.07351 ns in all

The setup miss runs from the transport's copy state through the RX
buffer's pop into the output register of the RX macro; the copy decision
on that path gained a term with the early unknown-FIS copy, which was not
in the balanced layout. The hold miss is the shift
TX window now at 0 ns, which the flow's hold repair does not see because it
repairs the functional mode. Both are left to a scripted ECO on the routed
database. The record check failed because runs/signoff.csv had no row yet.

The project's own checks after the run (``make scan-sim xcheck
check-clocks``), once the chain walk followed the scan-enable gate in front
of each scan output:

======================================  ===========  ==================
check                                   limit        measured
======================================  ===========  ==================
scan shift, 12 chains                   every bit    12,004 flops pass
control outputs after reset             no X         1,600 samples pass
port-register insertion, slow           1.0 ns       0.89 ns
port-register spread                    150 ps       1 ps
other flops and macros, insertion       3.0 ns       1.68 ns
domain skew, slow (core_clk worst)      0.6 ns       0.53 ns
======================================  ===========  ==================

======================  =================  ==============
figure                  balanced layout    this run
======================  =================  ==============
setup WNS, func, slow   +0.025 ns          -0.020 ns
worst hold              -0.996 ns          -0.009 ns
checks failed           8, drc unfinished  2
synthesized cells       58,338             58,944
die                     3.60 x 1.20 mm     3.61 x 1.21 mm
======================  =================  ==============

Not run: the kit's extra DRC rules, and the stricter antenna deck.
