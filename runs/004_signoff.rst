Whole sign-off run after the fixes
==================================

The whole sign-off (``signoff run signoff/echo_canceller.toml -j 8 --record``) on the layout that commit
096ac4e builds from RTL commit 2d3bf61, with the configuration of bef7e62. The flow was rebuilt from
synthesis with 8 threads (synthesis 15 s, floorplan 1 s, placement 19 s, clock tree 83 s, routing 61 s,
GDS 12 s). Both modes at the slow, typical and fast corners, with extracted parasitics. The run took 39
minutes and ended SIGNOFF FAIL with 28 checks passed and one failed (rtl). It wrote the main figures to
``runs/signoff.csv`` for later runs to be compared with.

=================  ======  ====================================================================
Check              Result  Figures
=================  ======  ====================================================================
slack              pass    setup +0.433 ns (func, ss_100C_1v60), hold +0.083 ns (ff_n40C_1v95);
                           scan_shift setup +1.279 ns, hold +0.083 ns
clocks             pass    skew 0.335 ns, latency 4.60 ns at ss, clock slew 106 ps
electrical         pass    19 of 19 (every port buffered, scan_en and test_mode trees repaired)
structure          pass    7 of 7, with the unread APB inputs listed
crossings          pass    9 of 9, 70 crossings
equiv              pass    final netlist equal to the synthesized one
rtl                fail    2,842 of 21,440 registers differ from the RTL: correlator capture,
                           magnitude, square and energy registers, interpolator ``multiplicand``
                           and ``addend``
gatesim            pass    18 of 18
coverage           pass    lines 98.9%, branches 97.4%
mutants            pass    30 of 30, and 17 of 20 in control logic
routing, antenna   pass    0 router violations, 0 antenna violations
ir, power          pass    0.06% drop at 295.9 mW
lvs                pass    10 of 10
drc                pass    3 of 3, density not checked, SRAMs as black boxes
=================  ======  ====================================================================

The rtl check still fails after the stage arrays were indexed from zero (2d3bf61), now with every
capture stage paired by name and differing, so the cause was not the names. The project's own equivalence
run (``make equivalence``) proves the routed netlist of the same build equal to the RTL (exit 0, EQUIVALENT),
and the testbench passes on the synthesized and the final netlist (gatesim), so the difference lies in how
sign-off's RTL reader takes some expressions of the correlator and the interpolator. It stands in
``signoff/pending`` until it is traced.

The CI sequence (``.ci/run`` on a fresh clone with an empty HOME, 4 pinned cores) passed all seven steps in
1,000 s on the same commit: function 459 s, routing 268 s, equivalence 26 s, early sign-off 103 s, floorplan
check 140 s. The scan shift simulation of the placed netlist passed all nine chains. Not run: the scan shift
simulation of the final netlist, and a measurement of insertion delay and skew at every corner by a script of
the project's own.
