Integration notes
=================

These notes are for the chip team that places ``echo_canceller`` in the modem. Ports and registers are
specified in the Interface specification.

Placement in the chip
---------------------

The block is a hard macro of 4,789.06 x 1,283.84 um. The north edge faces the transmit chain and carries the
reference pins over the channel between window banks W1 and W2. The south edge faces the demodulator and
carries the receive and residual pins under the channel between map bank M3 and window bank W7. The west
edge carries APB, clocks, resets and scan. Signals use met1 to met4 inside the block. The block's supply
pins are met5 straps on a regular pitch, so the chip's met5 straps can land on them, and the chip must not
route signals over the block on met5 or below.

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

Firmware sequence
-----------------

1. Program STEP, EPSILON, PNLMS_THRESHOLD and SEARCH_LENGTH before the first receive sample, or during a
   receive gap.
2. Write SEARCH_START and poll STATUS until SEARCH_DONE. The search needs 32 x 2^L receive samples plus one
   drain period.
3. Optionally read the energy map through READ_ADDRESS (SPACE 0) and READ_DATA.
4. Set PLACER_THRESHOLD, write PLACER_START and poll until PLACER_DONE, then copy each valid
   PLACER_RESULT offset into CLUSTER_CONFIG with ENABLE set.
5. Select the main cluster, set KP and KI for its offset, and enable tracking in TRACK_CONTROL.

Because the LMS delay is one sample, the adaptation is less stable than plain NLMS: with an oversampled
reference a STEP of 0.5 (32,768) can diverge, and 0.25 is a safe start. Configuration changes take effect at
the next frame boundary after they reach the core. A reconfigured
cluster clears its taps and contributes nothing for 18 frames.

Test
----

In ``scan_shift`` mode (``test_mode`` = 1, ``scan_en`` = 1) both clocks run at 25 MHz and the resets act
directly. Scan has nine chains, eight on ``core_clk`` and one on ``apb_clk``. The SRAMs are not in the chains.

Supplies and power
------------------

The block has one supply pair, which also feeds the SRAMs' ``vccd1`` and ``vssd1`` pins. Static
IR drop is held within 2% per rail with 8 mW charged to every SRAM.

Hand-off views
--------------

``make views`` writes the views of the final layout into ``handoff`` in the build folder, with
``manifest.sha256``, which holds the SHA-256 of every file. ``make views-check`` compares them with the final
netlist and DEF (ports, die size, the corner of each model and the clocks of each mode).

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

Extended-temperature revision
-----------------------------

The extended-temperature stepping raises the hold uncertainty of both clocks from 40 ps to 60 ps and, for
aging, limits transition to 1.0 ns on every net. The base stepping ships without these limits, so both
databases are handed over. ``constraints/eco_func.sdc`` and ``constraints/eco_scan_shift.sdc`` read the base
constraints of their mode and then set the two values.

The revision is a timing ECO on the routed base database, which ``make final`` builds unchanged. ``make eco``
runs ``flow/eco.tcl`` on it and writes ``5_route.odb``, ``6_final.def``, ``6_final.v``, the SPEF of each RC corner,
``base_6_final.v`` (the frozen netlist) and ``reports/eco_changes.txt`` into ``build/echo_canceller_eco``.
``make eco-gds`` merges its GDS, and ``make eco-equivalence`` proves its netlist equal to the RTL with the
job of ``make equivalence``. ``signoff/echo_canceller_eco.toml`` signs it off at the same limits, with its
netlist compared against the frozen one and its layout against the base final DEF.

Function, macros, pins, power grid and clock tree stay as they are, clock wires included. The ECO inserts
buffers and resizes data-path cells, at most 3,000 instances, and every register keeps its place. The
script fails when it touches more, leaves a router or antenna violation, changes a clock net, leaves a pin
over 1.0 ns or a hold miss as the flow times them, or when hold buffers reach 2% of the cell area.

Sign-off times the nets behind tie cells and the trees of ``scan_en`` and ``test_mode`` for slew, which the
flow holds constant, so the slew repair runs with the ties lifted and the case analysis of the test ports
removed. The repair keeps 15% of the limit in hand, since sign-off's extraction reads up to 8% more slew on
long nets. New wires beside a critical path cost it a few ps, and the input budgets count from the register
nearest the mean clock arrival, which can move a port path by 35 ps. The paths of each mode within 0.1 ns of
its worst setup slack are therefore sized and buffered to that slack plus 0.1 ns before the new cells are
placed.

=======================================  ===============  ===============
Figure                                   Base (run 006)   ECO
=======================================  ===============  ===============
hold uncertainty in the constraints      40 ps            60 ps
setup, func at ss_100C_1v60              +0.291 ns        +0.300 ns
setup, scan_shift at ss_100C_1v60        +1.743 ns        +1.800 ns
hold at ff_n40C_1v95, both modes         +0.064 ns        +0.035 ns
pins over 1.0 ns at ss (flow)            19               0
with ties and test ports free (flow)     2,105            0
cells added, resized, moved (sign-off)   -                349, 442, 83
hold buffers, share of cell area         0.09%            0.09%
=======================================  ===============  ===============

Sign-off counts a resized cell that the placer shifted as both resized and moved, so its 874 touched
instances include 83 twice. Sign-off figures of the ECO come from the whole sign-off run 008, which ended SIGNOFF PASS. Hold buffers are the cells that hold repair named ``hold``, 243 of them and all from the base, since
the ECO added none. No sign-off figure counts them, so the ECO report gives their area (1,074 um2 of
1.177 mm2).
