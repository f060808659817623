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
                                   tt_025C_1v80,               with the routed SPEF        mode
                                   ff_n40C_1v95)
``echo_canceller.v``               netlist                     ``write_verilog`` on the    no fill, decap or tap
                                                               final DEF                   cells
``echo_canceller.pg.v``            netlist with supply pins    ``write_verilog             no fill, decap or tap
                                                               -include_pwr_gnd``          cells
``echo_canceller.spef``            parasitics                  copy of the routed          one extraction, nominal
                                                               extraction                  RC only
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

The SPEF is the flow's one extraction of the routed layout with the platform's RC rules, at nominal values.
Sign-off extracts again with the kit's minimum, nominal and maximum rules, so timing on this SPEF is an
estimate at the other corners.
