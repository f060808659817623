Interface specification
=======================

This document specifies what is seen at the ports and registers of ``echo_canceller``. The sample
arithmetic, the frame and the restart rules are in the Echo-path canceller specification, sections Sample
frame to Delay tracking.

Ports
-----

=================  ====  =====  ==========  =====  ==========================================================
Port               Dir   Width  Clock       Edge   Function
=================  ====  =====  ==========  =====  ==========================================================
``core_clk``       in    1                  west   core clock, 110.592 MHz
``core_rst_n``     in    1      async       west   core reset, active low
``apb_clk``        in    1                  west   APB clock, 50 MHz
``apb_rst_n``      in    1      async       west   APB reset, active low
``ref_data``       in    24     core_clk    north  reference sample, I in 23:12, Q in 11:0
``ref_valid``      in    1      core_clk    north  reference sample offered
``ref_ready``      out   1      core_clk    north  reference FIFO can take a sample
``rx_data``        in    24     core_clk    south  receive sample
``rx_valid``       in    1      core_clk    south  receive strobe, one cycle per sample
``res_data``       out   24     core_clk    south  residual
``res_valid``      out   1      core_clk    south  residual strobe
``apb_psel``       in    1      apb_clk     west   APB3 select
``apb_penable``    in    1      apb_clk     west   APB3 enable
``apb_pwrite``     in    1      apb_clk     west   APB3 write
``apb_paddr``      in    12     apb_clk     west   byte address, bits 1:0 ignored
``apb_pwdata``     in    32     apb_clk     west   write data
``apb_prdata``     out   32     apb_clk     west   read data
``apb_pready``     out   1      apb_clk     west   transfer complete
``apb_pslverr``    out   1      apb_clk     west   transfer error
``test_mode``      in    1      static      west   0 in func, 1 in scan_shift
``scan_en``        in    1      static      west   scan shift enable
``scan_in``        in    9      see below   west   chains 0 to 7 on core_clk, chain 8 on apb_clk
``scan_out``       out   9      see below   west   chain outputs
=================  ====  =====  ==========  =====  ==========================================================

Every output leaves from a register. In func, ``test_mode`` and ``scan_en`` are 0.

Reference input
~~~~~~~~~~~~~~~

A sample is transferred in every ``core_clk`` cycle in which ``ref_valid`` and ``ref_ready`` are both 1.
The FIFO holds 8 samples. ``ref_ready`` is 1 when the FIFO, counting the transfer of the current cycle,
will have room in the next cycle. It is 0 while the core is in reset and in the cycle after the release.
The interpolator takes 0, 1 or 2 samples at slot 0 of every frame (1 on average) and none before
frame 0, so the FIFO is full before the first receive sample if the source offers samples. A take from an
empty FIFO leaves the interpolator's history unchanged and sets REF_UNDERFLOW.

The source must hold its sample while ``ref_ready`` is 0 and supply extra samples on demand, because the
delay tracking takes one extra sample at each upward phase wrap and one fewer at each downward wrap
(Integration notes).

Receive input and residual output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rx_valid`` is 1 for one cycle per receive sample, nominally every 16 cycles. ``rx_data`` is taken in the
same cycle. Two cycles after each accepted ``rx_valid``, ``res_valid`` is 1 for one cycle with the residual
of that sample on ``res_data``. ``res_data`` holds its last value when ``res_valid`` is 0. There is no
back-pressure. A strobe closer than 16 cycles to the previous one, or one after a gap that does not fall on
the free-running frame boundary, realigns the frame (specification, section Sample frame) and raises
RX_OVERRUN or RX_RESTART. ``rx_valid`` is ignored while the core is in reset.

APB
~~~

The slave follows APB3. Accesses to the ID register complete in the access phase with no wait state.
Every other register is in the core domain: the access crosses to the core and back, and ``apb_pready``
stays 0 until the response arrives. With the func clocks an access has 5 or 6 wait states when the
previous handshake has returned, and up to 12 when it follows another closely. A READ_DATA read adds the map
or tap latency. The number of wait states is not part of the specification. While the core is in
reset, as the slave sees it through its synchronizer, those accesses complete at once with
``apb_pslverr`` = 1, ``apb_prdata`` = 0 and no effect. An address outside the map also ends with
``apb_pslverr`` = 1 and no effect. ``apb_prdata`` is 0 outside a read's access phase.

Registers
---------

All registers are 32 bits. Fields not listed read 0 and ignore writes.

========  ===================  ======  ============================================================
Offset    Name                 Access  Fields
========  ===================  ======  ============================================================
0x000     ID                   RO      31:8 0x454301, 7:0 NUM_CLUSTERS
0x004     STATUS               R/W1C   see below
0x008     COMMAND              WO      0 SEARCH_START, 1 PLACER_START (write 1), reads 0
0x00C     SEARCH_LENGTH        RW      3:0 L, clamped to 3..10, reset 3
0x010     STEP                 RW      15:0 STEP (mu times 65536), reset 0
0x014     EPSILON              RW      15:0 EPSILON, reset 1
0x018     PNLMS_THRESHOLD      RW      15:0 T, reset 4096
0x01C     TRACK_CONTROL        RW      0 ENABLE, 6:4 MAIN_CLUSTER, 11:8 KP, 15:12 KI, reset 0
0x020     PLACER_THRESHOLD     RW      15:0 minimum peak energy, reset 1
0x024     WINDOW_BASE          RO      31:0 signed count of integer delay steps, reset 0
0x028     PHASE                RO      23:0 P, reset 0
0x02C     FRAME_COUNT          RO      31:0 frames since frame 0, wraps, reset 0
0x030     READ_ADDRESS         RW      16 SPACE (0 map, 1 taps), 11:0 INDEX, reset 0
0x034     READ_DATA            RO      the word at READ_ADDRESS, then INDEX advances by one
0x040+4c  CLUSTER_CONFIG[c]    RW      16 ENABLE, 11:0 OFFSET (clamped to 3..4078), reset offset 3
0x060+4q  PLACER_RESULT[q]     RO      31:16 energy, 15 VALID, 11:0 offset, reset 0
========  ===================  ======  ============================================================

Writes to read-only registers are ignored and end without error. FRAME_COUNT reads the number of the
running frame. An invalid PLACER_RESULT reads 0 in every field. CLUSTER_CONFIG[c] and PLACER_RESULT[q]
exist for c and q from 0 to 7. Entries at or above NUM_CLUSTERS
read 0, ignore writes and set no status bit. An OFFSET written outside 3 to 4,078 is stored clamped and sets
OFFSET_CLAMPED. A MAIN_CLUSTER at or above NUM_CLUSTERS leaves tracking idle.

STATUS fields:

=====  ================  ========  ==========================================================
Bit    Name              Kind      Set when
=====  ================  ========  ==========================================================
0      SEARCH_BUSY       live      a search runs (start taken until done)
1      SEARCH_DONE       live      the last search completed, cleared by the next start
2      PLACER_BUSY       live      the placer runs
3      PLACER_DONE       live      the last placement completed, cleared by the next start
4      FRAME_ACTIVE      live      the frame counter runs (frame 0 has begun)
8      REF_UNDERFLOW     sticky    a sample was taken from an empty reference FIFO
9      RX_RESTART        sticky    a receive sample realigned a gap frame
10     RX_OVERRUN        sticky    a receive sample cut a frame that had a sample
11     START_IGNORED     sticky    a search or placer start came while that unit was busy
12     OFFSET_CLAMPED    sticky    an offset write was clamped
=====  ================  ========  ==========================================================

Writing 1 to a sticky bit clears it. A sticky event in the same cycle as its clear leaves the bit set.

SEARCH_DONE is set at most 150 ``core_clk`` cycles after the frame of the last search sample. A placement
takes at most 2,053 x NUM_CLUSTERS + 1 ``core_clk`` cycles after the start command reaches the core, plus
one for each drain write or APB map read that it waits for.

READ_DATA in SPACE 0 (map) returns map word INDEX (bits 10:0, 0 to 2,047): lags 2 INDEX (bits 15:0) and
2 INDEX + 1 (bits 31:16), and INDEX advances modulo 2,048, which clears bit 11. A map word that no search has
written since power-up is undefined, and neither reset clears the map. In SPACE 1 (taps) INDEX bits 7:5 select
the cluster, 4:1 the tap and 0 the part (0 for I, 1 for Q). The data is W sign-extended to 32 bits, and INDEX
advances modulo 256, which clears bits 11:8. Clusters at or above NUM_CLUSTERS read 0.

Outcomes where requests meet
----------------------------

============================================================  ==============================================================
Requests                                                      Outcome
============================================================  ==============================================================
Drain write and APB read on one map bank                      the write goes first; the APB read waits a cycle
Drain write or APB read and placer read                       the placer waits; its result is the same
APB map read during a search                                  order free: the word read is the old or the new energy
Map read or PLACER_START before a search has written the map  the words and the results are undefined
Window write and correlator or cluster read                   never on one address in one cycle (fixed slot schedule)
Tap read over APB during an updating pass                     order free: the old or the new value of that tap
Configuration write mid-frame                                 takes effect in the first frame that starts after it arrives
Configuration write during a search                           as a mid-frame write, and the search integrates the residuals
                                                              that result
SEARCH_LENGTH written during a search                         takes effect at the next start
SEARCH_START while a search runs                              ignored, START_IGNORED set
PLACER_START while the placer runs                            ignored, START_IGNORED set
PLACER_START while a search runs                              order free: the placer reads whatever the map holds
PLACER_THRESHOLD written while the placer runs                order free, each result is judged against the old or the new
                                                              value
SEARCH_START while the placer runs                            order free, the placer reads the old or the new energy of each
                                                              word
Reference underflow                                           history held, REF_UNDERFLOW set, frames and outputs go on
Receive overrun or restart                                    realignment, restart samples, RX_OVERRUN or RX_RESTART
Sticky event in the cycle of its clear                        the bit stays set
============================================================  ==============================================================

Deterministic results from the bench need configuration writes, search starts and placer starts during a
receive gap of at least 24 frames, or before frame 0, since the cycle in which they reach the core depends
on the phase of the two clocks.

Resets
------

Each reset input must stay low for at least 8 cycles of ``core_clk`` and 8 cycles of ``apb_clk`` (160 ns
with the func clocks). That length lets the APB slave see a core reset and drop its request before the core
leaves reset, and lets the core drop an acknowledge before the APB slave leaves reset.

=====================  ======================================================================================
Event                  What is seen
=====================  ======================================================================================
core_rst_n low         at once: ``ref_ready`` = 0, ``res_valid`` = 0, ``res_data`` = 0 until the first
                       residual, frame counter idle, taps, search, placer, FIFO, phase, status and
                       configuration at reset values. APB accesses to core registers end with
                       ``apb_pslverr`` = 1 from the cycle in which the slave sees the reset (at most 3
                       ``apb_clk`` cycles later). An access already waiting for the core ends the same way,
                       and has taken effect in the core only if the core answered it.
core_rst_n released    the core leaves reset at the third ``core_clk`` rising edge after the release.
                       ``ref_ready`` rises a cycle later. A strobe taken at the fourth ``core_clk`` rising edge
                       after the release, or later, starts frame 0. APB accesses that start before the slave
                       sees the release (at most 3 ``core_clk`` cycles and then 2 ``apb_clk`` cycles, under 4
                       ``apb_clk`` cycles with the func clocks) end with ``apb_pslverr`` = 1, later ones
                       complete normally. Registers read their reset values, so firmware must program the
                       configuration again.
apb_rst_n low          the slave is idle: ``apb_pready`` = 0, ``apb_pslverr`` = 0, ``apb_prdata`` = 0. The
                       core keeps running with its configuration. An access in flight is dropped. The core
                       takes it, if at all, within 3 ``core_clk`` cycles after ``apb_rst_n`` falls. If the core
                       had taken it, its effect stands.
apb_rst_n released     the slave leaves reset at the second ``apb_clk`` rising edge after the release and
                       answers from then on. An access started in the first cycle waits with
                       ``apb_pready`` = 0 until then. Registers read the values the core holds.
both low               both domains as above. The order of release is free.
=====================  ======================================================================================

In ``scan_shift`` the reset synchronizers are bypassed (``test_mode`` = 1), so each reset port drives its
domain's flops directly.

Scan
----

In ``scan_shift`` mode (``test_mode`` = 1, ``scan_en`` = 1) both clocks run at 25 MHz. ``scan_in[i]``
shifts into chain i and ``scan_out[i]`` gives its last flop. Chains 0 to 7 are clocked by ``core_clk``
(including the flops behind the search clock gate, which ``scan_en`` opens) and chain 8 by ``apb_clk``.
The chain lengths are given in the run record of the layout that stitched them. In the RTL ``scan_out`` is
0.
