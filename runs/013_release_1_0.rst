Release 1.0, second run
=======================

``make signoff`` ran from a fresh clone of commit ff89f5b, with an empty build folder and an empty HOME, at
the pinned 8 threads, from synthesis to the ECO's verdict in one go. It started at 00:13 and ended at 02:29 (UTC), exit 0, with
every script of the project's own on both layouts. The flow took synthesis 26 s, placement 32 s, clock tree
166 s and routing 257 s to the same final DEF as runs 011 and 012 (SHA-256 47fc6fca...), and the ECO 204 s to a
final DEF (SHA-256 46e6d041...) equal to that of ``make eco`` at the same commit in the working tree. DRC, the
longest check of each sign-off, ended 3,318 s into the base's and 3,503 s into the ECO's. ``runs/signoff.csv`` holds the figures of both
sign-offs of this run, and ``runs/images/eco_changes.png`` (``make eco-picture``, drawn from this ECO's final
DEF and change report after the run) shows where the ECO touched cells.

Base revision
-------------

::

  PASS  slack        48 of 48 items passed
  PASS  clocks       16 of 16 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed, 3318 s
  PASS  goals        5 of 5 items passed
  SIGNOFF PASS echo_canceller: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure equals run 011's: func setup at ss +0.114 ns (+0.113558), scan_shift +0.931 ns (+0.931372), hold
at ff +0.076 ns, skew 0.355 ns, port skew 0.226 ns, mean ``core_clk`` arrival at ss 5.147 ns, power 306.9 mW,
IR drop 0.06% (1.13 mV), 97,385 placed cells, global-route overflow 77 tracks on 72 gcell edges. The
project's own checks on that layout:

===============================  ==========================================================================
Check                            Result
===============================  ==========================================================================
``make scan-shift-sim``          9 of 9 chains shift with no wrong bit
``make clock-report``            skew 0.372, 0.186 and 0.125 ns at ss, tt and ff, insertion 5.129 to
                                 5.501 ns at ss, every slew in its limit
``make check-floorplan``         every check passes (outline, macros, keep-outs, utilization 55.1%, pin
                                 sides, routing layers, scan chains of 2,665 to 2,666 and 112 flops)
``make views views-check``       12 views pass against the final DEF and netlist
four-state run (``xcheck``)      XCHECK PASS, no control output unknown after reset
===============================  ==========================================================================

Extended-temperature revision
-----------------------------

What changed since run 012
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 012 missed the ECO's scan_shift setup goal by 20 ps (+0.911 ns against the base's +0.931 ns). The worst
scan_shift path runs from ``core_rst_n`` to ``u_apb_regs.u_core_state_sync.sync_stage1_reg``, its input
budget counts from the ``core_clk`` register nearest the mean arrival, and the ECO's new wires beside the
clock nets made that arrival later. Three changes of ``flow/eco.tcl`` followed. The figures of each step
come from the flow's own extraction of the ECO (``eco_changes.txt``) and, where named, from sign-off's
timing, frozen and goals checks (``signoff run ... --only timing,frozen,goals``) on the ECO of that commit.

1. Clock neighbours (commit fa9477d). The flow's extraction of run 012's ECO showed where the clock
   capacitance grew: ``clk_tap_north_band_3_net`` from 0.181 to 0.204 pF (+12.6%), because two rerouted
   nets took the tracks just above and below its 298 um met3 wire along the north SRAM row, and 754 clock
   nets grew in all. The obstructions of run 012 covered only the trunk and spine wires' own double spacing.
   Now, while the router runs, the next tracks beside every clock wire on met3 and met4 are obstructed
   wherever the base layout left them free and clear of the SRAMs' signal pins: two tracks on each side of
   the trunk, spine and tap nets, one beside the other clock nets. The flow's mean ``core_clk`` arrival at
   ss came back from 5.1096 ns (run 012's obstructions) to 5.0991 ns (base 5.0998 ns), and its scan_shift
   setup at ss went from +0.9410 to +0.9665 ns (start +0.9637 ns). Sign-off still read +0.93055 ns against
   the goal of +0.93137 ns, with func at +0.172 ns: its mean ``core_clk`` arrival at ss rose from
   5.1473 ns (base) to 5.1500 ns, the reference register changed from
   ``u_delay_tracker.window_base[27]`` (5.4047 ns late arrival) to
   ``gen_correlator[1].u_correlator.ring_stage[3][10]`` (5.4075 ns), and the data path was 2 ps faster.

2. Tried and left out: two tracks beside every clock net that drives only clock buffers and gates. The
   flow's scan_shift setup rose to +0.9683 ns, but its func setup fell from +0.1311 to +0.0799 ns through
   the detours of new nets on the path from ``u_map_ctrl.map_din[3]`` to an SRAM's ``din0[3]``; sign-off
   read scan_shift at +0.9315 ns (0.1 ps above the goal) and func at +0.162 ns. A higher weight of slack
   against area in the guard's repair changed nothing on the scan_shift band either.

3. Chain bypass (commit 05799d6). Sign-off's path ends in the reset distribution: ``core_rst_n``, four
   buffers, a delay cell, a buffer, the test-mode multiplexer ``_2973_`` (``mux2_4``) and then three
   ``buf_12`` (``load_slew8486``, ``rebuffer3382``, ``rebuffer3386``, 0.79 ns) that also drive other reset
   loads. No sizing speeds such a chain, and the guard left it as it was. Where a guard band's worst path
   still ends short of the band's target after the repair and its last two cells or more are buffers, the
   ECO now takes the endpoint off the chain and feeds it from the net ahead of the chain through a buffer of
   its own, of the chain head's cell and at its place (``chain_bypass23571``, ``buf_12``). Only a buffer is
   added, so the function stays, as both equivalence runs prove. The flow's scan_shift setup at ss went from
   +0.9637 to +1.3819 ns before routing and to +1.3933 ns routed; sign-off read +1.342 ns in scan_shift and
   +0.168 ns in func.

4. Routed setup rounds (commit 8e83042). With the bypass, the flow read func setup at ss at +0.0738 ns
   against the start's +0.0859 ns, on the same ``map_din`` path, so ``make eco-setup-check`` would have
   failed. The flow's extraction of the same layout reads func setup 91 ps better without the filler cells
   (+0.1657 ns) than with them (+0.0738 ns). The ECO now extracts and times the routed layout with the
   fillers back, and while a mode's worst setup at ss lies below its start it takes the fillers out again,
   sizes the cells of the short paths (no new cells), legalizes them and routes their nets again, for at
   most two rounds. One round resized one cell of the ``map_din`` path (legalization moved one other by
   0.5 um), and the flow's func setup at ss ended at +0.1516 ns.

The ECO's scan_shift goal left ``signoff/pending`` with commit ff89f5b.

Release figures
~~~~~~~~~~~~~~~

The ECO touched 941 instances by its own count (440 added, 500 resized, 1 moved). Hold buffers, identified
by the hold repair's instance names, take 0.391% of the cell area (841 cells, 4,694.5 um2). The flow's
setup at ss went from +0.0859 to +0.1516 ns in func and from +0.9637 to +1.3934 ns in scan_shift, hold at
ff from +0.0582 to +0.0584 ns.

===============================  ==========================================================================
Check                            Result
===============================  ==========================================================================
``make eco-equivalence``         exit 0, the routed ECO netlist against the RTL
``make eco-base-equivalence``    exit 0, a full proof against the frozen base netlist, register by
                                 register, kept in ``build/echo_canceller_eco/handoff/base_equivalence.txt``;
                                 its self-test sees both bad inputs fail
``make eco-frozen-check``        VDD's 60,275 and VSS's 60,474 segments of special wiring, both special
                                 pins and the 12 SRAMs' places unchanged; its self-test passes 7 of 7
``make eco-scan-shift-sim``      9 of 9 chains of the ECO netlist shift with no wrong bit
``make eco-clock-report``        skew 0.369, 0.184 and 0.126 ns at ss, tt and ff, insertion 5.134 to
                                 5.503 ns at ss (mean 5.354 ns, base 5.355 ns)
``make eco-views-check``         12 views pass against the ECO's final DEF and netlist
``make eco-setup-check``         passes: no setup figure fell (func +0.0657 ns, scan_shift +0.4297 ns);
                                 its self-test sees its six bad inputs fail
===============================  ==========================================================================

The hand-off file of the proof against the frozen base netlist
(``build/echo_canceller_eco/handoff/base_equivalence.txt``) reads, in full::

  EQUIVALENT (exit 0): build/echo_canceller_eco/checks/5_route.v against
  build/echo_canceller_eco/base_6_final.v, the Lean checker accepted the certificate of mode strict,
  register by register, assuming boxes, compared at their pins alone: 265; instances dropped: 0 in the
  golden, 184579 in the candidate; cells of the candidate that only load a net let off: 1; the control
  rule is a best-effort guard, no clock-crossing sign-off

The ECO's whole sign-off (``signoff run signoff/echo_canceller_eco.toml --record``)::

  PASS  frozen       8 of 8 items passed
  PASS  slack        48 of 48 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed, 3503 s
  PASS  goals        8 of 8 items passed
  SIGNOFF PASS echo_canceller_eco: 30 passed; not applicable: rebuilt, levels, faults, record

===================================  ===============  ===============
Figure (sign-off)                    Base             ECO
===================================  ===============  ===============
setup, func at ss_100C_1v60          +0.114 ns        +0.168 ns
setup, scan_shift at ss_100C_1v60    +0.931 ns        +1.342 ns
hold at ff_n40C_1v95                 +0.076 ns        +0.056 ns
clock skew                           0.355 ns         0.353 ns
clock slew                           105 ps           106 ps
max transition (limit)               met (1.5 ns)     met (1.0 ns), electrical 19 of 19
mean core_clk arrival at ss          5.147 ns         5.151 ns
instances touched                    -                1,030 (439 added, 500 resized, 91 moved)
hold buffers, share of cell area     -                841 cells, 0.391% (ECO report)
power                                306.9 mW         307.0 mW
IR drop                              0.06%            0.06%
===================================  ===============  ===============

The worst scan_shift path is still the reset input's path to the core state synchronizer, now through
``chain_bypass23571``, and the worst func path is the port path from ``ref_valid`` to
``u_frac_interp.input_data[3]``, as in the base. Both goals of no setup loss are met, and the revision is
signed off.

.. image:: images/eco_changes.png
   :alt: the cells that the ECO added (red), resized (blue) and moved (green), over the die and the SRAMs
