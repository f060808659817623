First gated layout
==================

The RTL with 21 register clock gates (1,465 registers, specification section Register clock gates) went
through the flow for the first time, at the pinned 8 threads. Three layouts decided the flow's changes.

The first ran the flow of release 1.1 unchanged. Its clock structure took the last clock gate by cell as the
search gate and treated every other gate's clock pin as a plain sink, so the search branch was built on a
unit gate. Global routing stopped on its own guard with a worst setup of -4.01 ns.

The second had the step that places, feeds and balances the unit gates, with the balance target taken, as
before, as the latest tap of the first round. Two gates came late in that round, the map control's drain
gate (mean 6.29 ns at ss, its 37 registers spread over 3.1 mm, beside the map banks and beside the placer)
and the power history's gate (5.45 ns, legalized 550 um away from the middle of its registers, which flank
the north macro row). Every other tap was then pulled after them, and the tree stage ended with the
registers at 6.19 to 13.12 ns and a worst setup of -3.95 ns. Three changes followed: the target is the
latest spine node of the first round, never a unit gate; each gate takes the place of the register nearest
to its registers' median, which lies in placeable rows; and the drain registers keep their enable.

The third layout reached the tree stage with the registers at 4.78 to 5.11 ns and a worst setup of
+0.673 ns, and routed with +0.287 ns in the flow's extraction. Its sign-off (``signoff run`` on this layout,
stopped once timing, power and the gate-level simulation had ended, since the routing repair had to change)
read:

=============================  =====================  =======================
Figure                         Release 1.1 (run 016)  This run
=============================  =====================  =======================
Power                          300.1 mW               290.7 mW
Clock power                    48.62 mW               46.89 mW
Setup at ss, func              +0.703 ns              +0.402 ns
Setup at ss, scan_shift        +1.200 ns              +0.852 ns
Hold at ff                     +0.085 ns              +0.110 ns
Electrical                     pass                   2 slew faults
=============================  =====================  =======================

The power goal was met at once. The worst func path, ``gen_cluster[0].u_cluster.stage2_code_imag[5][0]`` to
``stage3_imag[0][22]``, lies in the cluster's datapath, which the change did not touch: the repair on global
routes keeps 0.1 ns in hand, so the worst path stays where the placement puts it. The two slew faults were
``din0[3]`` of map banks 1 and 3 at 1.64 ns against 1.5 ns, on a net that a repair buffer had stretched over
1.3 mm, read at 1.74 ns in the flow's own extraction after routing, and within the limit on global routes.
The scan_shift figure comes from a reset port path, described in run 019.

The next run keeps 0.5 ns in hand for the repair on global routes (run 019). A proof of this netlist against
release 1.1's RTL, which would show a gate whose enable differs from the register's old load condition, was
tried and ended without an answer: the equivalence checker found no partner for the clock gates and no
relation between the registers. The bench runs, the realignment bench and the hand-applied stuck enables of
the testbench README stand in for it.
