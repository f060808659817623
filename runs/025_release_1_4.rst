Release 1.4
===========

One ``make signoff`` on a fresh clone of commit 691886d, with an empty build folder and an empty HOME, at 8
threads, from 10:46 to 12:15 UTC. It built the base revision from synthesis with the RTL that takes
configuration at frame starts and keeps the delay lines exact through runs of cut frames, signed it off, ran
the base checks, built the extended-temperature ECO, ran its checks and signed it off. Both sign-offs ended
SIGNOFF PASS, the base with 29 checks and the ECO with 30, and the make ended without error. The
base's final DEF (SHA-256 8137a05f) is byte for byte that of run 024's kept layout; the ECO's is 4b4bbda8, byte for byte that of the ECO of run 024 with eight routed rounds.

Every own script passed on both layouts: the scan shift of all nine chains (0 wrong bits), the clock
reports at three corners, the reset report (49 roots, deepest 9 buffers, 192 spare flops set apart), the
floorplan and scan check, the spare report of each revision, the hand-off views and their check, the
four-state run, the realignment bench with its four-state run and its seven runs of the frame rules, the
self-tests of realign and cut-chains, the random starts (seeds 20, 30 and 34), the ECO's equivalence with
the RTL and with the frozen base netlist (both exit 0) and its self-test, the frozen check (special wiring,
pins, SRAMs and 1,632 spares with 96 tie cells and 192 tie nets) and its self-test, and the setup check of
the change report and its self-test.

=====================================  =====================  =====================
Figure (sign-off unless named)         Release 1.3 (run 023)  Release 1.4
=====================================  =====================  =====================
Power                                  291.91 mW              290.66 mW
Clock power                            47.81 mW               45.88 mW
Setup at ss, func                      +0.808 ns              +0.712 ns
Setup at ss, scan_shift                +1.740 ns              +1.423 ns
Hold at ff                             +0.099 ns              +0.084 ns
``core_clk`` insertion at ss           4.732 to 5.169 ns      4.700 to 5.184 ns
``core_clk`` insertion at tt           2.574 to 2.842 ns      2.584 to 2.870 ns
``core_clk`` insertion at ff           1.656 to 1.864 ns      1.673 to 1.881 ns
Skew at ss, tt, ff (clock report)      0.437, 0.268, 0.207    0.485, 0.286, 0.208
Skew (sign-off)                        0.404 ns               0.432 ns
Global-route overflow                  138 tracks, 129 edges  48 tracks, 44 edges
Synthesized cells, registers           85,313, -              85,416, 21,744
Placed cells, cell area                98,896, 1.2151 mm2     98,800, 1.2220 mm2
Spares, area, share                    1,632, 15,014 um2,     1,632, 15,014 um2,
                                       1.24%                  1.23%
Worst reach outside channels           142.9 to 146.2 um      141.9 to 145.1 um
Worst reach in channels                266.9 to 278.7 um      271.7 to 280.7 um
IR drop                                1.13 mV                1.13 mV
Mutants, all and control               30/30, 17/20           30/30, 19/20
ECO setup at ss, func, scan_shift      +0.823, +1.749 ns      +0.792, +1.438 ns
ECO hold at ff                         +0.035 ns              +0.002 ns
ECO instances touched (sign-off)       1,538                  1,806
ECO cells added, resized, moved        738, 653, 2            652, 920, 7
ECO hold buffers, share of cell area   692, 0.256%            797, 0.307%
ECO power                              292.03 mW              290.82 mW
=====================================  =====================  =====================

Insertion and skew come from ``make clock-report``, the spares from ``make spare-report``, the ECO's cell
counts from its change report. The ECO's setup goals are the base's sign-off figures (func +0.712238 ns,
scan_shift +1.423231 ns), and both are met; the goal on instances touched (at most 3,000) is met too. The
power breakdown of the base is ``runs/data/power_breakdown_release_1_4.txt``: the clock tree's upper levels
take 12.00 mW (13.69 mW in release 1.3) with 160 balance delay buffers (148), and the spare and tie cells
draw under 0.01 mW. The tap clusters' registers draw 35.67 mW, 1.24 mW more than in release 1.3, with most
of the 307 registers that the RTL change added.

Worst paths at ss, and hold at ff::

    base func        +0.712  gen_cluster[0] stage2_gain_triple[5]   ->  stage3_real[1][8]
    base func        +0.739  gen_correlator[5] magnitude_q[2]        ->  square_sum_held[16]
    base scan_shift  +1.423  core_rst_n (port)                       ->  u_apb_regs.u_core_state_sync.sync_stage1_reg
    base hold at ff  +0.084  apb_pwdata[15] (port)                   ->  u_access_cdc.payload_q[15]
    ECO func         +0.792  gen_correlator[4] magnitude_q[5]        ->  square_sum_held[11]
    ECO func         +0.823  ref_valid (port)                        ->  u_frac_interp.input_data[20]
    ECO scan_shift   +1.438  core_rst_n (port)                       ->  u_apb_regs.u_core_state_sync.sync_stage1_reg
    ECO hold at ff   +0.002  u_frac_interp.interp_sample[7]          ->  u_power_est.square_sum[1][20]

.. image:: images/run025_spares.png
   :alt: the 96 islands of spare cells (red) over the die, the SRAMs (grey) and the registers (light blue)

.. image:: images/run025_route.png
   :alt: the routed base layout

.. image:: images/run025_eco_changes.png
   :alt: the cells that the ECO added (red) and resized (blue), over the die and the SRAMs

Excerpts of the sign-off reports::

    SIGNOFF PASS echo_canceller: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS echo_canceller_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    spare report: PASS, 0 faults, report in build/echo_canceller/reports/spares.txt
    PASS scan chains: core_clk 2704 to 2704 flops in 8 chains, apb_clk 112 to 112 flops in 1 chains;
         192 spare flops set apart, of 1728 spare and tie cells
    ss_100C_1v60 core_clk: 21652 sinks, insertion 4.700 to 5.184 ns (mean 4.954), skew 0.485 ns (limit 0.6)
    mutants: control 95 % (at least 70), 19 of 20 caught; survivor: gen_correlator[1] drain_local_start inverted

Open, each in ``signoff/pending``: ``core_clk`` insertion at ss against 4.5 ns and against release 1.1's
5.123 ns, clock power against 43.95 mW, global-route overflow, and the channel registers' reach to the
islands. The base's func setup at ss is 0.096 ns below release 1.3's, on a tap cluster path whose logic did
not change, and it is met. The ECO's hold at ff is met by 2 ps on the path in the list
above, which the ECO's own timing read at +0.043 ns; the next path has +0.064 ns.

Sign-off's rtl check, on both revisions, rests 12 of its 66,169 compare points (``u_frac_interp.addend[13]``
and 11 more) on 20,000 random cycles in place of a proof, as its notes say; its equiv check and the ECO's two
equivalence runs are full proofs. The ECO's mutants check drew three survivors among its 20 control mutants
(17 caught, at least 70% needed): the three that the testbench README argues. The base's drew one of them.

CI's test command (``.ci/run`` on a fresh clone of 691886d with an empty HOME) passed 27 of 27 steps in
1,046 s.
