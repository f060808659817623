Release 1.3
===========

One ``make signoff`` on a fresh clone of commit 04cf1fa, with an empty build folder and an empty HOME, at 8
threads, from 22:00 to 23:32 UTC. It built the base revision from synthesis with its 96 islands of spare
cells, signed it off, ran the base checks, built the extended-temperature ECO, ran its checks and signed it
off. Both sign-offs ended SIGNOFF PASS, the base with 29 checks and the ECO with 30, and the make ended
without error. The base's final DEF (SHA-256 e78c28e6) is byte for byte that of run 022; the ECO's is
23a09069.

Every own script passed on both layouts: the scan shift of all nine chains (0 wrong bits), the clock
reports at three corners, the reset report (45 roots, deepest 11 buffers, 192 spare flops set apart), the
floorplan and scan check, the spare report of each revision, the hand-off views and their check, the
four-state run, the realignment bench and its four-state run, the random starts (seeds 20, 30 and 34), the
ECO's equivalence with the RTL and with the frozen base netlist (both exit 0) and its self-test, the frozen
check (special wiring, pins, SRAMs and 1,632 spares with 96 tie cells and 192 tie nets) and its self-test,
and the setup check of the change report and its self-test.

=====================================  =====================  =====================
Figure (sign-off unless named)         Release 1.2 (run 020)  Release 1.3
=====================================  =====================  =====================
Power                                  290.85 mW              291.91 mW
Clock power                            46.83 mW               47.81 mW
Setup at ss, func                      +0.798 ns              +0.808 ns
Setup at ss, scan_shift                +1.648 ns              +1.740 ns
Hold at ff                             +0.102 ns              +0.099 ns
``core_clk`` insertion at ss           4.786 to 5.233 ns      4.732 to 5.169 ns
``core_clk`` insertion at tt           2.636 to 2.888 ns      2.574 to 2.842 ns
``core_clk`` insertion at ff           1.701 to 1.902 ns      1.656 to 1.864 ns
Skew at ss, tt, ff (clock report)      0.447, 0.252, 0.201    0.437, 0.268, 0.207
Global-route overflow                  115 tracks, 105 edges  138 tracks, 129 edges
Placed cells, cell area                96,763, 1.1966 mm2     98,896, 1.2151 mm2
Spares, area, share                    -                      1,632, 15,014 um2, 1.24%
Islands (center, bands, end zones)     -                      44, 40, 12
Worst reach outside channels           -                      142.9 to 146.2 um
Worst reach in channels                -                      266.9 to 278.7 um
IR drop                                1.13 mV                1.13 mV
ECO setup at ss, func, scan_shift      +0.857, +1.649 ns      +0.823, +1.749 ns
ECO hold at ff                         +0.081 ns              +0.035 ns
ECO instances touched (sign-off)       1,040                  1,538
ECO cells added, resized, moved        402, 524, 0            738, 653, 2
ECO hold buffers, share of cell area   562, 0.229%            692, 0.256%
ECO power                              290.92 mW              292.03 mW
=====================================  =====================  =====================

Insertion and skew come from ``make clock-report``, the spares from ``make spare-report``, the ECO's cell
counts from its change report. The ECO's setup goals are the base's sign-off figures (func +0.808306 ns,
scan_shift +1.739801 ns), and both are met; the goal on instances touched (at most 3,000) is met too. The
power breakdown of the base is ``runs/data/power_breakdown_release_1_3.txt``: the 1,728 spare and tie cells
draw under 0.01 mW.

Worst paths at ss::

    base func        +0.808  gen_cluster[0].u_cluster.mac_tap[0][8]      ->  mac_real_carry[1][15]
    base scan_shift  +1.740  core_rst_n (port)                           ->  u_apb_regs.u_core_state_sync.sync_stage1_reg
    ECO func         +0.823  ref_valid (port)                            ->  u_frac_interp.input_data[9]
    ECO func         +0.850  gen_correlator[0] window_sample[22]         ->  partial_sum_i[12]
    ECO scan_shift   +1.749  core_rst_n (port)                           ->  u_apb_regs.u_core_state_sync.sync_stage1_reg
    ECO hold at ff   +0.035  u_window_ctrl.gen_bank[4].address[7]        ->  gen_correlator[5] ring_stage[11][26]

.. image:: images/run023_spares.png
   :alt: the 96 islands of spare cells (red) over the die, the SRAMs (grey) and the registers (light blue)

.. image:: images/run023_route.png
   :alt: the routed base layout

.. image:: images/run023_eco_changes.png
   :alt: the cells that the ECO added (red) and resized (blue), over the die and the SRAMs

Excerpts of the sign-off reports::

    SIGNOFF PASS echo_canceller: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS echo_canceller_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    spare report: PASS, 0 faults, report in build/echo_canceller/reports/spares.txt
    PASS scan chains: core_clk 2665 to 2666 flops in 8 chains, apb_clk 112 to 112 flops in 1 chains;
         192 spare flops set apart, of 1728 spare and tie cells

Open, each in ``signoff/pending``: ``core_clk`` insertion at ss against 4.5 ns and against release 1.1's
5.123 ns, clock power against 43.95 mW, global-route overflow, and the channel registers' reach to the
islands. The ECO's hold at ff is +0.035 ns against release 1.2's +0.081 ns, on the path in the list above,
and it is met.
