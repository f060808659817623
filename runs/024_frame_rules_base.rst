Base from the mended RTL
========================

The RTL change of the specification's section RTL freeze (the fourth): configuration taken at frame starts
in the tap clusters, the gain and the delay tracker, and the delay line's queue and owed count kept exact
through runs of cut frames (commits e8e9742, d24df2b, c765e48 and cca7847, with the assertion
``queue_room_check`` of fe78cfb). The flow ran from synthesis to the final GDS on the main checkout at 8
threads with the flow scripts of release 1.3, and sign-off ran only the checks that decide the ECO's goals
and the RTL's function: ``--only slack,electrical`` on the base, ``--only lock,design,bench,coverage,mutants``
on the RTL, and ``--only slack,electrical,frozen,goals`` on the ECO built on this base.

Before the change, six of the seven new runs of the realignment bench failed on the RTL of release 1.3
(testbench README, section Runs of the frame rules), each on a residual: threshold-change at sample 62,
gain-change at 212, track-change at 419 (and a PHASE read), cut-chains at 406, cut-runs at 426 and
strobe-burst at 448. cluster-change passed, since cluster configuration was already taken at the frame
start. After it all seven pass, with realign, its self-test, the random starts and the locked testbench's
ten runs (16.000 cycles a sample, residual latency 2 cycles, adaptation delay 1 sample). A copy of the RTL
with the feed queue cut back to four entries failed cut-chains on ``queue_room_check`` at 76,979 ns.

Synthesis maps 85,428 cells in place of 85,325, with 21,744 registers in place of 21,437. The other
configuration consumers were read against the specifications: cluster enable and offset were already taken
at the frame start in the window control, SEARCH_LENGTH is taken with the start command, and PLACER_THRESHOLD
is read at the end of each placer pass, which the Interface specification leaves free.

=================================  =====================  =====================
Figure (sign-off unless named)     Release 1.3 (run 023)  This run
=================================  =====================  =====================
Setup at ss, func                  +0.808 ns              +0.710 ns
Setup at ss, scan_shift            +1.740 ns              +1.419 ns
Hold at ff                         +0.099 ns              +0.084 ns
Electrical                         19 of 19               19 of 19
Routed setup, flow                 +0.629 ns              +0.500 ns
Global-route overflow, flow        138 tracks, 129 edges  44 tracks, 40 edges
ECO setup at ss, func, scan_shift  +0.823, +1.749 ns      +0.752, +1.460 ns
ECO hold at ff                     +0.035 ns              +0.063 ns
ECO instances touched              1,538                  2,112
=================================  =====================  =====================

The mutants check passed with two survivors, both argued in the testbench README (the tracker's
``magnitude_valid`` stuck at 1, and ``drain_local_start`` inverted in correlator 1). The lock check of this
run failed on the limits of the 122.88 MHz speed grade, which were missing from ``signoff/`` and were then
copied in unchanged (commit fcb9ebd); ``signoff lock`` then passed.

Worst paths at ss::

    func        +0.710  gen_correlator[5] magnitude_i[8]         ->  square_sum_held[23]
    func        +0.722  gen_correlator[0] window_sample[2]       ->  partial_carry_q[9]
    func        +0.762  gen_cluster[0] stage2_code_imag[4][0]    ->  stage3_imag[0][14]

The worst paths are correlator paths, whose RTL did not change; the layout around them did. The tap
clusters' worst path, in the update lane's multiplier, stands at +0.762 ns. The ECO's setup goals
became this run's figures (func +0.710485 ns, scan_shift +1.418549 ns), and the ECO met them with its goal
on instances touched (at most 3,000).

.. image:: images/run024_route.png
   :alt: the routed base layout built from the mended RTL

Not run here: the other sign-off checks of either revision, the clock, reset, spare and scan reports, the
hand-off views and equivalence. The release run that follows runs them all.
