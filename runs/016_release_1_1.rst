Release 1.1
===========

``make signoff`` ran from a fresh clone of commit d045961, with an empty build folder and an empty HOME, at
the pinned 8 threads, from synthesis to the ECO's verdict in one go. It started at 11:49 and ended at
13:30 (UTC), with every script of the project's own on both layouts. The flow took synthesis
24 s, placement 25 s, clock tree 113 s and routing 123 s to the same final DEF as run 014 (SHA-256
967e925d...), and the ECO 229 s to the same final DEF as run 015 (SHA-256 fcca6992...). DRC, the longest
check of each sign-off, ended 2,598 s into the base's and 2,369 s into the ECO's. Both sign-offs ended
SIGNOFF OPEN with the power goal alone open, so the run's last step, which requires SIGNOFF PASS of both,
ended ``make`` with an error (exit 2), after every build and check had run. ``runs/signoff.csv``
holds the figures of both sign-offs of this run, and ``runs/images/run015_eco_changes.png`` (``make eco-picture``,
drawn from run 015's final DEF, which this ECO's equals) shows where the ECO touched cells. The
base layout's picture is run 014's (``images/run014_route.png``), since the final DEF is the same.

.. image:: images/run014_route.png
   :alt: routed layout of release 1.1, the same final DEF as run 014

Against release 1.0
-------------------

Insertion and skew by corner come from ``make clock-report`` (base) and ``make eco-clock-report`` (ECO), the
reset figures from ``make reset-report`` (the flow's routed extraction; for release 1.0, the same script on
that layout, run 014), clock cells are the cells that drive a clock net, the clock gate not counted
(counted in run 014 from the same final DEF by a scratch script, not committed), and the rest from the
sign-offs of this run and of release 1.0's run 013.

====================================  =======================  =======================
Figure                                Release 1.0 (run 013)    Release 1.1 (this run)
====================================  =======================  =======================
Insertion at ss                       5.129 to 5.501 ns        4.713 to 5.123 ns
Insertion at tt                       2.816 to 3.002 ns        2.587 to 2.814 ns
Insertion at ff                       1.848 to 1.973 ns        1.690 to 1.849 ns
Mean insertion at ss, tt, ff          5.355, 2.931, 1.924 ns   4.930, 2.703, 1.768 ns
Mean insertion, ss less ff            3.43 ns                  3.16 ns
Skew at ss, tt, ff (clock report)     0.372, 0.186, 0.125 ns   0.410, 0.227, 0.158 ns
Skew (sign-off)                       0.355 ns                 0.358 ns
Register clock pin slew at tt         105 ps                   126 ps
Clock cells                           2,867, 41,051 um2        1,800, 28,044 um2
Clock power (sign-off)                55.79 mW                 48.62 mW
Power (sign-off)                      306.9 mW                 300.1 mW
Setup, func at ss                     +0.114 ns                +0.703 ns
Setup, scan_shift at ss               +0.931 ns                +1.200 ns
Hold at ff                            +0.076 ns                +0.085 ns
Deepest reset path                    50 buffers               9 buffers
Worst recovery at ss (flow)           +0.135 ns                +4.086 ns
Worst removal at ff (flow)            +0.116 ns                +0.283 ns
Global-route overflow                 77 tracks, 72 edges      51 tracks, 50 edges
ECO setup, func at ss                 +0.168 ns                +0.715 ns
ECO setup, scan_shift at ss           +1.342 ns                +1.233 ns
ECO hold at ff                        +0.056 ns                +0.064 ns
ECO instances touched (sign-off)      1,030                    1,218
ECO hold buffers                      841, 0.391%              415, 0.171%
Base sign-off                         SIGNOFF PASS             SIGNOFF OPEN (power)
ECO sign-off                          SIGNOFF PASS             SIGNOFF OPEN (power)
====================================  =======================  =======================

Base revision
-------------

::

  PASS  slack        48 of 48 items passed, 294 s
  PASS  clocks       16 of 16 items passed, 606 s
  PASS  power        4 of 4 items passed, 786 s
  PASS  ir           2 of 2 items passed, 1028 s
  PASS  lvs          10 of 10 items passed, 1397 s
  PASS  drc          3 of 3 items passed, 2598 s
  OPEN  goals        5 of 6 items passed, 0 s
        fail power_mw: 300.1 (at most 295) [open: ...]
  SIGNOFF OPEN echo_canceller (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt,
  levels, faults, record

Every figure equals run 014's: func setup at ss +0.703 ns (+0.703025), scan_shift +1.200 ns (+1.200409),
hold at ff +0.085 ns, skew 0.358 ns, port skew 0.166 ns, register clock slew 126 ps at tt, mean ``core_clk``
arrival at ss 4.738 ns, power 300.1 mW (clock 48.62 mW), IR drop 0.06% (1.13 mV on VDD, 1.08 mV on VSS),
85,719 synthesized and 95,432 placed cells, 1.2007 mm2 of cell area, coverage 98.9% of lines and 97.5% of
branches, mutants 30 of 30 and 17 of 20 in control logic. Worst paths at ss: func
``gen_cluster[1].u_cluster.stage2_code_real[7][1]`` to ``gen_cluster[1].u_cluster.stage3_real[0][15]``,
+0.7030 ns, then ``u_power_est.fraction[2]`` to ``u_power_est.scale_partial_sum[7]``, +0.7194 ns;
scan_shift ``core_rst_n`` to ``u_apb_regs.u_core_state_sync.sync_stage1_reg``, +1.2004 ns. Worst hold at
ff: ``apb_pwdata[15]`` to ``u_access_cdc.payload_q[15]``, +0.0845 ns.

The project's own scripts on the same layout:

===============================  ==========================================================================
Check                            Result
===============================  ==========================================================================
``make scan-shift-sim``          9 of 9 chains shift with no wrong bit
``make clock-report``            the figures above; every tree slew within its limit, the tightest 0.442
                                 of 1.5 ns at ss on the clock gate's branch buffer
``make reset-report``            32 roots, deepest 9 buffers, worst recovery +4.086 ns at ss, worst
                                 removal +0.283 ns at ff
``make check-floorplan``         every check passes, scan chains of 2,665 to 2,666 flops (8 on
                                 ``core_clk``) and 112 (``apb_clk``)
``make views views-check``       12 views, 181 signal ports, three corners and both modes
``make -f tb/bench.mk xcheck``   no control output unknown after reset
===============================  ==========================================================================

ECO revision
------------

::

  PASS  frozen       8 of 8 items passed, 530 s
  PASS  slack        48 of 48 items passed, 295 s
  PASS  clocks       16 of 16 items passed, 518 s
  PASS  power        4 of 4 items passed, 646 s
  PASS  ir           2 of 2 items passed, 880 s
  PASS  lvs          10 of 10 items passed, 1392 s
  PASS  drc          3 of 3 items passed, 2369 s
  OPEN  goals        8 of 9 items passed, 0 s
        fail power_mw: 300.19 (at most 295) [open: ...]
  SIGNOFF OPEN echo_canceller_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels,
  faults, record

Every check passed but the power goal. The ECO's goals from the base's sign-off are met: func setup at ss
+0.715 ns against at least +0.703, scan_shift +1.233 ns against at least +1.200, and 1,218 instances
touched by sign-off's count against at most 3,000. Hold at ff +0.064 ns with the stepping's 60 ps, skew
0.342 ns, port skew 0.162 ns, mean ``core_clk`` arrival at ss 4.733 ns, power 300.19 mW (clock 48.68 mW),
IR drop 0.06% (1.13 mV), 95,950 placed cells and 1.2031 mm2 of cell area. The figures equal run 015's
where that run measured them. Worst paths at ss: func ``gen_cluster[1].u_cluster.stage2_code_real[7][1]``
to ``gen_cluster[1].u_cluster.stage3_real[0][15]``, +0.7153 ns, the base's worst pair; scan_shift
``core_rst_n`` to ``u_apb_regs.u_core_state_sync.sync_stage1_reg``, +1.2329 ns. Worst hold at ff:
``apb_pwdata[15]`` to ``u_access_cdc.payload_q[15]``, +0.0644 ns. The ECO's change report gives 518 cells
added, 581 resized and 2 moved (1,101 instances by the ECO's own count) and 415 hold buffers, 0.171% of the
cell area.

The project's own checks on the ECO:

===================================  ======================================================================
Check                                Result
===================================  ======================================================================
``make eco-equivalence``             EQUIVALENT (exit 0) against the RTL, with ``scan_en`` and
                                     ``test_mode`` held at 0
``make eco-base-equivalence``        EQUIVALENT (exit 0) against the frozen base netlist, register by
                                     register; the self-test's two bad inputs failed
``make eco-frozen-check``            VDD's 60,275 and VSS's 60,474 segments of special wiring, both special
                                     pins and the 12 SRAMs' places kept; the self-test's 7 cases passed
``make eco-scan-shift-sim``          9 of 9 chains shift with no wrong bit
``make eco-clock-report``            ``core_clk`` 4.707 to 5.108 ns at ss (skew 0.401), 2.583 to 2.804 ns at
                                     tt (0.221), 1.688 to 1.844 ns at ff (0.155)
``make eco-views eco-views-check``   12 views, 181 signal ports, three corners and both modes
``make eco-setup-check``             no setup figure fell (func at ss +0.4478 to +0.4916 ns, scan_shift
                                     +1.2328 to +1.2698 ns, flow extraction); the self-test's 6 faulty
                                     reports failed
===================================  ======================================================================

Open
----

- The power goal: 300.1 mW against at most 295 mW, in both revisions' sign-off, after five attempts
  (``signoff/pending``). The locked limits charge 8 mW to each of the twelve SRAMs, where the specification
  counts 3 mW per map bank, so every total here and the goal's source, run 009's 294.8 mW, hold 20 mW more
  than the specification's count.
- Clock power 48.62 mW against below 43.95 mW, and ``core_clk`` insertion at ss 4.713 to 5.123 ns against at
  most 4.5 ns (``signoff/pending``).
- Global-route overflow, 51 tracks on 50 gcell edges with free tracks and clean detailed routing.
- Three mutants in control logic that no port or register shows (``tb/README.rst``).

Because both sign-offs end SIGNOFF OPEN, ``make signoff`` ended with an error at its verdict check, after
every build and check had run. The releases are therefore not signed off; the open items stand in
``signoff/pending``.
