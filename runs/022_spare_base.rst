Base with spare cells
=====================

The flow of run 021 with its three faults mended (commit 401ed4b): the spare flops' clock pins tied low, the
bands' islands under the macros at a sixth, a half and five sixths of each with one in each end zone, and a
second repair of slew and load after the antenna repair. ``make signoff`` ran from synthesis on the main
checkout at 8 threads. The base signed off with SIGNOFF PASS (29 checks), and every own check of the base
passed, the floorplan and scan check with its 192 spare flops set apart and the spare report among them. The
extended-temperature ECO then stopped in its first routed round, where a cell that an earlier round had
moved and a later one had sized back to its start cell stayed locked over a clock buffer (DPL-0033). With
moved cells legalized as well (commit 1f38258) the ECO finished, 1,126 instances touched, and a sign-off of
it with ``--only frozen,structure,constrained,clocks,electrical,slack,equiv`` passed all but electrical: an
SRAM address pin at 1.05 ns against the stepping's 1.0 ns, which the flow had read under the limit. Its
worst func endpoint at ss, the same as the base's, read +0.8046 ns against the base's +0.8083 ns, a loss that
the ECO's 20 ps allowance per endpoint had let pass. Commit 75a1c7a counts transition from 95% of the limit,
and the ECO's setup goals became this base's figures. It also allowed no endpoint any loss, and 269 endpoints
were sized in the first routed round, after which the flow's worst func slack fell from +0.629 to +0.438 ns.
Commit 034ce7e holds only the endpoints that the base's sign-off ranks within 50 ps of a mode's worst to no
loss (six here) and leaves the others their 20 ps; the ECO then ended at +0.649 ns in the flow, with
sign-off's worst func endpoint sized from +0.712 to +0.778 ns in the flow's view. Sign-off then read func
setup +0.8215 ns, but the SRAM address pin stayed at 1.05 ns, which the flow read at 0.85 ns on the same net.
Commit 47fdeab gives the ECO's copy of the SRAM view a limit of 0.75 ns on those pins and lets four routed
rounds follow one another in place of two, since the second round's rerouting had cost a correlator path
0.2 ns with no round left to repair it. The ECO then touched 1,393 instances, and a sign-off of frozen,
electrical and slack passed: func setup +0.823 ns, scan_shift +1.749 ns, hold +0.035 ns.

=================================  =====================  =====================
Figure (sign-off unless named)     Release 1.2 (run 020)  This run
=================================  =====================  =====================
Power                              290.85 mW              291.91 mW
Clock power                        46.83 mW               47.81 mW
Register power                     82.51 mW               82.54 mW
Setup at ss, func                  +0.798 ns              +0.808 ns
Setup at ss, scan_shift            +1.648 ns              +1.740 ns
Hold at ff                         +0.102 ns              +0.099 ns
``core_clk`` insertion at ss       4.786 to 5.233 ns      4.732 to 5.169 ns
``core_clk`` insertion at tt       2.636 to 2.888 ns      2.574 to 2.842 ns
``core_clk`` insertion at ff       1.701 to 1.902 ns      1.656 to 1.864 ns
Skew at ss, tt, ff (clock report)  0.447, 0.252, 0.201    0.437, 0.268, 0.207
Global-route overflow              115 tracks, 105 edges  138 tracks, 129 edges
Placed cells, cell area            96,763, 1.1966 mm2     98,896, 1.2151 mm2
Spares, their area and share       -                      1,632, 15,014 um2, 1.24%
Tie cells of the islands           -                      96, 360 um2
=================================  =====================  =====================

Insertion and skew come from ``make clock-report``, the spares from ``make spare-report``. The islands by
region are 22 and 22 in the center's two rows (374 spares each), 20 in each band (340 each), 8 in the west
zone (136) and 4 in the east zone (68). The worst straight-line distance from a register outside the
channels to a spare of each kind is 142.9 um (and2) to 146.2 um (inv), against 150 um; by rectilinear
distance it is 195.1 to 200.5 um. The 46 registers in the channels lie 266.9 to 278.7 um from the nearest
spare of each kind (``signoff/pending``). The placed layout matched run 021's until the islands, and the
cell count grew by 2,133 against release 1.2: the 1,728 spare and tie cells and the repairs around them.

.. image:: images/run022_spares.png
   :alt: the 96 islands (red) over the die, the SRAMs (grey) and the registers (light blue)

Worst paths at ss::

    func        +0.808  gen_cluster[0].u_cluster.mac_tap[0][8]  ->  mac_real_carry[1][15]
    func        +0.822  ref_valid (port)                         ->  u_frac_interp.input_data[9]
    func        +0.843  gen_correlator[0] window_sample[21]      ->  partial_sum_i[11]
    scan_shift  +1.740  core_rst_n (port)                        ->  u_apb_regs.u_core_state_sync.sync_stage1_reg

Global routing ends 23 tracks over release 1.2's figure. 18 of the 129 overflowing edges lie within 30 by 25
um of an island, where 18 tracks of release 1.2's overflow lay at the same places, so the rise comes from
the placement around the islands rather than from their pins. Detailed routing is clean.
