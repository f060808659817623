Release 1.5
===========

One ``make signoff`` on a fresh clone of commit 12042da, with an empty build folder and an empty HOME, at 8
threads, from 14:08 to 15:40 UTC. It built the base revision from synthesis with the RTL whose delay tracker
counts the main cluster's tap beats on cluster 0's stream, signed it off, ran the base checks, built the
extended-temperature ECO with resizes held near their sites, ran its checks and signed it off. Both
sign-offs ended SIGNOFF PASS, the base with 29 checks and the ECO with 30, and the make ended without error.
The base's final DEF (SHA-256 91d0db9a) is byte for byte that of run 026, and the ECO's (b3937616) byte for
byte that of run 026's ECO with resizes held.

Every own script passed on both layouts: the scan shift of all nine chains (0 wrong bits), the clock
reports at three corners, the reset report (40 roots, deepest 10 buffers, 192 spare flops set apart), the
floorplan and scan check, the spare report of each revision, the hand-off views and their check, the
four-state run, the realignment bench with its four-state run and its eight runs of the frame rules
(main-return among them), the self-tests of realign and cut-chains, the random starts (seeds 20, 30 and 34),
the ECO's equivalence with the RTL and with the frozen base netlist (both exit 0) and its self-test, the
frozen check (special wiring, pins, SRAMs and 1,632 spares with 96 tie cells and 192 tie nets) and its
self-test, and the setup check of the change report and its self-test.

=====================================  =====================  =====================
Figure (sign-off unless named)         Release 1.4 (run 025)  Release 1.5
=====================================  =====================  =====================
Power                                  290.66 mW              293.85 mW
Clock power                            45.88 mW               47.93 mW
Setup at ss, func                      +0.712 ns              +0.729 ns
Setup at ss, scan_shift                +1.423 ns              +1.423 ns
Hold at ff                             +0.084 ns              +0.084 ns
``core_clk`` insertion at ss           4.700 to 5.184 ns      4.832 to 5.281 ns
``core_clk`` insertion at tt           2.584 to 2.870 ns      2.621 to 2.920 ns
``core_clk`` insertion at ff           1.673 to 1.881 ns      1.708 to 1.921 ns
Skew at ss, tt, ff (clock report)      0.485, 0.286, 0.208    0.450, 0.299, 0.214
Skew (sign-off)                        0.432 ns               0.493 ns
Global-route overflow (flow)           48 tracks, 44 edges    138 tracks, 130 edges
Synthesized cells, registers           85,416, 21,744         86,681, 21,750
Placed cells, cell area                98,800, 1.2220 mm2     100,505, 1.2324 mm2
Wire length                            5.369 m                5.494 m
Spares, area, share                    1,632, 15,014 um2,     1,632, 15,014 um2,
                                       1.23%                  1.22%
Worst reach outside channels           141.9 to 145.1 um      142.6 to 146.2 um
Worst reach in channels                271.7 to 280.7 um      274.3 to 279.2 um
IR drop                                1.13 mV                1.13 mV
Mutants, all and control               30/30, 19/20           30/30, 19/20
ECO setup at ss, func, scan_shift      +0.792, +1.438 ns      +0.742, +1.537 ns
ECO hold at ff                         +0.002 ns              +0.065 ns
ECO instances touched (sign-off)       1,806                  1,687
ECO cells added, resized, moved        652, 920, 7            754, 750, 4
ECO hold buffers, share of cell area   797, 0.307%            722, 0.270%
ECO power                              290.82 mW              294.04 mW
=====================================  =====================  =====================

Insertion and skew come from ``make clock-report``, the spares from ``make spare-report``, the overflow from
the flow's global route after its repairs, and the ECO's cell counts from its change report. The ECO's setup
goals are the base's sign-off figures (func +0.728781 ns, scan_shift +1.422842 ns), and both are met; the
goal on instances touched (at most 3,000) is met too.

The layout came out larger and longer wired than release 1.4's from a change of 34 cells in the delay
tracker. Synthesis mapped 1,265 more cells over every unit, and the global placement put whole units
elsewhere (the power estimate's block-maximum registers moved from the die's north-west corner to its
south-west, and cluster 1's estimate registers from x = 441 um to x = 1,297 um), so the wire length grew
by 2.3%. The power breakdown of the base (``runs/data/power_breakdown_release_1_5.txt``) gives the clock
tree 2,715 cells in place of 1,995: the tree builder's leaves drive 10 sinks on average in place of 15, and
its upper levels take 14.25 mW in place of 12.00 mW. Total power rose by 3.19 mW to 293.85 mW, 1.15 mW
under the specification's 295 mW, and the ECO's 294.04 mW is 0.96 mW under it.

Worst paths at ss, and hold at ff::

    base func        +0.729  u_frac_interp.inphase[1]               ->  multiplicand[13]
    base func        +0.770  gen_cluster[1] stage1_imag[2][2]        ->  stage2_code_imag[7][0]
    base scan_shift  +1.423  core_rst_n (port)                       ->  u_apb_regs.u_core_state_sync.sync_stage1_reg
    base hold at ff  +0.084  gen_correlator[4] ring_stage[3][37]     ->  ring_stage[4][37]
    ECO func         +0.742  u_frac_interp.inphase[1]               ->  multiplicand[13]
    ECO func         +0.773  gen_cluster[1] stage1_imag[2][2]        ->  stage2_code_imag[7][0]
    ECO scan_shift   +1.537  core_rst_n (port)                       ->  u_apb_regs.u_core_state_sync.sync_stage1_reg
    ECO hold at ff   +0.065  gen_correlator[4] ring_stage[3][37]     ->  ring_stage[4][37]

.. image:: images/run027_spares.png
   :alt: the 96 islands of spare cells (red) over the die, the SRAMs (grey) and the registers (light blue)

.. image:: images/run027_route.png
   :alt: the routed base layout

.. image:: images/run027_eco_changes.png
   :alt: the cells that the ECO added (red) and resized (blue), over the die and the SRAMs

Excerpts of the sign-off reports::

    SIGNOFF PASS echo_canceller: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS echo_canceller_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    spare report: PASS, 0 faults, report in build/echo_canceller/reports/spares.txt
    PASS scan chains: core_clk 2704 to 2705 flops in 8 chains, apb_clk 112 to 112 flops in 1 chains;
         192 spare flops set apart, of 1728 spare and tie cells
    ss_100C_1v60 core_clk: 21658 sinks, insertion 4.832 to 5.281 ns (mean 5.061), skew 0.450 ns (limit 0.6)
    mutants: control 95 % (at least 70), 19 of 20 caught; survivor: gen_correlator[1] drain_local_start inverted
    main-return BENCH PASS in 0.64 s, log build/realign/main-return.log

Open, each in ``signoff/pending``: ``core_clk`` insertion at ss against 4.5 ns and against release 1.1's
5.123 ns, clock power against 43.95 mW, global-route overflow, and the channel registers' reach to the
islands. The overflow, the latest clock pin and the clock power are worse than in release 1.4 with this
placement, and the power margin is 1.15 mW on the base.

Sign-off's rtl check, on both revisions, rests 12 of its 66,187 compare points (``u_frac_interp.addend[13]``
and 11 more) on 20,000 random cycles in place of a proof, as its notes say; its equiv check and the ECO's two
equivalence runs are full proofs. Both mutants checks drew the one survivor that the testbench README
argues.

CI's test command (``.ci/run`` on a fresh clone of 12042da with an empty HOME) passed 28 of 28 steps in
1,043 s.
