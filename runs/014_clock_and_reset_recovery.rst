Clock and reset distribution recovery
=====================================

Release 1.0 (commit ff89f5b, run 013) signed off both revisions, but its designed clock structure was later,
larger and drew more power than the tree builder's own tree of run 009, and its reset distribution ran
through chains of up to 50 buffers. This run rebuilt the base revision with designed reset trees and a new
clock structure, and ran its whole sign-off and the project's own scripts on it. The extended-temperature
ECO was rebuilt on the new base and checked by the project's own scripts and by sign-off's timing, frozen
and goals checks only. Release 1.1, one ``make signoff`` from a fresh clone, was not run.

The flow ran at the pinned 8 threads from synthesis to the final layout (final DEF SHA-256 967e925d...);
``signoff run signoff/echo_canceller.toml --record`` ran on that layout in 57 minutes. While it ran, ``make
eco`` rebuilt the base from the scripts of commit 4766dac, whose comments had changed, to the same final
DEF. ``runs/signoff.csv`` holds the sign-off's figures (base rows only; the ECO rows remain release 1.0's).

.. image:: images/run014_route.png
   :alt: routed layout of run 014

What changed
------------

Reset distribution (``flow/reset_trees.tcl``, specification section Reset distribution). Every net that
reaches a reset or set pin is traced back through plain buffers to its root, the buffers below the root are
taken out, each unit's reset stage is moved to the middle of its loads, and a tree is built from the loads'
places: ``buf_8`` leaves of at most 16 loads within 150 um, ``buf_16`` levels of at most 8 within 600 um, a
``buf_16`` beside the root and ``buf_16`` repeaters toward far top-level buffers. The trees' nets and cells
keep a dont_touch mark through the flow's repairs. Three steps were needed, each seen by tracing the reset
nets of the placed layout (a scratch script, not committed; ``scripts/reset_report.tcl`` traces the same way
on the routed layout):

1. Built alone, the trees were taken apart by the repairs, and the chains came back (up to 34 buffers deep).
2. With the mark, a unit's root net still became a chain of 16 buffers: the reset stage of
   ``u_power_est`` stood 2.1 mm from most of its loads. The stages now move to their loads, and far
   top-level buffers get repeaters of their own.
3. The root net, a ``mux2_1`` driving several hundred micrometres, was chained again by the repairs: the root
   now drives one ``buf_16`` beside it.

With ``buf_4`` leaves and ``buf_8`` levels, the scan_shift recovery path from ``core_rst_n`` through the core
reset's tree and a unit's tree took 9.2 ns and became that mode's worst path at sign-off (+0.526 ns, against
+0.931 ns in release 1.0); the stronger cells took it away. With levels of 900 um, two leaf buffers of the
core reset's tree saw 1.04 ns of slew at ss in the ECO, over the stepping's 1.0 ns; the span is now 600 um.

Clock structure (``flow/clock_structure.tcl``, ``flow/clock_balance.tcl``, specification section Clock
structure):

- The search clock gate's branch has a buffer of its own at the middle, so that the trunk repeater drives
  only the spine's first pair and that buffer (0.42 pF and 0.81 ns in release 1.0).
- Structure cells are ``buf_16``, 0.06 ns faster per stage than ``clkbuf_16`` at the slow corner.
- The tree builder builds one tree below each of the twelve spine nodes, with leaf clusters of at most 48
  sinks within 120 um and a slew aim of 0.22 ns at ss, in place of taps per unit group at the node with
  leaf clusters of 20 within 60 um. SRAM clock pins are sinks of the node nearest to them.
- The balance holds its target at the first round's latest node (it crept up by 0.4 ns over four rounds
  when taken afresh), places each delay at the highest structure cell whose nodes are all early, and takes a
  delay out where a node went past the target. 18 delay buffers remain, against 311.

The ECO (``flow/eco.tcl``) clears the base's dont_touch marks on cells, so that it may size the reset
trees' buffers, and keeps them on the trees' nets; its chain bypass leaves a reset tree's net alone; a
filler comes back only where no cell stands (a filler was placed over a cell in a routed round,
DPL-0033); and its routed rounds also repair nets over the stepping's transition limit (an antenna diode's net
behind a repair buffer read 1.78 ns once routed).

Before and after
----------------

Insertion and skew by corner come from ``make clock-report``, the reset figures from ``make
reset-report`` (the flow's routed extraction; for release 1.0, the same script on that layout), clock cells
are the cells that drive a clock net, the clock gate not counted (counted from each final DEF by a scratch
script, not committed), and the rest from sign-off.

====================================  =======================  =======================
Figure                                Release 1.0 (run 013)    Run 014
====================================  =======================  =======================
Insertion at ss                       5.129 to 5.501 ns        4.713 to 5.123 ns
Insertion at tt                       2.816 to 3.002 ns        2.587 to 2.814 ns
Insertion at ff                       1.848 to 1.973 ns        1.690 to 1.849 ns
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
Reset tree buffers                    chains of the repairs    1,205
Global-route overflow                 77 tracks, 72 edges      51 tracks, 50 edges
====================================  =======================  =======================

Base revision sign-off
----------------------

::

  PASS  slack        48 of 48 items passed
  PASS  clocks       16 of 16 items passed
  PASS  power        4 of 4 items passed
  PASS  lvs          10 of 10 items passed, 1688 s
  PASS  drc          3 of 3 items passed, 3060 s
        fail power_mw: 300.1 (at most 295) [open: ...]
  SIGNOFF OPEN echo_canceller (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt,
  levels, faults, record

Every check passed but the power goal, which stands in ``signoff/pending``: setup at ss +0.703 ns (func) and
+1.200 ns (scan_shift), hold at ff +0.085 ns, skew 0.358 ns, port skew 0.166 ns, register clock slew 126 ps
at tt, IR drop 0.06%, 95,432 placed cells and 1.2007 mm2 of cell area. Of the 300.1 mW, the clock takes
48.62 mW, of which the 1,422 leaf buffers (with the register clock pins they drive) take 32.79 mW. The
project's own scripts on the same layout:

===============================  ==========================================================================
Check                            Result
===============================  ==========================================================================
``make check-flow-results``      placed setup +0.938 ns, routed setup +0.448 ns and hold +0.086 ns, no
                                 unrouted net, no router DRC violation
``make clock-report``            figures above, every slew within its limit; ``apb_clk`` skew 0.007 ns
``make reset-report``            32 roots, deepest 9 buffers, worst recovery +4.086 ns at ss, worst
                                 removal +0.283 ns at ff
``make check-floorplan``         every check passes
``make scan-shift-sim``          9 of 9 chains shift with no wrong bit
===============================  ==========================================================================

Attempts
--------

Each structure was judged at the clock tree stage (``reports/cts_balance_round_*.rpt`` and the tree
builder's log), and with a clock power estimate at tt on the placed wires (not committed; the ratio of
sign-off's clock power to this estimate was 1.21 on release 1.0's layout). Where routed, the flow's figures
are given. Release 1.0's structure read 5.124 to 5.334 ns at the clock tree stage and 46.1 mW by that
estimate.

====================================================  ==================  ==========  ===================
Structure                                             Clock tree stage    Estimate    Routed or sign-off
====================================================  ==================  ==========  ===================
Taps of at most 500 sinks at their sinks' middle      5.370 to 5.575 ns   -           -
Taps of at most 700, ``buf_16``, hoisted balance      5.314 to 5.624 ns   48.3 mW     -
Trees below the nodes, default leaf clusters          5.055 to 5.342 ns   39.9 mW     -
Trees below the nodes, leaves of 32 within 90 um      4.762 to 5.037 ns   39.0 mW     routed: 0.489 ns skew,
                                                                                      220 tracks over
Leaves of 64 within 150 um                            4.858 to 5.324 ns   33.7 mW     -
Leaves of 48 within 120 um                            4.909 to 5.094 ns   36.0 mW     sign-off: 295.05 mW,
                                                                                      clock 43.43 mW, slew
                                                                                      190 ps at tt (fail)
Leaves of 48 within 120 um, slew aim 0.22 ns          4.856 to 5.054 ns   40.0 mW     sign-off (power,
                                                                                      clocks, slack):
                                                                                      300.0 mW, clock
                                                                                      48.76 mW
====================================================  ==================  ==========  ===================

With taps, the spine nodes drove up to 18 taps (0.51 pF, 0.86 ns for one stage) and the tree builder put
a root buffer of its own under each tap, so the taps' inputs came at 3.0 to 3.8 ns. Below the nodes, the
trees take 1.4 to 2.3 ns. The first runs of the hoisted balance crept by 0.4 ns over the rounds: a node
whose subtree needed fewer delays than its parent wanted passed the parent's intent on to its children,
which then got one more each; the children now carry what was done.

The row with leaves of 48 within 120 um and no slew aim is the only one that met the clock power aim
(43.43 mW, below run 009's 43.95 mW) and came within 0.05 mW of the power goal, but 6,392 register clock
pins were over sign-off's 150 ps at tt. The slew aim that cures it adds 5.3 mW of clock power. Its whole
sign-off (with the first reset cells) failed only the clock slew and the power goal; DRC and LVS passed.
The layout with the stronger reset cells and 900 um levels passed every check of its sign-off up to LVS,
which was then stopped for the 600 um levels.

Worst paths
-----------

From sign-off's timing tables (``timing/MODE/CORNER/sta.tsv``) of the base revision:

1. Setup, func at ss, +0.703 ns: ``gen_cluster[1].u_cluster.stage2_code_real[7][1]`` to
   ``gen_cluster[1].u_cluster.stage3_real[0][15]``, inside a cluster's multiplier pipeline. Release 1.0's
   worst, the ``ref_valid`` input path (+0.114 ns), now has +0.750 ns; its budget counts from the reference
   register ``gen_correlator[4].u_correlator.ring_stage[11][24]``.
2. Setup, scan_shift at ss, +1.200 ns: ``core_rst_n`` to ``u_apb_regs.u_core_state_sync.sync_stage1_reg``,
   the same path as in release 1.0 (+0.931 ns), now through the core reset's tree.
3. Recovery, func at ss, +4.301 ns: ``u_map_ctrl_reset_stage.reset_hold_reg`` to the reset pins of
   ``u_map_ctrl.map_din``, where release 1.0 had +0.208 ns at the end of a 40-buffer chain.
4. Hold at ff, +0.085 ns: ``apb_pwdata[15]`` to ``u_access_cdc.payload_q[15]``, the APB input register, as in
   release 1.0 (+0.076 ns).

Extended-temperature revision on the new base
---------------------------------------------

``make eco eco-gds`` rebuilt the ECO on the new base at the pinned 8 threads; its final DEF (SHA-256
1be9c22b...) equals that of a scratch run of the same script. By the flow's extraction
(``eco_changes.txt``), func setup at ss went from +0.4478 to +0.4925 ns and scan_shift from +1.2328 to
+1.2694 ns, with 518 instances added, 580 resized and 1 moved (1,099 of at most 3,000) and 415 hold buffers
(0.171% of the cell area). The project's own checks of the ECO all passed:

===================================  =====================================================================
Check                                Result
===================================  =====================================================================
``make eco-equivalence``             EQUIVALENT, the routed ECO netlist against the RTL
``make eco-base-equivalence``        EQUIVALENT (strict, register by register) against the frozen base
                                     netlist; its self-test: both bad inputs failed
``make eco-frozen-check``            FROZEN PASS (supply wiring, special pins, 12 macros); self-test 7 of 7
``make eco-scan-shift-sim``          9 of 9 chains shift with no wrong bit
``make eco-clock-report``            insertion 4.707 to 5.108 ns at ss, skew 0.401, 0.222 and 0.156 ns at
                                     ss, tt and ff, every slew within the stepping's 1.0 ns
``make eco-setup-check``             no setup figure fell; its self-test failed each planted fault
===================================  =====================================================================

The ECO's goals were set from this run's base sign-off (func +0.703025, scan_shift +1.200409 ns).
``signoff run signoff/echo_canceller_eco.toml --only timing,frozen,goals`` then gave::

  PASS  frozen       8 of 8 items passed
  PASS  slack        48 of 48 items passed
  FAIL  goals        2 of 8 items passed
        fail setup_slack_func_ss_100C_1v60_ns: 0.65732 (at least 0.70303)
  SIGNOFF FAIL echo_canceller_eco (not signed off): 9 passed; failed: goals

The goals that this partial run cannot measure (power, the bench figures, die area) fail as unmeasured.
The func setup goal is missed by 46 ps on ``u_search_ctrl.search_busy`` to ``schedule_base[12]``, captured
behind the clock gate: the ECO's repair of the stepping's 1.0 ns transition limit put a ``buf_1``
(``load_slew15495``, 0.59 ns) between the register's inverter and its ``inv_12`` rebuffer. The ECO's own
guard judges setup on the flow's extraction, where the ECO ended 45 ps better than it started, so it did
not see the loss. Hold at ff read +0.064 ns, and 1,213 instances touched by sign-off's count.

One attempt followed and was not kept: with ``buf_1`` and ``clkbuf_1`` left out of the ECO's repairs, the
ECO (final DEF 0b8a6e2f...) ended at +0.4735 ns func setup by the flow's extraction, and sign-off's
timing, frozen and goals checks read +0.634 ns, the worst path moved to
``gen_correlator[3].u_correlator.digits_q[0][2]`` to ``partial_sum_i[12]``. The ECO of this run is the
one above.

Not done in this run
--------------------

- Release 1.1: one ``make signoff`` from a fresh clone with both revisions signed off in full.
- The ECO's whole sign-off on the new base, and its hand-off views.
- The power goal (at most 295 mW), clock power below 43.95 mW and insertion at ss of at most 4.5 ns are
  missed; ``signoff/pending`` gives the best figures, causes and attempts.
