First placement at full size
============================

The netlist of the first synthesis with two clusters (82,699 cells, commit 2d373b4) was placed on the
planned floorplan (core 4,768.82 x 1,199.52 um) with ``make place`` and 8 threads, and then given one round
of setup repair (``repair_timing`` and legalization) in a scratch session. Slow corner, func, ideal clocks,
placement parasitics.

=============================  ========  =========  ==================  ==========================
Step                           WNS (ns)  TNS (ns)   Failing endpoints   Note
=============================  ========  =========  ==================  ==========================
placed, electrical repair      -3.70     -3,195     more than 2,000     no timing repair
after one setup repair         -0.96     -790       2,060               reset recovery met
=============================  ========  =========  ==================  ==========================

Before the repair the worst recovery path ran from the core reset synchronizer to a correlator through 20
buffers strung along the die (-0.87 ns)::

    u_core_reset_sync.reset_stage2_reg/Q   0.748
    _3014_/X (mux2_8)                      1.124
    ... 19 buffers ...
    gen_correlator[5]...partial_carry_q[20]/RESET_B   10.019   (required 9.148)

After the repair the failing endpoints were, by unit: correlators 947 (worst -0.92 ns), clusters 894
(-0.96), normalization gain 103 (-0.65), interpolator 42 (-0.79), placer 22 (-0.51), tracker 18 (-0.57),
window controller 16 (-0.48), combiner 13 (-0.51) and search control 4 (-0.50). The worst paths hold four
or five full adders (1.0 to 1.4 ns each at the slow corner) and, in the correlators and the window
controller, long wires behind high-fanout selects.

Three synthesis settings were then placed and repaired the same way:

================================================  ========  ========  =========  ====================
Synthesis                                         Cells     WNS (ns)  TNS (ns)   core_clk endpoints
================================================  ========  ========  =========  ====================
effort medium (as above)                          82,699    -0.96     -790       2,060
effort high                                       74,810    -1.45     -1,529     more than 2,000
1.0 ns more setup uncertainty on core_clk         88,833    -1.95     -173       275 (worst -0.51)
1.5 ns more setup uncertainty on core_clk         93,460    -1.07     -156       714
================================================  ========  ========  =========  ====================

With 1.0 ns of margin the core_clk paths fell to 275 endpoints (worst -0.51 ns in a correlator), and the
worst slack came from 478 reset recovery paths (-1.95 ns) that the repair left this time. Two changes
followed: every unit now takes the core reset through a flop of its own (``reset_stage``), so that the
release crosses the die on one short net per unit, and synthesis builds against 1.27 ns of setup uncertainty
on core_clk (``synth_core_setup_uncertainty`` in the flow settings). The remaining long paths are being
pipelined in the RTL of each unit.

Not checked in this run: hold, the clock tree, routing, and the placement of logic in the bands, which the
picture showed (the power estimate partly in the north band).
