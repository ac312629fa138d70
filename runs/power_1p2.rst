Power of release 1.2
====================

``make release-1.2`` checked commit 2b6a1dc out into build/release/1.2 and
ran its ``make signoff``, which rebuilt releases 1.0, 1.1 and 1.2 from an
empty build folder and gave SIGNOFF PASS for all three (31, 32 and 32
checks passed; the lock check not applicable, since no locked files lie
beside that checkout; exit 0, about 125 minutes on a machine shared with
other runs). The power figures below are those of its release 1.2 run,
measured by sign-off on the locked workload run of the final netlist, core
clock at 6.666 ns, extracted parasitics, typical corner. They equal those
of the recording run of release 1.2 to the last digit.

::

    power_mw                      113.756
    clock_power_mw                 28.963
    sequential_power_mw            70.774
    combinational_power_mw          5.037
    macro_power_mw                  8.982
    leakage_power_mw                0.018

``python3 scripts/power_breakdown.py build/release/1.2/build/signoff/sclo``
sums the per-instance table by unit (both ports shown once each):

=========================  =======  =======
unit                       cells    mW
=========================  =======  =======
clock tree                 1,992    28.81
SRAM macros                10       8.98
PRD walker, port 0 / 1     1,225    6.96 / 6.97
transport, port 0 / 1      1,230    6.72 / 6.71
realigner                  1,307    6.57
AXI master                 1,136    6.22
command engine             816      4.68
port registers, each       456      2.85
repair buffers             13,446   2.77
RX buffer, each            1,636    2.19
tag context, each          792      2.14
TX buffer, each            1,509    2.11
logic without a unit name  41,841   1.95
link RX, each              299      1.76
link control, each         193      1.33
HBA registers              162      1.04
hold, spare, port buffers  2,267    0.52
=========================  =======  =======

The registers take 62% of the power and the clock tree 25%. Both are paid
on every edge by every register, loading or holding, since only 576 of the
12,004 registers stand behind a gate. The flat synthesis names registers
and instances but not the combinational cells between them, so 1.95 mW of
logic has no unit.
