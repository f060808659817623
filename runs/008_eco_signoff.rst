Sign-off of the extended-temperature ECO
========================================

The ECO of ``flow/eco.tcl`` on the routed base database of runs 006 and 007 (``make eco eco-gds`` at 6
threads, 87 s and 10 s), signed off in full with its own configuration: ``signoff run
signoff/echo_canceller_eco.toml -j 8 --record``, both modes at every corner with extracted parasitics,
60 ps of hold uncertainty and a 1.0 ns transition limit in its constraints. The frozen netlist is the base
final netlist and the frozen layout the base final DEF. The run took 44 minutes.

::

  PASS  frozen       8 of 8 items passed, 585 s
  PASS  rtl          7 of 7 items passed, 1226 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS echo_canceller_eco: 30 passed; not applicable: rebuilt, levels, faults, record

=====================================  ===============  ===============
Figure                                 Base (run 006)   ECO (run 008)
=====================================  ===============  ===============
hold uncertainty                       40 ps            60 ps
setup, func at ss_100C_1v60            +0.291 ns        +0.300 ns
setup, scan_shift at ss_100C_1v60      +1.743 ns        +1.800 ns
hold at ff_n40C_1v95, both modes       +0.064 ns        +0.035 ns
clock skew                             0.208 ns         0.214 ns
cells added, resized, moved, removed   -                349, 442, 83, 0
nets rerouted                          -                1,410
=====================================  ===============  ===============

The ECO's own report counts 796 instances (352 added, 442 resized, 2 moved); sign-off counts a resized cell
that legalization shifted as moved too, so the goal reads 874 of at most 3,000. Hold buffers are 243 cells,
0.09% of the cell area, all from the base. On the ECO layout ``make eco-equivalence`` proved the netlist
equal to the RTL (exit 0, 33 s), the scan shift passed all nine chains, the clock report met 0.6 ns of skew
at every corner (0.295 ns at ss) and ``make eco-room`` found no pin over 1.0 ns and no hold endpoint under
zero. Setup at ff and tt fell slightly (func at ff from +3.100 to +3.054 ns); the goals bound only the
binding slow corner. The record check was not applicable, since this run wrote the ECO's first figures.
