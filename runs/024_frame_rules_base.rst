Base from the mended RTL
========================

The RTL change of the specification's section RTL freeze (the fourth): configuration taken at frame starts
in the tap clusters, the gain and the delay tracker, and the delay line's queue and owed count kept exact
through runs of cut frames (commits e8e9742, d24df2b, c765e48 and cca7847, with the assertion
``queue_room_check`` of fe78cfb). The flow ran from synthesis to the final GDS on the main checkout at 8
threads, first with the flow scripts of release 1.3 and then with the clock balance's step mended (below),
and sign-off ran only the checks that decide the ECO's goals
and the RTL's function: ``--only slack,electrical`` on the base, ``--only lock,design,bench,coverage,mutants``
on the RTL, and ``--only slack,electrical,frozen,goals`` on the ECO built on this base.

Before the change, six of the seven new runs of the realignment bench failed on the RTL of release 1.3
(testbench README, section Runs of the frame rules), each on a residual: threshold-change at sample 62,
gain-change at 212, track-change at 419 (and a PHASE read), cut-chains at 406, cut-runs at 426 and
strobe-burst at 448. cluster-change passed, since cluster configuration was already taken at the frame
start. After it all seven pass, with realign, its self-test, the random starts and the locked testbench's
ten runs (16.000 cycles a sample, residual latency 2 cycles, adaptation delay 1 sample). A copy of the RTL
with the feed queue cut back to four entries failed cut-chains on ``queue_room_check`` at 76,979 ns.

The synthesis log counts 85,428 cells in place of 85,325, with 21,744 registers in place of 21,437. The other
configuration consumers were read against the specifications: cluster enable and offset were already taken
at the frame start in the window control, SEARCH_LENGTH is taken with the start command, and PLACER_THRESHOLD
is read at the end of each placer pass, which the Interface specification leaves free.

The first layout of the mended RTL (commit fe78cfb, the flow of release 1.3) passed sign-off's slack and
electrical checks, but ``make clock-report`` failed it: ``core_clk`` insertion at ss ran from 4.622 to 5.284
ns, a skew of 0.662 ns against the specification's 0.6. The clock balance had overshot. Its first round
took the latest tap, 4.950 ns, as the target and gave each early tap one delay buffer for every 0.2 ns that
it lacked, but a buffer legalized beside its cell adds about 0.3 ns at ss, so the second round read the taps
at 5.047 to 11.628 ns, the third took buffers out again, and the last ended them at 4.639 to 5.288 ns. The
layout was built again on the same placement three ways, each judged by the routed clock report at ss:

===========================  ===================  ========  ===================  ==============
Balance                      Insertion at ss      Skew      Overflow (flow)      Setup (flow)
===========================  ===================  ========  ===================  ==============
step 0.2 ns, 4 rounds        4.622 to 5.284 ns    0.662 ns  44 tracks, 40 edges  +0.500 ns
step 0.2 ns, 6 rounds        4.830 to 5.263 ns    0.433 ns  82 tracks, 74 edges  +0.495 ns
step 0.3 ns, 4 rounds        4.700 to 5.184 ns    0.485 ns  48 tracks, 44 edges  +0.474 ns
step 0.3 ns, 6 rounds        4.699 to 5.203 ns    0.503 ns  58 tracks, 55 edges  +0.451 ns
===========================  ===================  ========  ===================  ==============

At 0.3 ns a step the rounds converge (4.125 to 4.848, 4.561 to 5.045, then 4.728 to 5.056 ns), so that step
was kept with four rounds (commit fce38d7). It ends the latest pin 0.08 ns earlier than six rounds at 0.2,
whose last rounds mend an overshoot rather than avoid it. On that layout sign-off's slack and electrical
checks passed again, and the clock report, the spare report, the floorplan and scan check, the scan shift of
all nine chains (2,704 flops in each core chain) and the reset report passed.

=================================  =====================  =====================  =====================
Figure (sign-off unless named)     Release 1.3 (run 023)  First layout           Kept layout
=================================  =====================  =====================  =====================
Setup at ss, func                  +0.808 ns              +0.710 ns              +0.712 ns
Setup at ss, scan_shift            +1.740 ns              +1.419 ns              +1.423 ns
Hold at ff                         +0.099 ns              +0.084 ns              +0.084 ns
Electrical                         19 of 19               19 of 19               19 of 19
``core_clk`` skew at ss (report)   0.437 ns               0.662 ns               0.485 ns
Routed setup, flow                 +0.629 ns              +0.500 ns              +0.474 ns
Global-route overflow, flow        138 tracks, 129 edges  44 tracks, 40 edges    48 tracks, 44 edges
ECO setup at ss, func, scan_shift  +0.823, +1.749 ns      +0.752, +1.460 ns      +0.792, +1.438 ns
ECO hold at ff                     +0.035 ns              +0.063 ns              +0.002 ns
ECO instances touched              1,538                  2,112                  1,806
=================================  =====================  =====================  =====================

The mutants check passed with two survivors, both argued in the testbench README (the tracker's
``magnitude_valid`` stuck at 1, and ``drain_local_start`` inverted in correlator 1). The lock check of this
run failed on the limits of the 122.88 MHz speed grade, which were missing from ``signoff/`` and were then
copied in unchanged (commit fcb9ebd); ``signoff lock`` then passed.

Worst paths at ss on the kept layout::

    func        +0.712  gen_cluster[0] stage2_gain_triple[5]     ->  stage3_real[1][8]
    func        +0.739  gen_correlator[5] magnitude_q[2]         ->  square_sum_held[16]
    func        +0.753  gen_correlator[7] digits_q[3][0]         ->  partial_sum_q[14]
    scan_shift  +1.423  core_rst_n (port)                        ->  u_apb_regs.u_core_state_sync.sync_stage1_reg

The worst func path is in the tap clusters' update multiplier, whose logic did not change, and the
correlators' paths follow within 0.05 ns. The ECO's setup goals became the kept layout's figures (func
+0.712238 ns, scan_shift +1.423231 ns).

The ECO of release 1.3 met its goals on the first layout, but on the kept layout it stopped with three pins
over the stepping's transition limit, and func setup in the flow 0.28 ns below its start. Its routed rounds
went from +0.070 to +0.628, +0.201, +0.228 and +0.189 ns against a start of +0.474 ns: each round sized the
paths that the last had slowed, and routing their nets again slowed others. One of them fed the map banks'
``din0`` pins, a long net whose slew repair added a ``bufbuf_8`` and two ``buf_4`` and took 1.1 ns from its
path. With eight routed rounds in place of four (commit 62373f3) the rounds went on to +0.628, +0.612, +0.615
and +0.589 ns, and the ECO ended with no pin over the limit and five endpoints within 20 ps of their start.
Sign-off's frozen, electrical and slack checks then passed on it (func +0.792 ns, scan_shift +1.438 ns, both
over the goals, hold +0.002 ns, 1,806 instances touched). The same ECO with four rounds met its start on the
layouts of six balance rounds at 0.2 and at 0.3 ns, which were not kept.

The ECO's hold at ff is thin. Its worst path, ``u_frac_interp.interp_sample[7]`` to
``u_power_est.square_sum[1][20]``, reads +0.002 ns at sign-off where the ECO's own timing read the worst
hold at +0.043 ns, and the next path reads +0.064 ns.

.. image:: images/run024_route.png
   :alt: the routed base layout built from the mended RTL

Not run here: the other sign-off checks of either revision, the clock, reset, spare and scan reports, the
hand-off views and equivalence. The release run that follows runs them all.
