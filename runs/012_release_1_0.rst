Release 1.0
===========

``make signoff`` ran from a fresh clone of commit d101260, with an empty build folder and an empty HOME, at
the pinned 8 threads. It rebuilt the flow from synthesis (synthesis 22 s, placement 25 s, clock tree 123 s,
routing 216 s) to the same final DEF as run 011 (SHA-256 47fc6fca...), signed the base revision off and ran
the base revision's own checks. It then stopped at the ECO's setup self-test, which refuses to start while
the setup check itself fails on the real change report (below). Commit 202b930 moved that self-test behind
the ECO's sign-off, and the rest of the recipe ran from there in the same clone and build folder, with no
stage rebuilt. Commits d101260 and 202b930 differ in ``checks.mk`` alone.

Base revision
-------------

::

  PASS  slack        48 of 48 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        5 of 5 items passed
  SIGNOFF PASS echo_canceller: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure equals run 011's: func setup at ss +0.114 ns, scan_shift +0.931 ns, hold at ff +0.076 ns,
skew 0.355 ns, power 306.9 mW. The project's own checks on that layout:

===============================  ==========================================================================
Check                            Result
===============================  ==========================================================================
``make scan-shift-sim``          9 of 9 chains shift with no wrong bit
``make clock-report``            skew 0.372, 0.186 and 0.125 ns at ss, tt and ff, every slew in its limit
``make check-floorplan``         every check passes (outline, macros, keep-outs, utilization 55.1%, pin
                                 sides, routing layers, scan chains of 2,665 to 2,666 and 112 flops)
``make views views-check``       12 views pass against the final DEF and netlist
four-state run (``xcheck``)      passes, no control output unknown after reset
===============================  ==========================================================================

Extended-temperature revision
-----------------------------

The ECO touched 939 instances by its own count (438 added, 500 resized, 1 moved). Hold buffers, identified
by the hold repair's instance names, take 0.391% of the cell area (841 cells, 4,694.5 um2). The flow's
setup at ss went from +0.0859 to +0.1410 ns in func and from +0.9637 to +0.9410 ns in scan_shift.

===============================  ==========================================================================
Check                            Result
===============================  ==========================================================================
``make eco-equivalence``         exit 0, the routed ECO netlist against the RTL
``make eco-base-equivalence``    exit 0, a full proof against the frozen base netlist, registers paired one
                                 to one, kept in ``build/echo_canceller_eco/handoff/base_equivalence.txt``;
                                 its self-test sees both bad inputs fail
``make eco-frozen-check``        VDD's 60,275 and VSS's 60,474 segments of special wiring, both special
                                 pins and the 12 SRAMs' places unchanged; its self-test passes 7 of 7
``make eco-scan-shift-sim``      9 of 9 chains of the ECO netlist shift with no wrong bit
``make eco-clock-report``        skew 0.358, 0.192 and 0.127 ns at ss, tt and ff, insertion 5.160 to
                                 5.517 ns at ss
``make eco-views-check``         12 views pass against the ECO's final DEF and netlist
``make eco-setup-check``         fails: scan_shift setup at ss fell from 0.9637 to 0.9410 ns in the flow
===============================  ==========================================================================

The ECO's whole sign-off (``signoff run signoff/echo_canceller_eco.toml --record``) passed 29 checks, the
frozen table (8 of 8), slack (48 of 48), DRC and LVS included, and failed on one goal::

  PASS  frozen       8 of 8 items passed
  PASS  slack        48 of 48 items passed
  FAIL  goals        setup_slack_scan_shift_ss_100C_1v60_ns 0.9115 (at least 0.93137)
  SIGNOFF FAIL echo_canceller_eco (not signed off): 29 passed; failed: goals

Sign-off reads func setup at ss +0.183 ns (goal at least +0.114 ns, met), scan_shift +0.911 ns and hold at
ff +0.056 ns, and counts 1,029 instances touched (438 added, 500 resized, 91 moved). The revision is not
signed off, and the goal stands in ``signoff/pending``. ``runs/signoff.csv`` holds the figures of both
sign-offs of this run.

Why scan_shift setup falls
--------------------------

The worst scan_shift path runs from ``core_rst_n`` to ``u_apb_regs.u_core_state_sync.sync_stage1_reg``. Its
input delay counts from ``core_clk``'s mean arrival, and it is captured in the ``apb_clk`` domain, so any
delay that the ECO adds to the ``core_clk`` tree comes off its slack one for one. The ECO changes no clock
cell and no clock wire, but the router puts new wires beside the clock wires. On the first ECO of this base
the trunk and spine nets, which carry double spacing, gained up to 23% of capacitance (0.239 to 0.295 pF on
``clk_spine_east_net``), every clock pin came 0.14 ns later and the path lost 0.13 ns. Obstructions beside
the trunk and spine wires during the ECO's routing (commit d101260) keep their spacing and took that to
0.03 ns later clock pins and 23 ps of loss in the flow (0.9637 to 0.9410 ns). The rest comes from the leaf
nets, which have no rule of their own. The data path of that port is unchanged to the picosecond. Earlier
attempts on the reset input's path (run 010 and the setup guard of commit 83e314b) held that path's cells
and nets and could not reach the clock's share.
