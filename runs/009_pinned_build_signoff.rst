Sign-off of the pinned build
============================

Every build of the layout now runs at 8 threads, CI's included (commit fe7ac68), where CI used to build at 4
and ``make final`` at 6. The placer and the routers give another layout at another thread count, so CI had
checked a layout that was never signed off. The limits now also hold the outline fixed at RTL freeze as a goal
on the die area.

``make final`` at 8 threads on 8 pinned cores rebuilt the flow from synthesis (synthesis 20 s, floorplan 1 s,
placement 22 s, clock tree 128 s, routing 97 s, GDS 14 s). Its final DEF has the same SHA-256 (3ed27370...)
as the 6-thread layout of runs 005 to 007, so the thread count of 6 and 8 gives one layout here. The layout
picture is therefore the one of run 005. The flow was built twice more from synthesis after later commits
changed the stages' inputs (the kit's RC rules by corner in 033f4dc, a settings comment in 4b6c798), each time
with the same final DEF.

The CI sequence (``.ci/run`` on a fresh clone of commit 083d339, empty HOME, 8 pinned cores) passed all 14
steps in 1,046 s and built a final DEF with the same SHA-256, so CI now checks the layout that is signed off.

``signoff run signoff/echo_canceller.toml -j 6 --record`` ran on it in 44 minutes. ``runs/signoff.csv``
came out unchanged, since every figure equals that of run 005.

::

  PASS  slack        48 of 48 items passed, 369 s
  PASS  clocks       16 of 16 items passed, 672 s
  PASS  rtl          7 of 7 items passed, 1462 s
  PASS  lvs          10 of 10 items passed, 1604 s
  PASS  drc          3 of 3 items passed, 2650 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS echo_canceller: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals include the outline: ``die_area_um2`` 6.1484e+06 against the window 6,148,300 to 6,148,400 um2.

Slack by corner
---------------

The flow's figures come from the routed report of the same layout (``reports/route_slack.rpt``), with the
slow scenes on the maximum extraction and the fast scenes on the minimum one. The flow does not time the
typical corner. Sign-off's setup column is the worst of setup and recovery, its hold column the worst of
hold and removal.

============  ==========  ==========  =========  ==============  =============
Corner        Mode        Flow setup  Flow hold  Sign-off setup  Sign-off hold
============  ==========  ==========  =========  ==============  =============
ss_100C_1v60  func        +0.09       +0.43      +0.291          +0.388
ss_100C_1v60  scan_shift  +1.74       +0.31      +1.743          +0.301
tt_025C_1v80  func        not timed   not timed  +2.489          +0.153
tt_025C_1v80  scan_shift  not timed   not timed  +5.474          +0.153
ff_n40C_1v95  func        +3.09       +0.07      +3.100          +0.064
ff_n40C_1v95  scan_shift  +7.06       +0.07      +7.025          +0.064
============  ==========  ==========  =========  ==============  =============

The flow's maximum extraction holds 1,086 pF of wire against sign-off's 990 pF at the slow corner, so the
flow reads func setup 0.3 ns worse there (0.091 against 0.405 ns on the same path into
``stage2_gain[5]``). At the fast corner the flow reads hold 6 ps better than sign-off.

Worst paths
-----------

From sign-off's reports ``timing/func/ss_100C_1v60/setup.rpt`` and ``timing/func/ff_n40C_1v95/hold.rpt``.

1. +0.291 ns, recovery: ``core_rst_n`` to ``u_core_reset_sync.reset_stage2_reg/RESET_B``, under the 9.042 ns
   max delay of the reset input. The synchronizer sits in the center at x = 2,609 um, so the path is a chain
   of about 50 buffers (``buf_6`` to ``buf_16``) along the center band, 9.18 ns of data arrival.
2. +0.291 ns, recovery: the same chain into ``u_core_reset_sync.reset_stage1_reg/RESET_B``.
3. +0.372 ns, setup: ``gen_correlator[3].u_correlator.digits_i[2][0]`` to ``partial_sum_i[12]`` of the same
   correlator, both behind the search clock gate. Clock-to-output 1.00 ns, an inverter and a nand2 with
   fanouts of 12 and 10 (1.02 ns), o22ai and xor2 (0.92 ns), then three full adders and a maj3 of the
   partial-product tree (4.39 ns) and an xor2, against 0.65 ns of library setup.

Hold, +0.064 ns at ff: ``rx_data[3]`` to ``u_residual_combiner.rx_sample[3]``, the port input register. The
input delay counts from the reference register ``gen_correlator[5].u_correlator.ring_stage[1][7]`` at
1.516 ns, and the data passes only the input buffer ``input7796`` (``buf_2``, 0.19 ns).

The project's own scripts
-------------------------

On the same layout, with each corner's extraction: ``make clock-report`` passed at all three corners.

============  ======================  ========  =============
Corner        core_clk insertion      Skew      apb_clk skew
============  ======================  ========  =============
ss_100C_1v60  4.235 to 4.516 ns       0.281 ns  0.006 ns
tt_025C_1v80  2.338 to 2.503 ns       0.166 ns  0.004 ns
ff_n40C_1v95  1.547 to 1.678 ns       0.131 ns  0.003 ns
============  ======================  ========  =============

``make scan-shift-sim`` shifted all nine chains with no wrong bit. ``make eco-room`` found no hold
endpoint under zero at 60 ps of hold uncertainty (worst +0.039 ns, scan_shift at ff) and 66 pins over
1.0 ns of transition in scan_shift at ss.

Cells: 95,489 placed standard cells without taps, fill and decap (85,719 synthesized), of 281,078 placed
instances with 32,885 taps, 43,107 fill cells, 109,585 decap cells and the 12 SRAMs.

Not done in this run
--------------------

The clock tree is still the tree builder's, built from the clock ports with a bound on skew. Global routing
still ends 50 tracks over the adjusted capacity on 43 gcell edges, all with free tracks (the route log of
this build), and stays in ``signoff/pending``. The extended-temperature ECO was not signed off again on this
base. Since it reads the maximum extraction at the slow corner, the ECO now touches 980 instances by its own
count (464 added, 516 resized), against 796 by the same count in run 008.
