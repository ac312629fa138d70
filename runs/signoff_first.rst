First full sign-off
===================

The layout of this run differs from the first routed layout in the hold
margin of repair (0.15 ns) and in how the SRAM branches pick their source
net (late arrivals weigh double, and the trunk is never taken). It was the
first to go through every check of sign-off in both modes.

Results
-------

====================  ======  ==================================================
check                 result  cause
====================  ======  ==================================================
placement, grid,      pass
macros, antenna,
routing, lvs,
electrical, corners,
clocks, constrained,
exceptions
slack                 fail    shift-mode TX output hold, 42 outputs at -0.96 to
                              -1.03 ns
sdc                   fail    scan port budgets given against the ideal clock
parasitics            fail    13 nets with the names of instances
rtl, structure,       error   the final netlist could not be read, for the
crossings, equiv,             same 13 names
power, ir
bench, coverage,      fail    testbench runs of the RTL, outside the layout
mutants, gatesim
drc                   none    stopped after 48 minutes to free the machine for
                              the next layout, with the main, wells and five of
                              six extra decks clean
====================  ======  ==================================================

The sign-off report's lines for the layout faults::

    error run: yosys exited with 1: .../layout/final.v:230734: ERROR: Cannot add
        cell `\p0_rxclk_port_delay_1' because a signal with the same name was
        already created at .../layout/final.v:60924.7-60924.28!
    fail slow_1p08V_125C: 13 of 72420 loaded nets have no or partial parasitics
        (unrouted or open?): p0_rxclk_port_delay_1, p0_rxclk_port_delay_2,
        p0_rxclk_port_delay_3, p0_txclk_trunk_1, p0_txclk_trunk_2 and 8 more
    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more:
        [-1.69, -0.3569] ns against the mean clock arrival at slow_1p08V_125C
        (min at most 0, max at least 1.3)

The fixes went into the next run, recorded under "Balanced gated trees and
the scan-enable tree". The routed core_clk registers spread from 1.211 to
1.804 ns at the slow corner, inside the 0.6 ns of skew by 7 ps only, which
that run also mended.
