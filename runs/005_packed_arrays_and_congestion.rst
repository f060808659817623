Packed stage arrays, grid vias on tracks, and the third whole sign-off run
==========================================================================

Run 004 failed on sign-off's comparison of the final netlist with the RTL alone. This run traced that
failure, took the global-route overflow from its congestion map, and signed off the new layout in full
(``signoff run signoff/echo_canceller.toml -j 8 --record``) on the build of commit 41c9e83, with the flow at
6 threads (synthesis 18 s, floorplan 1 s, placement 25 s, clock tree 146 s, routing 122 s, GDS 18 s).

The comparison with the RTL
---------------------------

Sign-off's RTL reader turns an unpacked array of single bits into a packed vector whose bit 0 is the last
element, so ``capture_stage[0]`` of its reading is ``capture_stage[6]`` of the RTL and of synthesis. The
written form of the reader's netlist shows it::

  reg [6:0] capture_stage;
  if (!rst_n) capture_stage[6] <= 1'h0; else capture_stage[6] <= _0108_;
  ...
  if (!rst_n) capture_stage[0] <= 1'h0; else capture_stage[0] <= capture_stage[1];

Every register that a capture stage enables (magnitudes, squares and the energy buffer) then differed as
well, 2,842 in all, and the interpolator's ``inphase`` selects did the same to ``multiplicand`` and
``addend``. The correlator's one-bit stage arrays and the interpolator's selects became packed vectors
(c5e650c). The function is unchanged, and synthesis maps 85,719 cells in place of 85,939. A comparison run
on the floorplan of the new netlist passed 7 of 7 items, as did the same seven items in the whole run below.

Global-route overflow
---------------------

After the repairs, run 004's layout ran 141 tracks over the adjusted capacity, and the first build of the
packed netlist 67, on edges with free tracks. The congestion report put nearly every horizontal edge over
capacity beside a met4 strap (the edge's left gcell starts 12 to 15 um into the 20.24 um strap pitch). The
rails lie midway between two met3 tracks, and the via stack from a rail to a strap was as tall as the rail
(0.48 um on met3), so it blocked both tracks at every crossing. Each attempt below was judged at global
route, on the report of edges over the adjusted capacity after the repairs.

==========================================================  ========  =============  ===============
Attempt                                                     Overflow  Setup at       Routed setup,
                                                            (tracks)  global route   hold (ns)
==========================================================  ========  =============  ===============
packed netlist, base settings (placement P)                 67        above -0.1     +0.196, +0.056
P, no global-route share on met3                            37        -              -
P, met1 share 0.40, none on met3                            23        -              -
P, no share on met3 and met4                                25        -0.181         -
routability target 0.9 in placement                         92        above -0.1     +0.141, +0.065
cluster section one macro column wider (5 threads)          89        above -0.1     +0.284, +0.090
via stacks on met3 tracks at minimum height (placement E)   46        -0.399         -
E, no share on met3                                         15        -              -
E, no share on met3 and met4                                11        -0.215         -
E, met1 share 0.40, none on met3                            9         -0.187         -
E settings, no share on met3 and met4, bands at 10%         50        +0.085         +0.249, +0.097
the same with soft corridors beside the outer macros        38        +0.131         +0.194, +0.028
==========================================================  ========  =============  ===============

A dash means that the run stopped before that figure or that it was not kept. The via stacks on tracks give
horizontal routes a met3 track back at every strap crossing, but they also changed the placement, so their
own share of the drop from 67 to 46 tracks cannot be told apart. met3 and met4 hold no cell pins, and with
no share kept for detailed routing on them the same placements ran 25 tracks over in place of 67 (P) and 11
in place of 46 (E). Every new placement moves the figure by tens of tracks, so settings were judged by what
they removed on a fixed placement.

The placement of E left a cluster register in the south band, 430 um from its unit, and its reset recovery
missed by 0.93 ns at placement and 0.2 ns at global route. With the bands held to 10% density (483
registers there in place of 921) the next placement met setup at every stage. Its 50 tracks over lie one to
three a time at the SRAMs' side-pin corners (the port 1 address pins on a window bank's outer side, the port
0 pins on a map bank's), at two channel mouths and along the east edge of the cluster section. Soft
corridors of 20 um beside the outer macros left 38, within the spread of placements, and cut the routed hold
slack to +0.028 ns, so they were not kept. The overflow stays in ``signoff/pending`` with its figure.

Sign-off
--------

The run took 48 minutes, 34 of them in DRC, and ended SIGNOFF FAIL with 28 checks passed and one failed.
It wrote its main figures to ``runs/signoff.csv``.

=================  ======  ====================================================================
Check              Result  Figures
=================  ======  ====================================================================
slack              pass    setup +0.291 ns (func, ss_100C_1v60), hold +0.064 ns (ff_n40C_1v95);
                           scan_shift setup +1.743 ns, hold +0.064 ns
clocks             pass    skew 0.208 ns, latency 4.23 ns at ss, clock slew 111 ps, port skew
                           0.105 ns
electrical         pass    19 of 19
equiv              pass    final netlist equal to the synthesized one
rtl                fail    7 of 8 items: every register, output and macro input passes, with 13 of
                           65,248 compare points on 20,000 random cycles; the eighth item fails
                           because the pending row of run 004 no longer covers a miss
gatesim            pass    18 of 18
coverage           pass    lines 98.9%, branches 97.4%
mutants            pass    30 of 30, and 17 of 20 in control logic
routing, antenna   pass    0 router violations, 0 antenna violations, 5.18 m of wire
ir, power          pass    0.06% drop at 294.8 mW (147 mW of it the SRAMs' estimate)
lvs, drc           pass    10 of 10, 3 of 3; SRAMs as black boxes
=================  ======  ====================================================================

The row was removed from ``signoff/pending`` and the overflow row added, and run 006 signs off the same
layout again.

=================================  ==========  ==========
Figure                             Run 004     Run 005
=================================  ==========  ==========
rtl, registers that differ         2,842       0
setup, func at ss (ns)             +0.433      +0.291
hold at ff (ns)                    +0.083      +0.064
clock skew (ns)                    0.335       0.208
global-route overflow (tracks)     141         50
synthesized cells                  85,939      85,719
placed cells                       95,739      95,489
=================================  ==========  ==========

.. image:: images/place_congestion.png
   :alt: congestion estimate of the placed layout

Other checks of the run
-----------------------

The project's own checks of the same layout: the scan shift simulation of the final netlist passed all nine
chains (2,665 or 2,666 flops in chains 0 to 7, 112 in chain 8), the clock report met the skew and slew
limits at every corner, the equivalence run proved the routed netlist equal to the RTL (exit 0, 32 s), and
the hand-off views passed their check.
