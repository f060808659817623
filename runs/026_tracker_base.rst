Base from the delay tracker's mend
==================================

The RTL change of the specification's section RTL freeze (the fifth): the delay tracker counts the main
cluster's tap beats on cluster 0's stream, and a pass whose beats straddle a change of TRACK_CONTROL
completes no update (commit d14793c). The flow ran from synthesis to the final GDS on the main checkout at
8 threads with the flow scripts of release 1.4, and sign-off ran only the checks that decide the ECO's goals
and the RTL's function: ``--only slack`` on the base, ``--only lock,design,bench,coverage,mutants`` on the
RTL (``make function``), and ``--only slack,electrical`` on the ECO built on this base.

The new run of the realignment bench, main-return (testbench README, section Runs of the frame rules, commit
2b55968), failed on release 1.4's RTL: the PHASE read after its first episode gave 0x00d81320 where
0x00d7b490 was due, and the residuals differed from sample 204 on. A copy of that RTL with prints showed the
update of frame 234 made with err 64 (the model's 1,576) and a beat count of 10 left over from the pass of
the frame cut to 10 cycles. Once that update has moved the phase, every later read and residual of the run
differs, so on the faulty RTL the run shows the first episode only. Copies of the case with one episode each
failed for episodes 1 to 8 and 12 and passed for 9 to 11 (the returns after cuts of 3 and 6 cycles, and the
switch to cluster 1), where the passes that follow the realignment do not update and their streams had
ended the stale count before any update read it. With the change main-return passes, and so do realign, the seven other runs of
the frame rules, and the locked testbench's ten runs (16 cycles a sample, residual latency 2 cycles,
adaptation delay 1 sample). The mutants check caught 30 of 30 and 19 of 20, the survivor being
``drain_local_start`` in correlator 1, argued in the testbench README. A copy of the RTL without the
straddle rule also passes every run, which the testbench README lists.

The synthesis log counts 86,693 cells in place of 85,428 (release 1.4, run 025), with 21,750 registers in
place of 21,744 and 4,386,662 in place of 4,384,676 um2 of its area estimate. The delay tracker grew by 34
cells. The rest of the difference is spread over every unit (the correlators by -15 to +255 cells each),
where the mapping came out otherwise with the same logic.

Layout
------

======================================  =====================  =====================
Figure                                  Release 1.4 (run 025)  This layout
======================================  =====================  =====================
Routed setup, flow                      +0.474 ns              +0.546 ns
Routed hold, flow                       -                      +0.088 ns
Global-route overflow, flow             48 tracks, 44 edges    138 tracks, 130 edges
``core_clk`` insertion at ss (report)   4.700 to 5.184 ns      4.832 to 5.281 ns
``core_clk`` skew, ss / tt / ff         0.485 / 0.286 / 0.208  0.450 / 0.299 / 0.214 ns
Setup at ss, func (sign-off)            +0.712 ns              +0.729 ns
Setup at ss, scan_shift (sign-off)      +1.423 ns              +1.423 ns
Hold at ff (sign-off)                   +0.084 ns              +0.084 ns
======================================  =====================  =====================

Detailed routing ended with no violation, and the clock report, the spare report (44 channel registers up
to 279.2 um from a spare, every other within the 150 um bar) and the flow's result checks passed. The
overflow is back near release 1.3's (138 tracks on 129 edges), one to three tracks an edge with free tracks
on each, 42 of them in the center band at x = 2,400 to 2,600 um and 28 at x = 1,700 to 1,900 um. The
latest clock pin moved 0.1 ns later with the placement. Both stay open in the pending list.

Worst paths at ss (sign-off)::

    func        +0.729  u_frac_interp.inphase[1]                     ->  multiplicand[13]
    func        +0.770  gen_cluster[1] stage1_imag[2][2]             ->  stage2_code_imag[7][0]
    scan_shift  +1.423  core_rst_n (port)                            ->  u_apb_regs.u_core_state_sync.sync_stage1_reg

The ECO's setup goals became these figures (func +0.728781 ns, scan_shift +1.422842 ns).

ECO
---

The ECO of release 1.4 failed on this base. Its first repair and routing left func at ss in the flow at
+0.235 ns against +0.546 ns at the start, as before, but the eight routed rounds then lost more: +0.465,
+0.255, +0.375, +0.287, +0.223, +0.186 and +0.187 ns. The worst path ended at
``gen_cluster[1].u_cluster.stage2_code_imag[7][0]``, which had started at +0.720 ns. Its cells had been
sized up round after round, and the legalizer, with every other cell locked and the region full, had put
them far from their sites (``_18337_`` 49 um, ``_15826_`` 36 um, ``_20318_`` 38 um). Their rerouted nets
grew with it, in the max-RC extraction:

==========================================  ===========  ===========
Net on the worst path                       Base         After ECO
==========================================  ===========  ===========
``gen_cluster[1].u_cluster._04704_``        2.3 fF       12.6 fF
``gen_cluster[1].u_cluster._07782_``        1.9 fF       14.4 fF
``gen_cluster[1].u_cluster._09974_``        4.8 fF       28.3 fF
``gen_cluster[1].u_cluster._10930_``        0.3 fF       5.2 fF
==========================================  ===========  ===========

Each round sized against the old wires, so the moves were not seen until routing, and the next round sized
more. Commit 0cef88b changes two things in the routed rounds. A cell is compared with its place at the
round's start, so that what earlier rounds placed stays locked. After legalization every resize that moved
more than 10 um is given back its old master, orientation and site, and the rest are legalized again. On
the same base the rounds then went +0.465, +0.497, +0.534 and +0.570 ns and stayed there, with 8 to 14
resizes taken back a round:

======================================  =====================  =====================
Figure                                  ECO of release 1.4     With resizes held
======================================  =====================  =====================
Func setup at ss, flow                  +0.187 ns              +0.570 ns
Scan_shift setup at ss, flow            +1.568 ns              +1.568 ns
Hold at ff, flow                        +0.068 ns              +0.068 ns
Instances touched, flow                 1,621                  1,508
Pins over the transition limit          0                      0
Func setup at ss, sign-off              -                      +0.742 ns
Scan_shift setup at ss, sign-off        -                      +1.537 ns
Hold at ff, sign-off                    -                      +0.065 ns
Electrical (sign-off)                   -                      19 of 19
======================================  =====================  =====================

Both setup figures are over the goals at sign-off. Fifteen func endpoints end below their own start in the
flow; the goals bind each mode's worst slack.

.. image:: images/run026_route.png
   :alt: the routed base layout built from the mended delay tracker

Not run here: the other sign-off checks of either revision, the reset and scan reports, the hand-off views
and equivalence. The release run that follows runs them all.
