Sign-off of the base revision
=============================

The same layout as run 005 (the build of commit 41c9e83 by ``make final`` at the Makefile's 6 threads),
signed off again in full after the pending row of the old RTL comparison was removed: ``signoff run
signoff/echo_canceller.toml -j 8``, both modes at the slow, typical and fast corners with extracted
parasitics, compared with the figures that run 005 wrote to ``runs/signoff.csv``. The run took 47 minutes,
most of them in DRC.

Result: SIGNOFF PASS, 30 checks passed, and frozen, rebuilt, levels and faults had nothing to judge.

::

  PASS  slack        48 of 48 items passed, 401 s
  PASS  clocks       16 of 16 items passed, 670 s
  PASS  gatesim      18 of 18 items passed, 836 s
  PASS  rtl          7 of 7 items passed, 1348 s
        note: not a full proof: 13 of 65248 compare points rest on 20000 random cycles
  PASS  lvs          10 of 10 items passed, 1487 s
  PASS  drc          3 of 3 items passed, 2790 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS echo_canceller: 30 passed; not applicable: frozen, rebuilt, levels, faults

=====================================  ==========================================================
Figure                                 Run 006
=====================================  ==========================================================
setup, func at ss_100C_1v60            +0.291 ns
setup, scan_shift at ss_100C_1v60      +1.743 ns
hold at ff_n40C_1v95, both modes       +0.064 ns
clock skew, latency, register slew     0.208 ns, 4.23 ns at ss, 111 ps at tt
port skew                              0.105 ns
power, static IR drop                  294.8 mW (147 mW of it the SRAMs' estimate), 0.06%
router violations, DRC, LVS            0, 0, 10 of 10 (SRAMs as black boxes)
coverage, mutants                      98.9% lines, 97.4% branches; 30 of 30, 17 of 20
cells                                  85,719 synthesized, 95,489 placed, 1.176 mm2
=====================================  ==========================================================

The project's own scripts on the same layout: ``make clock-report`` measured core_clk insertion from 4.03
to 4.33 ns with 0.297 ns of skew at ss (0.196 ns at tt, 0.156 ns at ff) and apb_clk skew under 0.01 ns,
with no clock tree pin over its slew limit. ``make scan-shift-sim`` shifted all nine chains of the final
netlist with no wrong bit, ``make equivalence`` proved the routed netlist equal to the RTL (exit 0), and
``make views`` wrote and checked the hand-off views. ``make eco-room`` found no hold endpoint under zero at
the extended-temperature hold uncertainty of 60 ps (worst +0.048 ns at ff on the flow's extraction) and 19
pins over 1.0 ns at ss (worst 1.07 ns).

The CI sequence on a fresh clone of 555bf7e (``.ci/run``, empty HOME, 4 pinned cores) passed all 14 steps
in 1,401 s: function 557 s, routing 387 s, equivalence 31 s, then the early sign-off, the floorplan check,
the final stage, the clock report, the scan shift and the views, each with its self-test where it has one.
CI builds the flow at 4 threads, so its layout is not the one signed off here.

Not met and still listed in ``signoff/pending``: the overflow of global routing against the adjusted
capacity (50 tracks, run 005). Not run: ``make signoff`` from a clean checkout, which rebuilds the layout
before the same command.
