ECO on the pinned base, with each corner's extraction
=====================================================

The ECO of ``flow/eco.tcl`` at commit 083d339 on the routed base database of run 009 (``make eco eco-gds
eco-frozen-check eco-base-equivalence`` at the pinned 8 threads, 4 minutes together). The ECO now reads
the base's maximum extraction at the slow corner and the minimum one at the fast corner, where run 008 read
one nominal extraction at both, and it writes its own three extractions. Then ``signoff run
signoff/echo_canceller_eco.toml -j 6 --record``, 44 minutes.

::

  PASS  frozen       8 of 8 items passed, 660 s
  PASS  slack        48 of 48 items passed, 438 s
  PASS  drc          3 of 3 items passed, 2623 s
  FAIL  goals        7 of 8 items passed, 0 s
        fail setup_slack_func_ss_100C_1v60_ns: 0.29008 (at least 0.29094)
  SIGNOFF FAIL echo_canceller_eco (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record

=====================================  ===============  ===============  ===============
Figure                                 Base (run 009)   ECO (run 008)    ECO (run 010)
=====================================  ===============  ===============  ===============
extraction the ECO reads               -                nominal          max / min
setup, func at ss_100C_1v60            +0.291 ns        +0.300 ns        +0.290 ns
setup, scan_shift at ss_100C_1v60      +1.743 ns        +1.800 ns        +1.781 ns
hold at ff_n40C_1v95, both modes       +0.064 ns        +0.035 ns        +0.046 ns
clock skew                             0.208 ns         0.214 ns         0.233 ns
cells added, resized, moved, removed   -                349, 442, 83, 0  463, 516, 85, 0
instances touched (goal <= 3,000)      -                874              1,064
hold buffers, share of cell area       243, 0.09%       243, 0.09%       243, 0.09%
=====================================  ===============  ===============  ===============

The one failing goal is the ECO's own: no setup loss at ss in func against the base. The worst func path
at ss is the recovery path from ``core_rst_n`` into ``u_core_reset_sync.reset_stage2_reg`` through the
chain of about 50 buffers along the center (run 009), which lost 0.86 ps, from +0.29094 to +0.29008 ns.
The worst register setup path is +0.339 ns. The ECO's repair gives every path the same margin, and among
its 516 resized cells are buffers of that chain's kind (``load_slew*``). The fix is to keep the cells of
the reset input's path unchanged in the ECO, or to give that path its own setup margin; it was not tried in
this run.

Everything else passed: the frozen table (ports, pins, pin order, outline, clock tree, logic, met5 and
via4), the ECO's own frozen-wiring check (``make eco-frozen-check``: VDD 60,275 and VSS 60,474 segments of
special wiring on every layer, 2 special pins and the 12 SRAMs' places and orientations unchanged), and the
proof of the ECO's routed netlist against the frozen base netlist (``make eco-base-equivalence``: exit 0, a
complete proof of all compare points with registers paired one to one and nothing resting on simulation,
kept as ``build/echo_canceller_eco/handoff/base_equivalence.txt``). Hold buffers are the cells whose names
hold repair gives (``hold`` and a number), counted by ``flow/eco.tcl``, not by sign-off. The run wrote the
ECO's figures to ``runs/signoff.csv`` in place of those of run 008.
