Release 1.2
===========

Run 019's gated base met the power goal but lost scan_shift setup against release 1.1 (+0.863 ns against
+1.200 ns). That path runs from the reset port ``core_rst_n`` to the first stage of the APB slave's
core-state synchronizer, a register's data input that the reset trees had taken in as one of their loads.
The reset trees now leave such a data input on the root net (commit c5fbc32). On the same RTL the flow's
layout read, in sign-off's timing, electrical and clock checks, func setup at ss +0.798 ns and scan_shift
+1.648 ns, and the ECO on it frozen 8 of 8 with setup +0.857 ns and hold +0.081 ns. A first release run of
commit f480117, run 019's layout, had ended when the build disk filled during its DRC, with every other
base check passed; it is not counted.

``make signoff`` then ran from a fresh clone of commit cfcd0c8, with an empty build folder and an empty HOME,
at the pinned 8 threads, from 17:08 to 18:40 (UTC). It built the base from synthesis to the same final DEF
as the trial layout (SHA-256 cecaebda...), signed it off, ran the project's own scripts on it, built the ECO
(final DEF dfecbda3...), ran the ECO's scripts and signed it off. Both sign-offs ended SIGNOFF PASS, 29 checks passed on the base and 30 on the ECO,
and the run's last step, which requires SIGNOFF PASS of both, ended ``make`` without error. Every script of
the project's own passed: the scan shift of both final netlists (9 of 9 chains each), the clock and reset
reports, the floorplan and scan check, the views and their checks for both revisions, the four-state run, the
realignment bench in both simulators, both equivalence proofs with the self-test, the frozen check and the
ECO's setup check, each with its self-test. DRC, the longest check, ended 2,237 s into the base's sign-off and
2,286 s into the ECO's. ``runs/signoff.csv`` holds
both sign-offs' figures.

.. image:: images/run020_route.png
   :alt: routed layout of release 1.2

Against release 1.1
-------------------

Insertion, skew and the worst enable check come from ``make clock-report`` (base), flops by type from
``scripts/power_breakdown.py`` on each base sign-off (``runs/data/power_breakdown_release_1_2.txt``), the
rest from the sign-offs of this run and of run 016.

================================  =======================  ===============================
Figure                            Release 1.1 (run 016)    Release 1.2 (this run)
================================  =======================  ===============================
Power, base and ECO               300.10, 300.19 mW        290.85, 290.92 mW
Clock power                       48.62 mW                 46.83 mW
Register power                    90.42 mW                 82.51 mW
Logic power                       14.03 mW                 14.49 mW
Clock gates                       1                        22
Registers behind a unit gate      -                        1,465 (7.92 mW in 1.1, 0.24 mW)
Enable flops, reset flops with    6,416, 2,936, 3,862,     5,488, 2,400, 4,398,
enable, reset flops, plain flops  8,223                    9,151
Placed cells, cell area           95,432, 1.2007 mm2       96,763, 1.1966 mm2
Insertion at ss (clock report)    4.713 to 5.123 ns        4.786 to 5.233 ns
Insertion at tt                   2.587 to 2.814 ns        2.636 to 2.888 ns
Insertion at ff                   1.690 to 1.849 ns        1.701 to 1.902 ns
Skew at ss, tt, ff                0.410, 0.227, 0.158 ns   0.447, 0.252, 0.201 ns
Skew (sign-off)                   0.358 ns                 0.388 ns
Setup at ss, func, scan_shift     +0.703, +1.200 ns        +0.798, +1.648 ns
Hold at ff                        +0.085 ns                +0.102 ns
Worst enable check at ss          +1.598 ns (search gate)  +1.279 ns (FIFO entry 2)
Global-route overflow             51 tracks, 50 edges      115 tracks, 105 edges
ECO setup, func, scan_shift       +0.715, +1.233 ns        +0.857, +1.649 ns
ECO hold, instances touched       +0.064 ns, 1,218         +0.081 ns, 1,040
Sign-off, base and ECO            OPEN, OPEN               PASS, PASS
================================  =======================  ===============================

Worst paths at ss, base::

    +0.798  gen_cluster[1].u_cluster.stage2_gain_triple[11]  ->  stage3_real[0][20]        (func)
    +0.858  gen_cluster[0].u_cluster.pass_error_q[7]         ->  stage1_imag[0][10]        (func)
    +1.648  core_rst_n (port)  ->  u_apb_regs.u_core_state_sync.sync_stage1_reg           (scan_shift)
    +0.102  u_response_cdc.payload_q[25]  ->  u_cluster_placer.placer_busy              (hold, ff)

The ECO's change map:

.. image:: images/run020_eco_changes.png
   :alt: the cells that the ECO added (red) and resized (blue)

The power goal is met on both revisions. Three targets of the release are not: ``core_clk`` insertion at ss
reaches 5.233 ns, 0.11 ns later than release 1.1's 5.123 ns (the search branch's east node, the balance
target, came at 4.970 ns in the first round against 4.870 ns in run 014), clock power stays above its aim of
43.95 mW, and global routing ends 115 tracks over the adjusted capacity, with detailed routing clean. Each
stays in ``signoff/pending``. The reset report gives 11 buffers on the deepest reset path (9 in release 1.1),
with recovery at ss +3.655 ns and removal at ff +0.299 ns. Capture mode with the clock gates is neither timed
nor simulated, and no proof compares the gated RTL with release 1.1's (run 018).
