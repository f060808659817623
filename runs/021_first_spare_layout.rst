First layout with spare cells
=============================

Release 1.2's flow (commit cfcd0c8) with spare cell islands placed after global placement (commit b736a58,
``flow/spare_cells.tcl``): 90 islands of 17 spares and a tie cell each, two rows across the center, 17
islands spaced evenly along each band and 12 in the end zones, 1,530 spares of 14,076 um2 and 90 tie cells.
The flow ran from synthesis to the final layout at 8 threads, and its placement matched release 1.2's up to
the islands (placed setup +0.967 ns against +0.974 ns). Three faults came out of it, and each was mended
before the next run.

The spare flops' clock pins were left open. The flow tied every input of the ``SIGNAL`` type, and the LEF
gives ``CLK`` the type ``CLOCK``. The structure check listed the 180 pins as undriven, the spare report
(``make spare-report``) failed on them, and sign-off's check of constraints found 180 register clock pins
without a clock in each mode. Commit 693173e ties the clock pins low as well. On a copy of release 1.2's
routed database with the islands added and their clock pins tied, sign-off's structure and constraint checks
passed with no entry in the configuration (``signoff run --only structure,constrained``: 7 of 7 and 19 of 19).

The insertion at ss grew to 4.929 to 5.394 ns (``make clock-report``), against 4.786 to 5.233 ns in release
1.2. The tree below the spine node ``clk_spine_west_east_east``, 2,202 sinks from the south band to the north
band, came with one more level and a latency of 2.01 to 2.04 ns in place of 1.63 to 1.66 ns, and the
balance's first round then found its latest tap at 5.081 ns against 4.970 ns. In release 1.2 that tree's
leaf buffer for the port registers of W7 stood at (1836.3, 24.5) um in the south band, where island ``sb06``
now stood. The bands' islands moved under the macros, at a sixth, a half and five sixths of each, with one
in each end zone's part of the band (96 islands, commit 693173e). On the same netlist the first round's latest
tap then came at 4.832 ns (run 022).

A sign-off of this layout, stopped during DRC once the faults were known, failed the electrical check on
three pins over the 1.5 ns slew limit at ss, the worst the input of a repeater that the antenna repair puts in
place of diodes (1.614 ns) and a map bank's ``din0[3]`` (1.521 ns). The route stage now repairs slew and load
once more after the antenna repair (commit 508d09e). The other checks that ran passed: lock, design, size,
bench, structure, grid, macros, coverage, antenna, crossings, equivalence with synthesis, parasitics,
placement, slack (48 of 48), corners, exceptions, clocks and sdc.

===============================  =====================  ====================
Figure                           Release 1.2 (run 020)  This run
===============================  =====================  ====================
Setup in the flow, routed        +0.638 ns              +0.624 ns
Hold in the flow, routed         +0.126 ns              +0.115 ns
``core_clk`` insertion at ss     4.786 to 5.233 ns      4.929 to 5.394 ns
Skew at ss (clock report)        0.447 ns               0.465 ns
Global-route overflow            115 tracks, 105 edges  119 tracks, 110 edges
Spares, their area               -                      1,530, 14,076 um2
===============================  =====================  ====================

The spare report on this layout found every island complete and the reach outside the channels at 142.1 to
147.9 um against 150 um; the 45 registers in the channels lay 267 to 276 um from the nearest island. Two of
the 110 overflowing gcell edges carry an island's tie net, and 21 lie within 20 um of an island, where 16 of
release 1.2's 105 lay.
