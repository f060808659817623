ECO endpoint guard, and two more power attempts
===============================================

Run 014 left the extended-temperature ECO on the new base with func setup at ss +0.657 ns in sign-off's
timing check, against the base's +0.703 ns, which is the ECO's goal. This run changed the ECO's routed setup
rounds (commit 2aa8a64), rebuilt the ECO on run 014's base (final DEF SHA-256 967e925d...) at the pinned 8
threads, and ran sign-off's timing, frozen and goals checks on it. It also tried two more ways to the power
goal on run 014's netlist, neither kept. The whole sign-off of both revisions is left to the release 1.1 run.

.. image:: images/run015_eco_changes.png
   :alt: cells that the ECO added (red), resized (blue) and moved (green) on run 014's base

Cause
-----

The ECO's guards judge a mode by its worst path as the flow's timer ranks paths, and sign-off ranks them
otherwise. On run 014's base the flow read the worst func path at ss 0.255 ns below sign-off (+0.4478
against +0.703 ns). The ECO's slew repair put ``load_slew15495`` (``buf_1``, 0.59 ns at ss) between
``u_search_ctrl.search_busy``'s inverter and an ``inv_12``, and the path to
``u_search_ctrl.schedule_base[12]`` fell from +1.018 to +0.498 ns in the flow's extraction. That stayed above
the mode's worst (+0.4925 ns), so no guard saw it, but sign-off read it 0.16 ns better than the flow, not
0.255, and it became the worst path at +0.657 ns.

What changed
------------

``flow/eco.tcl`` records, at the start, the setup slack of every endpoint within 1.5 ns of its mode's worst
(4,331 in func, 1 in scan_shift). In each routed round an endpoint within 0.3 ns of the mode's start worst
that fell below its own start slack, or below that reach where it started above it, is a losing endpoint.
The cells on its path that the ECO added or resized are sized up one step at a time, from the path's start
on, while the endpoint's slack rises, until it reaches its target. A first form of the same guard held every
other cell and net and called the repair with the reach as margin; that sized nothing, since the repair
works on the worst endpoint and takes its changes back where that endpoint does not improve.

In the ECO's log, round 1 found 76 losing func endpoints and made 19 sizing steps, round 2 found 5 (among
them ``schedule_base[12]`` at +0.4966 ns) and made 7, which took ``schedule_base[12]`` to +0.7204 ns; round 3
left 2 endpoints within 0.05 ns of the reach, and the ECO ends after two repair rounds.

Figures
-------

``reports/eco_changes.txt`` (flow extraction, ECO final DEF SHA-256 fcca6992...), against run 014's ECO:

==============================  ==========  ============  ============
Figure                          Start       Run 014       This run
==============================  ==========  ============  ============
``setup_func_slow``             +0.4478     +0.4925       +0.4916
``setup_scan_shift_slow``       +1.2328     +1.2694       +1.2698
``hold_func_fast``              +0.0664     +0.0662       +0.0662
instances touched               -           1,099         1,101
hold buffers, share of area     -           415, 0.171%   415, 0.171%
==============================  ==========  ============  ============

``signoff run signoff/echo_canceller_eco.toml --only timing,frozen,goals`` on this ECO::

  PASS  frozen       8 of 8 items passed, 219 s
  PASS  parasitics   3 of 3 items passed, 271 s
  PASS  electrical   19 of 19 items passed, 271 s
  PASS  slack        48 of 48 items passed, 277 s
  PASS  corners      12 of 12 items passed, 280 s
  PASS  exceptions   3 of 3 items passed, 529 s
  PASS  constrained  19 of 19 items passed, 529 s
  PASS  clocks       16 of 16 items passed, 530 s
  PASS  sdc          23 of 23 items passed, 530 s
  instances_touched pass 1218 (at most 3000)
  setup_slack_func_ss_100C_1v60_ns pass 0.71533 (at least 0.70303)
  setup_slack_scan_shift_ss_100C_1v60_ns pass 1.2329 (at least 1.2004)

The goals check itself ended in error there, since a run limited to these groups measures neither the
bench's figures, die area nor power; only the three goals above were judged. Worst paths at ss: func
``gen_cluster[1].u_cluster.stage2_code_real[7][1]`` to ``stage3_real[0][15]``, +0.7153 ns, the base's
worst pair of run 014; scan_shift ``core_rst_n`` to ``u_apb_regs.u_core_state_sync.sync_stage1_reg``,
+1.2329 ns. Hold at ff: ``apb_pwdata[15]`` to ``u_access_cdc.payload_q[15]``, +0.0644 ns.

``make eco-clock-report`` on this ECO: ``core_clk`` insertion 4.707 to 5.108 ns at ss (mean 4.919, skew
0.401), 2.583 to 2.804 ns at tt (0.221) and 1.688 to 1.844 ns at ff (0.155), within the 0.6 ns skew limit
and the 1.0 ns slew limit at all three corners. ``make views views-check`` on run 014's base and ``make
eco-views eco-views-check`` on this ECO passed (12 views each, 181 signal ports). The flat SDCs' reference
registers at ss are ``u_power_est.short_sum[5]`` (``core_clk``) and ``u_apb_regs.prdata_q[7]``
(``apb_clk``) on the base, ``gen_cluster[1].u_cluster.tap_ring[8][34]`` and ``u_access_cdc.payload_q[12]``
on the ECO.

Power attempts, not kept
------------------------

Both were judged before detailed routing and are listed in the power goal's pending row.

- Inverters for the tree builder's trees: each tree below a spine node got a ``clkinv_16`` for its root and
  an inverter for each of its leaves, so that every sink sees two inversions, sized from ``clkinv_4`` up
  while a sink read more slew at ss than the tree builder's aim. On run 014's placement the flow's tt
  estimate of clock power at the clock tree stage was 39.7 mW against 39.8 mW: internal power fell by
  7.7 mW and switching power rose by 7.6 mW, since 777 of the 1,422 leaves needed ``clkinv_8`` or
  ``clkinv_16``, whose input capacitance (20 and 38 fF) is that of the output stage inside the buffer
  they replace. The balance, which assumes 0.2 ns a delay buffer, also no longer converged (node means
  5.14 to 7.33 ns after four rounds).
- Setup repair limited to the cells of failing paths (the repair's ``-few_cells``): the flow's repairs
  resize 8,703, 6,153 and 3,862 cells upward at placement, clock tree and global route, most on paths that
  met. Without that, run 014's netlist routed with 0.45% less cell area, 1.1 mW less in the flow's tt
  estimate with sign-off's activity on the registers, SRAM outputs and ports, and func setup at ss of
  -0.117 ns against +0.448 ns in the flow's extraction.

On run 014's sign-off extraction at tt, the clock's 48.62 mW come from about 25.1 pF of wire on the 1,422
leaf nets, 20.3 pF on the 378 nets above them, the 21,457 register and SRAM clock pins, and the buffers'
internal power.

Hand-off models and the input drive
-----------------------------------

The models were written once more with the inputs' driving cell left out of the constraints (tt, run 014's
base): the Liberty file was identical to the one written with it, so the models keep the constraints as
they are.
