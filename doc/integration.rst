Integration notes
=================

These notes are for the chip team that places ``echo_canceller`` in the modem. Ports and registers are
specified in the Interface specification.

The figures below are those of release 1.5 (commit 12042da, ``runs/027_release_1_5.rst``), whose hand-off
views a chip team takes. Release 1.5 mends the delay tracker's first update after MAIN_CLUSTER returns from
an absent cluster, and like release 1.4 takes configuration at frame starts in every unit and keeps the tap
clusters' delay lines exact through runs of cut frames (specification, section RTL freeze). Its ports and
registers are those of release 1.3, which carries islands of spare cells for metal-only fixes (specification,
section Spare cells) and clocks 21 groups of rarely loading registers through clock gates of their own.
Release 1.4's figures (commit 691886d) are in ``runs/025_release_1_4.rst``, release 1.3's (commit 04cf1fa) in
``runs/023_release_1_3.rst``, release 1.2's (commit cfcd0c8)
in ``runs/020_release_1_2.rst``, release 1.1's (commit d045961) in ``runs/016_release_1_1.rst`` and release
1.0's (commit ff89f5b) in ``runs/013_release_1_0.rst``.

Placement in the chip
---------------------

The block is a hard macro of 4,789.06 x 1,283.84 um. The north edge faces the transmit chain and carries the
reference pins over the channel between window banks W1 and W2. The south edge faces the demodulator and
carries the receive and residual pins under the channel between map bank M3 and window bank W7. The west
edge carries APB, clocks, resets and scan. Signals use met1 to met4 inside the block. The block's supply
pins are met5 straps on a regular pitch, so the chip's met5 straps can land on them, and the chip must not
route signals over the block on met5 or below.

The pins are the same in both revisions. Positions are along the edge from the die's lower left corner.

=====  ==================================================================  =====  =====  ==================
Edge   Ports                                                               Pins   Layer  Position (um)
=====  ==================================================================  =====  =====  ==================
west   ``scan_in``, ``scan_out``, ``core_clk``, ``core_rst_n``,            105    met3   y 20.74 to 1262.42
       ``test_mode``, ``scan_en``, ``apb_rst_n``, ``apb_clk`` and every
       ``apb_*`` port
north  ``ref_data``, ``ref_ready``, ``ref_valid``                          26     met2   x 3174.23 to 3197.23
south  ``rx_data``, ``rx_valid``, ``res_data``, ``res_valid``              50     met2   x 1687.51 to 1746.39
east   none                                                                0
=====  ==================================================================  =====  =====  ==================

The clock and reset pins sit together on the west edge: ``core_clk`` at y = 632.74 um, ``core_rst_n`` at
636.82 um, ``apb_rst_n`` at 922.42 um and ``apb_clk`` at 970.02 um.

Reference source
----------------

The reference comes from the coarse satellite-hop delay line. That source must be elastic: it holds a
sample while ``ref_ready`` is 0 and supplies the next one on demand. The delay tracking follows satellite
drift by taking one extra reference sample at each upward phase wrap and one fewer at each downward wrap, so
over a change of the hop delay of d seconds the block takes d x 6.912e6 samples more or fewer than it
receives. At a range rate of 1 m/s (2 m/s over the hop) that is one sample every 21.7 s. The delay line
must change its own delay by the same amount, which it does if it releases samples on ``ref_ready``. A
fixed-rate source would overflow or empty the 8-entry FIFO within a few minutes, and the block has no
tracking range of its own beyond it. An empty FIFO sets REF_UNDERFLOW and holds the interpolator.

Receive and residual
--------------------

One receive sample is expected every 16 ``core_clk`` cycles. A strobe off the frame boundary realigns the
frame, and the three samples from the realigning one on are passed through uncancelled (residual equal to
the sample), with RX_RESTART or RX_OVERRUN set. The residual leaves two cycles after its sample, with no
back-pressure.

Clocks and resets
-----------------

``core_clk`` (110.592 MHz) and ``apb_clk`` (50 MHz) are asynchronous to each other. Each reset is asserted
asynchronously and must be held low for at least 8 cycles of both clocks (160 ns), with both clocks
running. After a core reset alone the configuration is at its reset values and firmware must program it
again. An APB reset alone leaves the core running.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The chip must take the block's clock pins as the start of two built trees. The table gives the insertion
delay from each clock pin to every register and SRAM clock pin, on the routed extraction of each corner
(maximum RC at ss, nominal at tt, minimum at ff). Figures are from ``make clock-report`` and
``make eco-clock-report`` in the release 1.5 run, on the clock structure that the specification describes.

============  ========  ============================  ============================  =========  =========
Corner        Clock     Base, min to max (mean)       ECO, min to max (mean)        Base skew  ECO skew
============  ========  ============================  ============================  =========  =========
ss_100C_1v60  core_clk  4.832 to 5.281 ns (5.061)     4.826 to 5.271 ns (5.055)     0.450 ns   0.445 ns
ss_100C_1v60  apb_clk   0.895 to 0.909 ns (0.902)     0.895 to 0.909 ns (0.902)     0.014 ns   0.014 ns
tt_025C_1v80  core_clk  2.621 to 2.920 ns (2.777)     2.619 to 2.911 ns (2.773)     0.299 ns   0.292 ns
tt_025C_1v80  apb_clk   0.516 to 0.524 ns (0.519)     0.516 to 0.524 ns (0.519)     0.008 ns   0.008 ns
ff_n40C_1v95  core_clk  1.708 to 1.921 ns (1.815)     1.706 to 1.917 ns (1.813)     0.214 ns   0.211 ns
ff_n40C_1v95  apb_clk   0.356 to 0.361 ns (0.358)     0.356 to 0.361 ns (0.358)     0.006 ns   0.006 ns
============  ========  ============================  ============================  =========  =========

Both revisions have the same clock buffers, clock gates, clock wires and clock pins. The ECO's ``core_clk``
tree's least, greatest and mean insertion lie within 10 ps of the base's at every corner, since the ECO
keeps the tracks beside the clock wires free while it routes (see Extended-temperature revision). Against
release 1.4 the latest pin at ss is 0.097 ns later (5.184 ns then), and against release 1.1 0.158 ns later
(5.123 ns). Sign-off's mean ``core_clk`` arrival at ss is 4.860 ns on the base layout and 4.863 ns on the
ECO's.

The registers behind the 22 clock gates (13,360 register and SRAM clock pins, 11,895 of them behind the
search gate) are balanced with the others, and the skew above counts them. Every gate's test enable is
``scan_en``, so every register shifts in ``scan_shift``. The gates' enable checks lie inside the block, from
its own registers, and no port feeds an enable.

Port budgets
~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the registers of its clock, so the chip must launch
inputs and capture outputs against that arrival, not against the clock pin. The constraints take the
register whose arrival is nearest the mean as the reference pin of every budget (``-reference_pin`` in
the flat SDC), at each corner anew. Budgets are the largest external delay of the port, and the least
external delay is 0 for every port.

============================================  ========  ============  ============  ==========
Ports                                         Clock     func in       func out      scan_shift
============================================  ========  ============  ============  ==========
``ref_data``, ``ref_valid``, ``ref_ready``    core_clk  4.5 ns        4.5 ns        10.0 ns
``rx_data``, ``rx_valid``                     core_clk  3.6 ns                      10.0 ns
``res_data``, ``res_valid``                   core_clk                4.1 ns        10.0 ns
``scan_in[7:0]``, ``scan_out[7:0]``           core_clk  4.521 ns      4.521 ns      10.0 ns
``apb_*``                                     apb_clk   8.0 ns        8.0 ns        10.0 ns
``scan_in[8]``, ``scan_out[8]``               apb_clk   10.0 ns       10.0 ns       10.0 ns
``core_rst_n``                                core_clk  9.042 ns max                10.0 ns
``apb_rst_n``                                 apb_clk   20.0 ns max                 10.0 ns
============================================  ========  ============  ============  ==========

In func the reset inputs have no budget against a clock but a largest delay from the pin to their
synchronizer (``max``). In scan_shift they drive the flops directly and count from the mean arrival like
the other inputs.

The ``core_clk`` reference register of the flat SDC at ss differs between the revisions, since the ECO's
arrivals moved, and the ``apb_clk`` one is the same (hand-off SDCs of the release 1.5 run):

==========  =============================================================  =============================================================
Clock       Base                                                           ECO
==========  =============================================================  =============================================================
core_clk    ``gen_correlator[2].u_correlator.partial_carry_i[18]``         ``gen_correlator[2].u_correlator.ring_stage[11][42]``
apb_clk     ``u_response_cdc.captured_q[13]``                              ``u_response_cdc.captured_q[13]``
==========  =============================================================  =============================================================

Firmware sequence
-----------------

1. Program STEP, EPSILON, PNLMS_THRESHOLD and SEARCH_LENGTH before the first receive sample, or during a
   receive gap.
2. Write SEARCH_START and poll STATUS until SEARCH_DONE. The search needs 32 x 2^L receive samples, and
   SEARCH_DONE is set at most 150 ``core_clk`` cycles after the frame of the last search sample.
3. Optionally read the energy map through READ_ADDRESS (SPACE 0) and READ_DATA.
4. Set PLACER_THRESHOLD, write PLACER_START and poll until PLACER_DONE, then copy each valid
   PLACER_RESULT offset into CLUSTER_CONFIG with ENABLE set. A placement takes at most 2,053 x NUM_CLUSTERS + 1
   ``core_clk`` cycles after the start command reaches the core, plus one for each drain write or APB map read
   that it waits for.
5. Select the main cluster, set KP and KI for its offset, and enable tracking in TRACK_CONTROL.

Because the LMS delay is one sample, the adaptation is less stable than plain NLMS: with an oversampled
reference a STEP of 0.5 (32,768) can diverge, and 0.25 is a safe start. Configuration changes take effect at
the next frame boundary after they reach the core. A reconfigured
cluster clears its taps and contributes nothing for 18 passes.

Test
----

In ``scan_shift`` mode (``test_mode`` = 1, ``scan_en`` = 1) both clocks run at 25 MHz and the resets act
directly, since ``test_mode`` bypasses the reset synchronizers. In func both ports are held at 0. Scan has
nine chains, eight on ``core_clk`` and one on ``apb_clk``. The SRAMs are not in the chains.

=======  ==========  ========  ==================  =====================
Chain    Clock       Flops     In, out             Shift period
=======  ==========  ========  ==================  =====================
0 to 7   core_clk    <= 2,705  ``scan_in[n]``,     40 ns
                               ``scan_out[n]``
8        apb_clk     112       ``scan_in[8]``,     40 ns
                               ``scan_out[8]``
=======  ==========  ========  ==================  =====================

Chains 0 and 5 hold 2,704 flops and chains 1 to 4, 6 and 7 hold 2,705 (``make eco-scan-shift-sim`` in the
release 1.5 run). Registers behind a clock gate shift like the others, since every gate is open while
``scan_en`` is 1. The ECO keeps every register and the chain order, since its netlist is proved equal to the
base netlist register by register, and all nine of its chains shifted in the release 1.5 run.

Supplies and power
------------------

The block has one supply pair, which also feeds the SRAMs' ``vccd1`` and ``vssd1`` pins. met1 carries
the rails, met4 carries vertical straps over the logic, and met5 carries horizontal straps across the whole
die, which are the block's supply pins. The grid is the same in both revisions.

=======  =====  ======  =========  ==========  ====================================================
Layer    Width  Pitch   Offset     Straps      Use
=======  =====  ======  =========  ==========  ====================================================
met4     1.6    40.48   20.24      per net     over the logic, stopping at the macros
met5     1.6    27.2    7.0        46 VDD,     supply pins ``VDD`` and ``VSS``, from x = 0 to
                                   47 VSS      4,789.06 um
=======  =====  ======  =========  ==========  ====================================================

Widths, pitches and offsets are in um. The chip's met5 must land on the block's met5 straps. The static
IR-drop budget of the block is 2% of the supply on each rail, with 8 mW charged to every SRAM. In the release
1.5 run sign-off read 0.06% (1.13 mV) at 293.85 mW on the base layout and 0.06% (1.13 mV) at 294.04 mW on the
ECO's, within the specification's power goal of at most 295 mW by 1.15 and 0.96 mW. Sign-off's limits charge 8 mW to each of the twelve banks, on
top of the macro's own Liberty power, where the specification counts 8 mW per window bank and 3 mW per map
bank, so both figures hold 20 mW more SRAM power than the specification's count.

Power by unit on the base layout in the sustained workload at tt comes from sign-off's per-instance table in
the release run, broken down by ``scripts/power_breakdown.py`` (``runs/data/power_breakdown_release_1_5.txt``).
The clock tree, its gates and delay buffers included, stands apart from the units, and the SRAMs carry their
Liberty power and sign-off's 8 mW each. The rows add up to 293.90 mW, 0.05 mW over the total by rounding.
The spare and tie cells draw under 0.01 mW.

==========================================  =========
Part                                        mW
==========================================  =========
SRAMs (12)                                  147.11
Clock tree (2,715 cells, 22 clock gates)    47.93
Tap clusters (2)                            42.77
Correlators (8)                             33.78
Window control                              3.81
Power estimate                              2.81
Delay tracker                               2.26
Interpolator                                2.48
Other units                                 5.26
Buffers and tie cells of the layout         5.69
==========================================  =========

Hand-off views
--------------

Each revision has its own set of views, made by the same rules from its own final database. ``make views``
writes the base revision's into ``build/echo_canceller/handoff`` and ``make eco-views`` the ECO
revision's into ``build/echo_canceller_eco/handoff``, each with ``manifest.sha256``, which holds the
SHA-256 of every file. ``make views-check`` and ``make eco-views-check`` compare each set with its final
netlist and DEF (ports, die size, the corner of each model and the clocks of each mode), and
``make views-check-selftest`` and ``make eco-views-check-selftest`` see the check fail on 13 faulty copies
of that revision's views. The ECO's views take the ECO's constraints, so its flat SDC holds 60 ps of hold
uncertainty and the 1.0 ns transition limit.

=================================  ==========================  ==========================  ==========================
File                               Content                     Made from                   Caveats
=================================  ==========================  ==========================  ==========================
``echo_canceller.gds``             layout with the cells and   copy of the merged GDS      none
                                   SRAMs merged in
``echo_canceller.lef``             abstract of the block       ``write_abstract_lef`` on   obstructions on li1 to
                                                               the final DEF               met5 and the wells
``echo_canceller_<corner>.lib``    timing model in func mode   ``write_timing_model``,     SRAM typical only, block
                                   (ss_100C_1v60,              one session a corner,       derates inside, no scan
                                   tt_025C_1v80,               with its corner's SPEF      mode
                                   ff_n40C_1v95)
``echo_canceller.v``               netlist                     ``write_verilog`` on the    no fill, decap or tap
                                                               final DEF                   cells
``echo_canceller.pg.v``            netlist with supply pins    ``write_verilog             no fill, decap or tap
                                                               -include_pwr_gnd``          cells
``echo_canceller_<rc>.spef``       parasitics at each RC       copies of the routed        the flow's extraction, not
                                   corner (max, nom, min)      extractions                 sign-off's
``echo_canceller_func.sdc``,       flat constraints of each    ``write_sdc`` after the     reference pins chosen at
``echo_canceller_scan_shift.sdc``  mode                        mode's SDC, one session     the slow corner
                                                               a mode
=================================  ==========================  ==========================  ==========================

The abstract has the signal pins on met2 and met3 at the die's edge and the supply pins ``VDD`` and ``VSS``
on the met5 straps. Its obstructions on li1 to met4 follow the block's own shapes, grown until they merge, and
one obstruction on met5 spans the die between the lowest and the highest strap. The chip's met5 can therefore
join the block only on its supply pins.

Each corner's model is written in a session that loads that corner alone, because with several corners the
fast model takes the slow corner's clock-to-output and hides hold misses at the top. The SRAM has a typical
view only, so its arcs are the same at every corner. The models include the block's own derates (5% on cells
and nets, 10% on the SRAMs), and the chip must not derate the block's arcs again. ``test_mode`` and
``scan_en`` are held at 0, so they have no arcs, nor have the unread APB inputs. The model leaves out the
exceptions that end on the reset synchronizers, so ``core_rst_n`` and ``apb_rst_n`` have setup and hold
checks against their clocks, which are stricter than the block's own constraints. Shift mode has no model and
is timed flat from the netlist, the SPEF and its SDC.

The constraints drive every input through ``sky130_fd_sc_hd__buf_4``, named as a cell without a library, so
each corner's session takes the cell of its own corner. The models do not depend on this drive: written
without ``set_driving_cell``, they are identical at all three corners.

The flat SDC of each mode is written on the routed layout with the clock tree taken as built, so every port
budget counts from the register nearest the mean clock arrival (``-reference_pin``). Only the slow corner's
cells are loaded for it, since with several libraries ``write_sdc`` names the first of them in every
``set_driving_cell``. The block's own SDC picks the reference register again at each corner. Each flat file
is read back in a session of its own with nothing else sourced, and written again to the same text.

The routed layout is extracted three times with the kit's maximum, nominal and minimum RC rules, which go
with the slow, typical and fast corners. Each corner's timing model is written on its own SPEF. Sign-off
extracts again with its own engine, and the flow's maximum extraction holds about 10% more capacitance than
sign-off's slow one, so the flow reads setup at the slow corner a little pessimistically.

SRAM timing
-----------

The kit has a typical view only (``TT_1p8V_25C``) of the 512x32 SRAM, so every corner, the hand-off models
included, times the SRAMs with the same arcs, derated by 10% early and late. Every figure of a path that
starts or ends at an SRAM is therefore an estimate at ss and ff, and sign-off says so in a note. The
address and mask pins are held to the SDC's transition limit in place of the view's 0.04 ns.

Spare cells and metal-only fixes
--------------------------------

Both revisions carry the same 96 islands of spare cells (specification, section Spare cells), placed and
fixed before the clock tree, and the extended-temperature ECO leaves every spare where it stands. ``make
spare-report`` lists each island, its cells by kind and the worst distance from a register to a spare of
each kind, and ``make spare-picture`` draws the islands over the die. Inputs are tied to the island's
``spare_ISLAND_lo`` net (a flop's ``RESET_B`` to ``spare_ISLAND_hi``) and outputs are open.

A logic fix after the base layers are made is a metal-only change of the revision that it fixes:

1. Its RTL change and any test change are a patch in ``eco/`` that make applies to a copy of the sources, as
   for every ECO, so that the locked bench and the base RTL stay as they are. The bench and the equivalence
   proof of the patched RTL against the fixed netlist come first.
2. The fix starts from that revision's routed database (``build/echo_canceller/5_route.odb`` or
   ``build/echo_canceller_eco/5_route.odb``), in a session of its own, and keeps every cell and its place.
3. It disconnects the chosen spares' inputs from the tie nets and connects them, and the logic pins that
   change, to their new nets. A spare flop takes the clock from the leaf net of the registers beside it and
   the unit's reset from their reset net.
4. Every net that the fix does not change keeps its wiring. The router otherwise moves neighbouring wires
   too, so the changed nets are routed in a session read from the DEF with every other net held as special
   wiring, and their wiring is spliced into the patched DEF. The new wiring uses met1 to met4 and their
   vias, since a met1 wire cannot cross the rails at the row edges; the base layers, li1, the met5 straps
   and via4 stay. The spares and tie nets that the fix uses lose their dont_touch mark first.
5. The fixed layout is signed off like its revision, with ``[frozen]`` keeping the base layers (the same
   cells in the same places, fill included) against the routed database it started from.

No metal-only fix has been made on either revision.

The spares and their tie cells stand in the hand-off netlist like any cell. Their inputs are constant and
their outputs open, so their stuck-at faults cannot be tested, and a fault coverage figure of the block
should leave them out. They draw leakage only, under 0.01 mW in sign-off's power table (run 022).

Extended-temperature revision
-----------------------------

The extended-temperature stepping raises the hold uncertainty of both clocks from 40 ps to 60 ps and, for
aging, limits transition to 1.0 ns on every net. The base stepping ships without these limits, so both
databases are handed over. ``constraints/eco_func.sdc`` and ``constraints/eco_scan_shift.sdc`` read the base
constraints of their mode and then set the two values.

The revision is a timing ECO on the routed base database, which ``make final`` builds unchanged. ``make eco``
runs ``flow/eco.tcl`` on it and writes ``5_route.odb``, ``6_final.def``, ``6_final.v``, the SPEF of each RC corner,
``base_6_final.v`` (the frozen netlist) and ``reports/eco_changes.txt`` into ``build/echo_canceller_eco``.
``make eco-setup-check`` fails if a setup figure of the change report fell, and ``make signoff`` runs it
after the ECO's sign-off, so that a loss leaves the rest of the run to finish. ``make eco-gds``
merges its GDS, and ``make eco-equivalence`` proves its netlist equal to the RTL with the job of
``make equivalence``. ``signoff/echo_canceller_eco.toml`` signs it off at the same limits, with its netlist
compared against the frozen one and its layout against the base final DEF.

Function, macros, pins, power grid and clock tree stay as they are, clock wires included. The ECO inserts
buffers and resizes data-path cells, at most 3,000 instances, and every register keeps its place. The
script fails when it touches more, leaves a router or antenna violation, changes a clock net, leaves a pin
over 1.0 ns or a hold miss as the flow times them, or when hold buffers reach 2% of the cell area.

Sign-off times the nets behind tie cells and the trees of ``scan_en`` and ``test_mode`` for slew, which the
flow holds constant, so the slew repair runs with the ties lifted and the case analysis of the test ports
removed. The repair keeps 15% of the limit in hand, since sign-off's extraction reads up to 8% more slew on
long nets.

Setup guard
~~~~~~~~~~~

The flow's timer ranks paths otherwise than sign-off: it reads register paths up to 0.3 ns worse, with less
credit for the common clock path, and the reset input's paths only about 0.06 ns worse. The setup guard
therefore takes every path group within 0.3 ns of a mode's worst slack on its own. Its paths within 0.1 ns
of the group's worst are repaired to that worst plus 0.1 ns with every other cell and net held, and a cell
on the paths of two groups is repaired for the group with the lower target only. The change report gives
the worst slack of each guarded group before and after, as the flow reads it on its own extractions (ECO
of the release 1.5 run):

==================================  ==========  ==========
Figure (``eco_changes.txt``)        Start       ECO
==================================  ==========  ==========
``guard_func_core_clk``             +0.0957 ns  +0.5704 ns
``guard_scan_shift_path_delay``     +1.4583 ns  +1.5679 ns
==================================  ==========  ==========

Chain bypass
~~~~~~~~~~~~

The worst scan_shift path at sign-off runs from ``core_rst_n`` through the reset distribution to
``u_apb_regs.u_core_state_sync.sync_stage1_reg``, and its last three cells are ``buf_12`` repeaters that also
drive other reset loads, which no sizing speeds. Where a guarded group's worst path still ends short of its
target after the repair and its last two cells or more are buffers, the ECO takes the endpoint off the chain
and feeds it from the net ahead of the chain through a buffer of its own, of the chain head's cell and at its
place. Only a buffer is added, and both equivalence runs prove the function unchanged. Since release 1.1 the
reset distribution is built as trees whose nets keep a dont_touch mark, and the bypass leaves a tree's net
alone. Since release 1.2 the synchronizer's first stage hangs on the root net of its reset, outside the
tree, and in the ECOs of releases 1.2 to 1.5 no bypass was added.

Clock wires during routing
~~~~~~~~~~~~~~~~~~~~~~~~~~

A port budget counts from the register nearest the mean clock arrival, so a clock tree that the ECO makes
slower costs every input and output path. The ECO changes no clock cell and no clock wire, but new wires on
the tracks beside a clock wire add capacitance to it: in release run 012 they put the mean ``core_clk``
arrival about 0.03 ns later and cost the scan_shift input path 20 ps of setup. While the router runs, each
clock net is held as special wiring, and the next tracks beside every clock wire on met3 and met4 are
obstructed where the base layout left them free and clear of the SRAMs' signal pins: two tracks on each
side of the trunk, spine and tap nets, one beside the other clock nets. The trunk and spine wires also keep
their double spacing.

Routed setup
~~~~~~~~~~~~

The guard reads the new nets by estimate. After routing, the ECO extracts and times the layout with the
fillers back in place, since the flow's extraction reads func setup up to 91 ps worse with them than
without; while a mode's worst setup at ss lies below its start, it sizes the cells of the short paths,
legalizes them and routes their nets again, for at most eight rounds, since the rerouting of one round can
cost a path 0.2 ns through a detour (run 022), or 0.4 ns where the slew repair buffers a long net again (run
024). Each round locks every cell at the place where the round found it, and a resize that the legalizer can
fit only more than 10 um from its site is given back its old cell and site, since resized cells moved up to
50 um in a full region and their rerouted nets cost the path more than the size gained (run 026). On the base
of release 1.5 the rounds read func setup at +0.235, +0.465, +0.497, +0.534 and then +0.570 ns against a
start of +0.546 ns. Transition is counted from 95% of the stepping's
limit, and the ECO's copy of the SRAM view holds the address and mask pins to 0.75 ns, since sign-off read
the long net into one such pin at 1.05 ns where the flow read 0.85 ns.

Sign-off ranks paths otherwise than the flow, so a path that the ECO slowed can become sign-off's worst
while the flow's worst stands ahead of it: on release 1.1's base a ``buf_1`` of the slew repair slowed the
path to ``u_search_ctrl.schedule_base[12]`` by 0.52 ns in the flow's extraction, which sign-off read as the
worst func path. The ECO therefore keeps every endpoint's slack from its start, and in each routed round an
endpoint within 0.3 ns of the mode's worst that fell below its own start gets the ECO's own cells on its
path sized up while its slack rises. In the release 1.1 ECO the first round found 76 such endpoints and the
second 5, and ``schedule_base[12]`` ended at +0.7045 ns in the flow's extraction once routed again. An
endpoint may lose up to 20 ps against its start, except those that the base's sign-off ranks within 50 ps of
a mode's worst at ss (its setup reports, read when ``make signoff`` has run the base's sign-off first), which
may lose nothing: on the base with spares sign-off's worst func endpoint had lost 3.7 ps within the 20 ps,
and with no loss allowed anywhere 269 endpoints were sized in one round and the worst fell by 0.19 ns
(run 022).

Figures
~~~~~~~

Figures are from the whole sign-off of both revisions in the release 1.5 run. Earlier ECO figures are in
runs 008, 010, 012, 013 (release 1.0), 014, 015, 016 (release 1.1), 019, 020 (release 1.2), 022, 023
(release 1.3), 024, 025 (release 1.4) and 026.

=======================================  ===============  ===============
Figure                                   Base             ECO
=======================================  ===============  ===============
hold uncertainty in the constraints      40 ps            60 ps
setup, func at ss_100C_1v60              +0.729 ns        +0.742 ns
setup, scan_shift at ss_100C_1v60        +1.423 ns        +1.537 ns
hold at ff_n40C_1v95                     +0.084 ns        +0.065 ns
cells added, resized, moved (ECO)        -                754, 750, 4
instances touched (sign-off)             -                1,687
hold buffers, share of cell area         -                722, 0.270%
=======================================  ===============  ===============

Hold buffers are the cells that hold repair named ``hold``, counted by the ECO report. The ECO keeps setup in
both modes at ss against the base (func +0.742 against +0.729 ns, scan_shift +1.537 against +1.423 ns), and
its whole sign-off ended SIGNOFF PASS with 30 checks passed. Its hold at ff is met by 65 ps, on
``gen_correlator[4].u_correlator.ring_stage[3][37]`` to ``ring_stage[4][37]``, which the ECO's own timing
read at +0.068 ns.
``make eco-frozen-check`` kept VDD's 60,275 and VSS's 60,474 segments of special wiring, both special pins,
the 12 SRAMs' places and the 1,632 spares and 96 tie cells with their places and tie nets, and ``make eco-base-equivalence`` proved the ECO netlist equal to the frozen base
netlist (exit 0).

Differences between the revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============================  ======================================================  =====================================================
Item                             Base                                                    ECO
===============================  ======================================================  =====================================================
hold uncertainty, both clocks    40 ps                                                   60 ps
transition limit                 1.5 ns                                                  1.0 ns
pins, outline, grid, macros      as built                                                the base's
clock tree and clock wires       as built                                                the base's
core_clk insertion at ss (mean)  5.061 ns                                                5.055 ns
reference register, core_clk     ``gen_correlator[2].u_correlator.partial_carry_i[18]``  ``gen_correlator[2].u_correlator.ring_stage[11][42]``
data-path cells                  as built                                                754 added, 750 resized, 4 moved
hand-off views                   ``make views``                                          ``make eco-views``
===============================  ======================================================  =====================================================
