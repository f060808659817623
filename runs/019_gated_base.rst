Gated base
==========

The gated RTL of run 018 went through the flow again with one change: the repair on global routes keeps
0.5 ns of setup slack in hand (``route_setup_margin``), where the clock tree stage keeps 0.1 ns. With
0.1 ns the repair had left the cluster datapath's worst path at +0.287 ns in the flow's extraction of the
routed layout. With 0.5 ns the layout routed at +0.621 ns, with 0.8% more cell area than run 018, and the map
bank inputs of run 018's slew faults within their limit. The final DEF's SHA-256 begins d6a36869.

Its whole sign-off read SIGNOFF FAIL with 28 checks passed. The two failures were the project's own files:
the pending row of the power goal, under which nothing failed any more, and the record check, whose power
figure had moved by more than 2% from ``runs/signoff.csv``. The row was removed, and the release run records
the new figures. A sign-off of the extended-temperature ECO on this base (``make eco``, then ``signoff run``
with ``--only frozen,clocks,electrical,slack``) passed those four checks: frozen 8 of 8, func setup at ss
+0.814 ns and hold at ff +0.074 ns, 1,064 instances touched. Before that ECO routed, two faults of the ECO
stage itself had to be mended (commits a44ce11 and 821fb02): one routing violation between a unit gate's
feed net and a strip that the ECO lays beside the clock wires while it routes, which goes with the strip,
and a returned filler that overlapped the fill beside a tie cell.

=============================  =====================  =======================
Figure (sign-off)              Release 1.1 (run 016)  This run
=============================  =====================  =======================
Power                          300.10 mW              291.14 mW
Clock power                    48.62 mW               46.87 mW
Register power                 90.42 mW               82.56 mW
Logic power                    14.03 mW               14.65 mW
Setup at ss, func              +0.703 ns              +0.804 ns
Setup at ss, scan_shift        +1.200 ns              +0.863 ns
Hold at ff                     +0.085 ns              +0.107 ns
Skew                           0.358 ns               0.395 ns
Mean core_clk arrival at ss    4.738 ns               4.847 ns
Placed cells                   95,432                 97,160
Cell area                      1.2007 mm2             1.2012 mm2
IR drop                        1.13 mV                1.13 mV
=============================  =====================  =======================

``make clock-report`` on this layout gives the insertion at ss as 4.799 to 5.214 ns with a skew of 0.415 ns,
the 13,360 gated sinks at 4.916 to 5.206 ns and the 7,985 ungated ones at 4.799 to 5.214 ns. The unit gates'
clock pins are reached at 3.77 to 4.56 ns, and the worst enable check at ss has +1.198 ns (a FIFO entry's
write). The breakdown of this sign-off's power is ``runs/data/power_breakdown_run_019.txt``: the 1,465
registers behind the unit gates took 0.25 mW, against 7.9 mW for the same registers in release 1.1, and each
unit gate passes the clock in 0.2% to 6% of the workload's cycles.

Worst paths at ss, func::

    +0.804  u_frac_interp.inphase[1]  ->  u_frac_interp.addend[21]
    +0.813  ref_valid (port)          ->  u_frac_interp.ref_ready
    +0.834  u_frac_interp.inphase[1]  ->  u_frac_interp.addend[19]

Two targets of the release are missed. scan_shift setup at ss is +0.863 ns against release 1.1's +1.200 ns:
the path is the reset port ``core_rst_n`` to the APB slave's core-state synchronizer, whose budget counts
from the reference register's clock, which moved from 4.975 to 5.089 ns, while the port's path through the
reset trees took 3.40 ns against 3.17 ns. The insertion at ss reaches 5.214 ns against 5.123 ns, since the
balance target, the search branch's east node, came 0.11 ns later in its first round than in run 014. A
balance rounded down so that no node passes its target gave 4.741 to 5.121 ns, but func setup in the flow's
extraction fell from +0.621 to +0.441 ns, and it was not kept. The insertion stays in ``signoff/pending``;
the scan_shift loss was mended in run 020 by taking the synchronizer's input out of the reset tree. Global
routing ends with 130 tracks over the adjusted capacity on 123 edges (51 on 50 in release 1.1), detailed
routing clean.
