Designed clock structure
========================

The clock trees are now built from a structure designed from the floorplan (commit a28a7b0, described in the
specification, section Clock structure): a trunk from the west pin along the center line to the middle of the
die, a spine of three levels of buffer pairs to eight sections, the search clock gate at the middle of the
window slots with a spine of two levels, one tap per unit group and section, leaf trees built by the tree
builder below the taps, and ``clkbuf_2`` delay buffers that bring every tap's mean arrival to the latest.
Run 009's tree, built by the tree builder from the clock ports with a bound on skew, is the reference.

``make final`` at the pinned 8 threads rebuilt the flow from synthesis (clock tree 102 s). Its final DEF
(SHA-256 47fc6fca...) equals that of the same scripts run stage by stage in a scratch folder, so the build
repeats. ``signoff run signoff/echo_canceller.toml --record`` then ran on it in 46 minutes::

  PASS  slack        48 of 48 items passed, 379 s
  PASS  clocks       16 of 16 items passed, 657 s
  PASS  power        4 of 4 items passed, 785 s
  PASS  lvs          10 of 10 items passed, 1466 s
  PASS  drc          3 of 3 items passed, 2769 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS echo_canceller: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. image:: images/layout_small.png
   :alt: routed layout of run 011

Reading the first attempt
-------------------------

The first script of this structure (not committed) gave 5.8 to 8.2 ns of insertion at the clock tree stage.
Its log showed the cause: the legalization that followed the new buffers moved the whole placement, 109 um
on average and up to 955 um, and the wire length grew by 17%. The legalizer treats a design with
overlapping cells that way. The structure's cells are now legalized alone, with every other cell locked,
which moved them 1,762 um in total and the rest not at all. With the placement intact, the taps' inputs
arrive within 0.05 ns of each other on each spine (3.13 to 3.16 ns on the free spine, 2.91 to 2.95 ns behind
the gate), so the spine is balanced by its shape. The leaf trees then range from 0.56 ns (one SRAM pin) to
2.09 ns (2,446 correlator registers), and the balance added 311 delay buffers in three rounds, after which
the register arrivals at the clock tree stage lay between 5.124 and 5.334 ns.

Before and after
----------------

Insertion and skew come from ``make clock-report`` on the final layout, with each corner's extraction.
Clock cells are every cell on the clock nets from the ports to the clock pins, the clock gate included.

====================================  =====================  =====================
Figure                                Run 009 (stock tree)   Run 011 (designed)
====================================  =====================  =====================
Insertion at ss                       4.235 to 4.516 ns      5.129 to 5.501 ns
Insertion at tt                       2.338 to 2.503 ns      2.816 to 3.002 ns
Insertion at ff                       1.547 to 1.678 ns      1.848 to 1.973 ns
Skew at ss, tt, ff (clock report)     0.281, 0.166, 0.131    0.372, 0.186, 0.125
Skew (sign-off)                       0.208 ns               0.355 ns
Port register skew (sign-off)         0.105 ns               0.226 ns
Register clock pin slew at tt         111 ps                 105 ps
Clock cells                           2,038, 25,407 um2      2,875, 41,098 um2
Clock power (sign-off)                43.95 mW               55.79 mW
Power (sign-off)                      294.8 mW               306.9 mW
Setup, func at ss                     +0.291 ns              +0.114 ns
Setup, scan_shift at ss               +1.743 ns              +0.931 ns
Hold at ff                            +0.064 ns              +0.076 ns
Scan shift of the final netlist       9 of 9 chains          9 of 9 chains
Global-route overflow                 50 tracks, 43 edges    77 tracks, 72 edges
====================================  =====================  =====================

Skew stays within 0.6 ns at every corner and setup and hold are met, but the designed tree is later,
larger and uses more power than the stock one. The causes, read from the paths:

- Five stages lead to the taps, and on long wires a ``clkbuf_16`` stage takes 0.4 to 0.9 ns at ss. The
  trunk repeater carries both the middle pair and the 809 um branch to the clock gate (0.42 pF), so its
  own stage and the next take 0.75 and 0.85 to 0.93 ns.
- The balance brings every tap to the latest, which is the largest correlator group. The SRAM taps carry
  up to ten delay buffers.
- The port budgets count from the mean arrival, so the launch at the reference register is late-derated
  and the capture early-derated over 5 ns of tree: the worst func path is now an input port path. The same
  holds for the reset input in scan_shift, which is captured in the ``apb_clk`` domain and starts from
  ``core_clk``'s mean arrival, 0.9 ns later than on the stock tree.
- Leaf clusters of at most 20 sinks take 1,717 ``clkbuf_8`` where the stock tree took 395 ``buf_12``.

Two further attempts were judged at global route and not kept. A buffer of its own for the gate's branch
and taps split at 800 sinks took the clock tree stage's arrivals to 4.85 to 5.04 ns, but the reset
distribution from the core reset synchronizer to the units then missed the flow's limit at global route
(-0.113 ns). With the balance's target also held at the first round's latest tap (the target had crept up
by 0.2 ns over the rounds), the routed insertion fell to 4.66 to 5.06 ns at ss, but the skew rose to
0.398 ns, the flow's func setup at ss fell to +0.030 ns and global-route overflow doubled to 158 tracks,
since up to ten taps and their delay buffers stood at one node. Leaf clusters of 50 sinks within 100 um
cut the clock cells to 1,283 at the clock tree stage but made the leaves slower, and setup missed by
0.40 ns at global route. The structure of commit a28a7b0 stays.

Worst paths
-----------

From sign-off's ``timing/func/ss_100C_1v60/setup.rpt`` and ``timing/func/ff_n40C_1v95/hold.rpt``.

1. +0.114 ns, setup: ``ref_valid`` to ``u_frac_interp.input_data[3]``. The input delay of 4.5 ns counts
   from the reference register ``u_delay_tracker.window_base[27]``, whose clock arrives at 5.405 ns
   (late). The data passes the input buffer, an and2, an inverter, a buffer, an a22o and two hold delay
   cells (``dlygate4sd1``, ``dlygate4sd2``, 1.03 ns), against a capture clock at 4.897 ns (early) and
   0.655 ns of library setup.
2. +0.208 ns, recovery: ``gen_window[6].u_reset_stage.reset_hold_reg`` to
   ``u_window_ctrl.gen_bank[6].read_data[12]/RESET_B``, a chain of about 40 buffers from the reset stage
   to the bank's registers.
3. +0.303 ns, setup: ``u_frac_interp.inphase[1]`` to ``u_frac_interp.addend[20]``, inside the interpolator.

Hold, +0.076 ns at ff: ``apb_pwdata[15]`` to ``u_access_cdc.payload_q[15]``, the APB input register.

In scan_shift the worst setup is +0.931 ns, ``core_rst_n`` to ``u_apb_regs.u_core_state_sync.sync_stage1_reg``.

The project's own scripts
-------------------------

``make clock-report`` passed at all three corners (figures above; ``apb_clk`` skew 0.005, 0.004 and
0.003 ns). The clock gate's input is the tree pin with the slowest edge, 0.713 ns at ss and 0.441 ns at tt,
within the 1.5 ns limit. ``make scan-shift-sim`` shifted all nine chains of the final netlist with no wrong
bit. Cells: 97,385 placed standard cells without taps, fill and decap (sign-off's count, 95,489 in run 009).

Not done in this run
--------------------

The extended-temperature ECO was not signed off on this base in this run. Global-route overflow (77 tracks
on 72 gcell edges, from this build's route log) stays in ``signoff/pending``.
