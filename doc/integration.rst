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
