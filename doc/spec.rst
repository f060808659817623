Echo-path canceller specification
=================================

The echo-path canceller removes the modem's own transmit signal from the receive path of a paired-carrier
satellite link. The transmit reference arrives from the coarse satellite-hop delay line. A cubic
fractional-delay interpolator places it in a window of 4,096 complex samples. Tap clusters, each a 16-tap
complex FIR with a proportionate NLMS update at its own offset in the window, build the echo estimate, and
the residual combiner subtracts it from every receive sample. A correlation search writes a 4,096-lag
energy map that shows where the echo paths lie, a placer proposes cluster offsets from the map, and a
delay-tracking loop steers the interpolator phase to follow satellite drift.

The block is one flat level, ``echo_canceller``, in sky130hd, with ``NUM_CLUSTERS`` = 2. The core runs at
110.592 MHz, 16 cycles per complex sample (6.912 MS/s). It holds ``NUM_CLUSTERS`` tap clusters and twelve
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros (eight window banks and four map banks). Ports and registers
are specified in the Interface specification, whose rules are binding for verification.

Number formats
--------------

A complex sample is a 24-bit word with the in-phase part in bits 23:12 and the quadrature part in bits
11:0, both 12-bit two's complement. This holds for ``ref_data``, ``rx_data``, ``res_data`` and the window.
In the formulas below every operation acts on the I and Q parts separately unless a complex product is
written. ``asr(v, n)`` is an arithmetic shift right (floor division by 2^n). ``satN(v)`` clamps to the
N-bit two's complement range. Products and sums are exact before the stated shift. ``conj`` negates Q.

Units
-----

=====================  ===============  =============================================================
Module                 Instances        Function
=====================  ===============  =============================================================
``tap_cluster``        NUM_CLUSTERS     16 taps, 18-entry delay line, NLMS update lane and MAC lane
``correlator``         8                16 lags of the search, one 16-register hop of the lag ring
``search_ctrl``        1                start, lag blocks, integration count, final drain, gate enable
``map_ctrl``           1                port 0 of the map banks for drain writes, APB and placer reads
``cluster_placer``     1                strongest separated peaks of the map and proposed offsets
``window_ctrl``        1                frame counter, window writes, port-0 schedule, cluster feeds
``frac_interp``        1                reference FIFO, cubic Farrow interpolator, integer steps
``delay_tracker``      1                second-order loop on the main cluster's early and late energy
``power_est``          1                short-term input power, its maximum over the span, NLMS gain
``residual_combiner``  1                echo sum, residual, error broadcast
``apb_regs``           1                APB3 slave and the bridge to the core registers
``core_regs``          1                register file and status in the core domain
``cdc_handshake``      2                request and response crossings
``sync_2ff``           several          two-flop synchronizers
``reset_sync``         2                reset synchronizers
``reset_stage``        28               one stage of the core reset for each unit and window bank
``sram_512x32``        12               wrapper of the SRAM macro
``clock_gate``         22               wrapper of ``sky130_fd_sc_hd__sdlclkp``: the search datapath's gate
                                        and 21 register gates
=====================  ===============  =============================================================

``NUM_CLUSTERS`` is the sizing parameter (2 to 6). Its value is set from the first synthesis and recorded
in the run records.

Sample frame
------------

The frame counter holds a slot number from 0 to 15. It is idle after a core reset. The cycle in which the
registered receive strobe (``rx_valid`` one cycle after the port) is 1 is slot 0 of a new frame. Otherwise
the slot advances by one each cycle, and after slot 15 a new frame starts by itself. Frames are numbered
from 0, the frame of the first receive sample after reset. A frame that starts with a receive sample has
that sample (y[f]). A frame that starts by itself is a gap frame and has none.

A receive sample whose slot 0 falls where the counter would show slot s, with s from 1 to 15, cuts the
running frame to s cycles and realigns the frame. Its frame n is a realignment frame, and frame n-1 is a
cut frame. If the cut frame had a receive sample this is an overrun, otherwise a restart after a gap. A
receive sample that arrives exactly where a new frame would start by itself is not a realignment.

Every frame f writes one window sample x[f] at slot 0. In slot 0 the residual of sample y[f] is formed, and
``res_data`` with ``res_valid`` leave from their output register in slot 1, two cycles after ``rx_valid``
at the port. Each receive sample gives exactly one residual, in order, whatever the frame lengths.

Window
------

The window holds the last 4,096 samples x[f]. Sample x[f] is written at slot 0 of frame f into bank
f mod 8 at address (f div 8) mod 512, bits 23:0 (bits 31:24 are zero). A read of x[g] with g < 0 returns
zero, so the contents of a memory after power-up are never seen.

Port 0 of each window bank follows a fixed schedule in each frame f:

=========  ================================================================================
Slot       Port-0 access
=========  ================================================================================
0          write x[f] into bank f mod 8
1 to 6     slot c+1 reads the feed sample of cluster c (the oldest sample that it still needs)
7 to 12    slot c+7 reads a second sample for cluster c when it is one sample behind
13 to 15   unused
=========  ================================================================================

Port 1 of window bank j serves correlator j, which reads it in slots 2 to 17 of each frame (slots 16 and 17
are slots 0 and 1 of the next frame). The lag that correlator j handles in slot 2+t of frame n is
l = 128 B + 8 (15 - t) + ((n - j) mod 8) for the running lag block B, and it reads x[n-l] at address
((n - l) div 8) mod 512. Lag 4,095 is read in slot 2, so the sample that x[n+1] replaces is read before
that write. No port reads an address in the cycle in which the other port writes it, with one exception.
When frame n is cut to exactly 2 cycles, its slot-2 read of lag 4,095 falls in slot 0 of frame n+1, on the
address that the write of x[n+1] takes, and the word it returns is undefined. Frame n+1 is then a
realignment frame, which discards the running lag block, so the word is never used.

Cluster offsets o lie from 3 to 4,078. The lower bound keeps the feed sample x[f+2-o] written at least one
frame before its read in frame f. The upper bound keeps the cluster's lags o to o+15 inside the map with
two samples of margin for a repeated read after a realignment.

Interpolator
------------

Reference samples enter a FIFO of 8 entries (the Interface specification gives the handshake). The
interpolator keeps a history h0 to h3 (h3 newest, all zero after reset). At slot 0 of frame f it takes c_f
samples from the FIFO, one by one, shifting each into h3. c_f is 1, or 2 after an upward phase wrap, or 0
after a downward wrap. A sample taken from an empty FIFO leaves the history unchanged and sets
REF_UNDERFLOW. The history and the phase mu = P[23:16] of frame f then give the next window sample:

::

    a3 = -h0 + 3 h1 - 3 h2 + h3
    a2 = 2 h0 - 5 h1 + 4 h2 - h3
    a1 = h2 - h0
    a0 = 2 h1
    t3 = asr(a3 mu, 8)
    t2 = asr((t3 + a2) mu, 8)
    t1 = asr((t2 + a1) mu, 8)
    x[f+1] = sat12(asr(t1 + a0 + 1, 1))

This is the Catmull-Rom cubic between h1 (mu = 0) and h2. The result is registered in slot 10 of frame f. If
frame f is cut before slot 10, x[f+1] = x[f]. x[0] is zero. Frames before frame 0 take no samples.

Tap clusters
------------

Cluster c holds 16 taps W_k (k = 0 to 15), each 24-bit complex with the value W / 2^20, and an 18-entry
delay line. The MAC uses Wm_k = asr(W_k, 8), a 16-bit value of Wm / 2^12.

Each frame m runs one pass in each cluster. Pass m starts in slot 4 of frame m and issues one tap per
cycle, tap 15 first and tap 0 last. In the issue cycle of tap k, the update lane updates W_k with the error
e[m] and x[m-o-k], and the MAC lane multiplies the new Wm_k with x[m+2-o-k]. The pass therefore reads 18
samples, x[m+2-o] down to x[m-o-15]. Its sum gives the cluster's estimate of sample m+2. The taps after
pass m are W^(m).

Update lane, for an updating pass:

::

    mag  = max(|WmI|, |WmQ|) + min(|WmI|, |WmQ|) div 2        (old tap)
    s    = 2 if mag >= 2 T, else 1 if mag >= T, else 0        (T = PNLMS_THRESHOLD)
    u    = e[m] conj(x[m-o-k])                                (complex)
    u16  = sat16(asr(u, 8))
    W_k  = sat24(W_k + asr(u16 G[m-1] 2^s, 8))

Every tap of pass m uses the PNLMS_THRESHOLD in force in frame m, also the taps that issue in frame m+1.

MAC lane and estimate:

::

    yc[m+2] = sat16(asr(sum over k of Wm_k x[m+2-o-k], 12))   (complex, new taps)
    yhat[n] = sum over enabled clusters of yc[n]
    r[n]    = sat12(y[n] - yhat[n])
    e[n]    = r[n]

The error of sample n first changes the estimate of sample n+2. The LMS delay D (the first changed
estimate's index, less the error's index, less one) is therefore 1.

A pass m is an updating pass when frame m has a receive sample, m is not a restart sample (below), frame m
reaches slot 4 while no earlier pass is still issuing, and the cluster is enabled and loaded. Otherwise
the taps keep their values. In a gap frame the pass still runs, so the delay line advances and the estimate
of the next sample is formed, but the update is zero. A sample that returns on a frame boundary after a
gap is therefore cancelled at once.

A cluster is reconfigured when its enable or offset changes. The change takes effect in the first frame that
starts after it reaches the core, from that frame's feed reads and pass on. An enabled cluster then clears its
taps and loads its delay line for 18 passes that start (a skipped pass does not count), in which it
contributes zero and does not update. A disabled cluster contributes zero and keeps its taps. Offsets outside
3 to 4,078 are clamped when written (Interface specification).

Restart after a realignment
---------------------------

A realignment in frame n makes samples n, n+1 and n+2 restart samples: their estimate is zero, so their
residual is sat12(y), they make no tap update and no search product. A pass that was issuing when the
frame was cut completes all 16 tap updates. The pass of frame n is skipped when the previous pass is
still issuing at its slot 4. The residual of every receive sample is still given two cycles after it.

Feed reads that the cut frame missed are made up in frame n. A cluster that is one sample behind reads the
missed sample in its slot c+1 and the current feed sample in slot c+7. If frame n is also cut before a
cluster's slot c+7, that cluster reloads its delay line for 18 passes as after a reconfiguration, but keeps
its taps. A reload that begins while the cluster is loading starts the 18 passes again. A cluster whose reload
begins in a frame is not behind in that frame. Estimates from sample n+3 on are then exact for every cluster
that needed no reload.

Normalization gain
------------------

For every window sample, p[f] = min(65535, (xI^2 + xQ^2) div 128). The short-term energy is
S[f] = p[f] + p[f-1] + ... + p[f-15] (samples before frame 0 count as zero). Frames are grouped into
blocks of 128 (block b holds frames 128 b to 128 b + 127). The running maximum R[f] is the largest S in
the current block up to frame f, and M[b] is the largest S of completed block b. The power bound is

::

    Pmax[f] = max(R[f], M[b-1], M[b-2], ..., M[b-32])     (b = f div 128; missing blocks are zero)

so it covers at least the 4,096 samples before x[f], and x[f] itself. The gain follows from
Dn = max(1, Pmax[f] + EPSILON):

::

    ex     = floor(log2 Dn)
    frac   = (Dn * 16 div 2^ex) mod 16
    recip  = 65536 div (16 + frac)
    G[f]   = min(65535, (STEP * recip * 2) div 2^ex)

Pass m uses G[m-1], which includes the newest sample x[m-1] that any cluster reads in pass m. G[f] uses the
STEP and EPSILON in force in frame f. A rise in level therefore lowers the gain before the loud sample reaches
a cluster, and a drop raises it only when the loud samples have left the span of every offset. With STEP =
65536 mu the effective step of a tap with s = 0 is about mu times the NLMS step on 16 taps.

Correlation search
------------------

A search measures, for each lag l from 0 to 4,095, the energy of the correlation of the residual with the
window. The integration length is N = 2^L search samples (L = SEARCH_LENGTH, 3 to 10). A search sample is a
receive sample that is not a restart sample. The 32 lag blocks B = 0 to 31 (lags 128 B to 128 B + 127) are
integrated one after the other, each over the next N search samples, and every lag of a block is updated in
every frame by the correlator that reads its bank:

::

    pI   = asr(rI xI + rQ xQ, 9)           (r = r[n], x = x[n-l])
    pQ   = asr(rQ xI - rI xQ, 9)
    acc  = sum of p over the block's N samples        (26-bit signed, cannot overflow)
    a    = asr(acc, L)
    E[l] = min(65535, (aI^2 + aQ^2) div 8192)

A product is at most 2^14 in magnitude and N at most 2^10, so the accumulator needs 25 bits and has 26.
Energies of a block are written to the map while the next block integrates, and after block 31 in a final
drain. Only then does the search report done and close the clock gate. The first block starts with the first
search sample of a frame that begins at least 32 ``core_clk`` cycles after the start command reaches the core.
Gap frames and restart samples add nothing and are not counted.

A realignment during the integration of a block (also of its last sample, before its frame has completed)
discards that block. Its accumulators and count are cleared and it is integrated again from sample n+3.
This keeps the lag ring in phase with the banks (each hop is exactly 16 registers, so a cut frame turns
the ring by fewer places than a frame normally does).

The map holds lag l in bank l div 1024 at address (l div 2) mod 512, bits 15:0 for even l and 31:16 for odd
l. Port 0 of the map banks serves, in this priority, drain writes, APB reads and placer reads. Port 1 is
unused.

Cluster placer
--------------

On a start command the placer reads the whole map NUM_CLUSTERS times. Pass q finds the lag l_q of the largest
energy, excluding lags l with ``|l - l_p| <= 15`` for an earlier peak l_p (lags do not wrap), with ties to the
lowest lag. If that energy is below PLACER_THRESHOLD, result q and all later results are invalid. Otherwise
result q holds offset clamp(l_q - 7, 3, 4078), so that the peak lies at tap 7, and the energy. Firmware copies
results into the cluster configuration.

Delay tracking
--------------

The loop reads the taps W^(f-2) of the main cluster (TRACK_CONTROL) in frame f:

::

    early = sum over k = 0..7  of |WmI_k| + |WmQ_k|
    late  = sum over k = 8..15 of |WmI_k| + |WmQ_k|
    err   = sat16(late - early)
    F     = sat24(F + asr(err, KI))
    step  = sat24(F + asr(err * 256, KP))
    Pn    = P - step                      (P is the 24-bit unsigned phase)

The update is committed at slot 0 of frame f and sets the number of samples c_f taken in that frame. If
Pn >= 2^24 the phase wraps upward: P = Pn - 2^24, c_f = 2 and WINDOW_BASE decreases by one. If Pn < 0 it
wraps downward: P = Pn + 2^24, c_f = 0 and WINDOW_BASE increases by one. Otherwise P = Pn and c_f = 1. A
larger phase places the echo at later taps, so a late-heavy cluster lowers the phase.

The loop is updated in frame f only when tracking is enabled, the main cluster's pass f-2 was an updating
pass, and neither frame f-1 nor frame f-2 was cut. Otherwise P, F and WINDOW_BASE hold and c_f = 1. The
loop therefore stops in gaps and after realignments. A correction reaches the main cluster after its
offset in frames, and KP and KI must be chosen for that delay.

The update of frame f takes ENABLE, MAIN_CLUSTER, KP and KI together from the TRACK_CONTROL in force in frame
f-2, the frame of the pass that it reads. A write of TRACK_CONTROL that arrives in frame g therefore first
acts on the update of frame g+3.

The window base is only the count of integer steps. The reference source must follow ``ref_ready``
(Integration notes), because each upward wrap takes one extra sample and each downward wrap one fewer.

Clocks, resets and modes
------------------------

==============  ===========================  ==========================  ============
Clock           Period                       Uncertainty (setup, hold)   Source
==============  ===========================  ==========================  ============
``core_clk``    9.042 ns func, 40 ns scan    270 ps, 40 ps               west edge
``apb_clk``     20 ns func, 40 ns scan       600 ps, 40 ps               west edge
==============  ===========================  ==========================  ============

The clocks are asynchronous. The crossings are the two reset synchronizers, the register request from APB
to the core and the response back, and the synchronized core-reset state seen by the APB slave. Both
handshakes are four-phase with the payload held stable while the request or acknowledge is high. The
configuration is held once, in the core register file, and the units take it from there at frame starts,
so APB readback shows what the core uses from the next frame on, after either reset alone.

Each reset is asserted asynchronously and released through its own two-flop synchronizer. The core reset
then passes one more flop for each unit, so that its release reaches every unit in the same cycle over a
short wire. In
``scan_shift`` (``test_mode`` = 1) the synchronizers are bypassed so that the reset ports control the flops
directly. ``scan_en`` = 1 opens every clock gate. The search datapath, the correlators and port 1 of
the window banks run on the gated clock. The start, busy state and gate enable are on the free-running
clock.

Each clock tree keeps its skew (latest minus earliest arrival over the register and SRAM clock pins)
within 0.6 ns at every corner, the gated search branch and the SRAM clock pins included, and every pin of
a tree keeps its slew within the 1.5 ns limit of the constraints. ``make clock-report`` measures both on
the final layout.

Clock structure
---------------

``core_clk`` enters on the west edge level with the center (y = 632.6 um). A root buffer at the pin drives
a trunk along the center line (y = 641.2 um) to the middle of the die (x = 2,394.5 um), with one repeater
at x = 1,202 um, so that no trunk segment is longer than 1,200 um. At the middle the repeater drives two
loads only: the first pair of a binary spine of three levels, which spreads the clock to eight sections of
596 um, and a buffer of its own for the branch of the search clock gate. Each spine node holds a pair of
buffers, one for each half of its span, so that every buffer drives a single wire. All trunk, spine and
branch buffers are ``buf_16``: at the slow corner it is about 0.06 ns faster than ``clkbuf_16`` at the
same load, for twice the input capacitance.

The search clock gate (``sdlclkp_4``) stands at the middle of the window slots (x = 3,203.7 um), 809 um
east of its branch buffer. Its spine of two levels ends at the middle of each window slot (x = 2,088.6 to
4,318.7 um).

Each of the twelve spine nodes (eight free, four gated) drives every sink whose x lies nearest to it, the
SRAM clock pins included, through a tree that the tree builder builds below the node's buffer: leaf
clusters of at most 48 sinks within 120 um, a slew aim of 0.22 ns at the register pins at the slow corner on
estimated wires, and a skew bound of 0.25 ns. The slew aim keeps the routed slew at the typical corner below
sign-off's 150 ps: without it, the same clusters reached 190 ps on 6,392 register pins (run 014). Cells are
``buf_4`` to ``buf_16``.

The trees differ with their sinks, from 42 to 5,352. Each node's mean arrival
is measured, and ``clkbuf_2`` delay buffers (about 0.2 ns each at the slow corner) bring the early nodes to
the latest node of the first round, a target held for all rounds. A delay stands at the highest structure
cell whose nodes are all early, so that the nodes of one spine branch share it, and a node that a delay
brought past the target loses one again. ``apb_clk`` has a root buffer at its pin, below which the tree
builder builds the tree of its 112 registers in the west zone.

Clock nets are routed on met3 and met4. The trunk and spine nets carry a non-default rule of double
spacing at the default width on both layers, because they run for up to 1.2 mm beside signal wires. A
wider wire would not help, since the 190 ohm of a 1.2 mm met3 wire are small against the output
resistance of the buffer that drives it.

The insertion delay follows from the stages (slow corner, estimated wires, the clock tree stage of run
014, ``reports/cts_balance_round_1.rpt`` and the tree builder's log):

=====================================  ============================================
Stage                                  Arrival or delay
=====================================  ============================================
root and trunk repeater                1.1 ns at the middle
free spine, three levels               free nodes reached at 2.25 to 2.27 ns
branch buffer, clock gate, two levels  gated nodes reached at 2.61 to 2.62 ns
tree below a node                      1.4 ns (102 sinks) to 2.3 ns (5,352 sinks)
=====================================  ============================================

The latest node of the first round is the east window slots' (5,352 sinks), at a mean of 4.87 ns, and the
balance brings the others to it; 18 delay buffers remain after three rounds. The insertion delay is
therefore expected at 4.8 to 5.1 ns at the slow corner, and at 2.6 to 2.8 ns and 1.7 to 1.85 ns at the
typical and fast corners (the ratios of release 1.0's measured means). The skew is the spread of the node means after the balance (0.25 ns at the
clock tree stage), the spread within a tree (up to 0.25 ns) and the error of the wire estimate, about 0.4 ns
at the slow corner. The clock report of run 014 gives:

======  ==================  =============  ==================  =============
Corner  Expected insertion  Expected skew  Measured insertion  Measured skew
======  ==================  =============  ==================  =============
ss      4.8-5.1 ns          0.4 ns         4.713-5.123 ns      0.410 ns
tt      2.6-2.8 ns          0.25 ns        2.587-2.814 ns      0.227 ns
ff      1.7-1.85 ns         0.2 ns         1.690-1.849 ns      0.158 ns
======  ==================  =============  ==================  =============

The specification's aim of at most 4.5 ns of insertion at the slow corner is not met (see the open items
of the README). The mean insertion moves by 3.16 ns from the slow to the fast corner (4.930 against 1.768
ns), against 3.43 ns in release 1.0.

The clock gate's input sees a slew of 0.44 ns at the slow corner (run 014), within the 1.5 ns limit. The
gate's clock pin is reached at 1.65 ns at the slow corner and the registers behind it at about 4.9 ns, so
the gate's enable check (``u_search_ctrl.search_gate_enable`` to the gate's enable pin) has the period less
about 3.3 ns of clock skew, and that check is the pair behind the timer's skew of 3.60 ns for setup in
``make clock-report``. The gate stands at the middle of the window slots for the balance of its branch; its enable
path has the rest of the period. Sign-off's setup slack of that check at ss is +1.598 ns on run 014's
layout (its timing table, endpoint ``u_search_clock_gate.u_icg/GATE``), 0.9 ns more than the worst
register path, so the early gate costs no path its margin.

Register clock gates
--------------------

Twenty-one groups of registers that load rarely are clocked through a gate of their own, so that neither
they nor their leaf trees switch while they hold. The groups come from the power breakdown of release 1.1
(run 017). Each gate's enable is the group's load condition, computed from registers in the cycle of the
load, and the registers have no enable of their own, so that a stuck enable changes what they hold. A gate
whose registers have a reset is also open while its unit's reset is asserted, so that they take their
reset value at the clock edges of the reset as the free clock's registers do. Registers without a reset
(the power history, the block maxima, the response payload) are clocked only on a load, so the payload
still cannot change under a capture during a reset of its source. Every gate's test enable is ``scan_en``.

============================  =============================================  =============================  ======  ============================
Unit                          Gate                                           Registers                      Flops   Enable
============================  =============================================  =============================  ======  ============================
``u_power_est``               ``u_history_clock_gate``                       ``history``                    256     ``power_valid``
``u_power_est``               ``u_block_maximum_clock_gate``                 ``block_maximum``              640     block end or ``scanning``
``u_frac_interp``             ``gen_fifo_entry[i].u_fifo_entry_clock_gate``  ``fifo_data[i]``, i = 0 to 7   8 x 24  write of entry i, or reset
``u_frac_interp``             ``u_interp_sample_clock_gate``                 ``interp_sample``              24      slot 10, or reset
``u_response_cdc``            ``gen_payload_gate.u_payload_clock_gate``      ``payload_q``                  33      the payload's load
``u_delay_tracker``           ``u_candidate_clock_gate``                     ``candidate_*`` (5 registers)  82      ``step_valid``, or reset
``u_cluster_placer``          ``gen_result[q].u_peak_lag_clock_gate``        ``peak_lag[q]``, q = 0, 1      2 x 12  end of pass q, or reset
``gen_cluster[c].u_cluster``  ``u_pass_gain_clock_gate``                     ``pass_gain*`` (3 registers)   2 x 51  ``pass_start``, or reset
``gen_cluster[c].u_cluster``  ``u_estimate_clock_gate``                      ``estimate``                   2 x 32  last MAC of a pass, or reset
``gen_cluster[c].u_cluster``  ``u_tap_read_clock_gate``                      ``tap_read_data``              2 x 24  ``read_request``, or reset
============================  =============================================  =============================  ======  ============================

These are 1,465 registers. The rest stay on the free clock or behind the search gate: the cluster's update
stages, tap ring and accumulators load under ``advance`` (an enable duty of 0.93 in the workload), the correlators are
behind the search gate already, and many registers load in every cycle. Some rarely loading groups are left
out on purpose: registers whose launch paths lie within 0.5 ns of the worst setup slack at ss (the
interpolator's history, the tracker's window base, step and balance, ``cfg_track_ki``,
``cfg_placer_threshold``, ``map_read_data``, the frame number), the interpolator's input register, whose
load condition comes from the ``ref_valid`` port, the access crossing's capture, whose load condition
follows the request synchronizer, and the map control's drain registers, which stand beside the map banks
and beside the placer, 3 mm apart.

Each gate is a ``sdlclkp_4`` placed on the register nearest to its registers' median. It takes its clock
from a ``buf_8`` beside the free spine, on the input net of the leaf spine node nearest to it, one level
above the node that it stands beside, because the gate is slower than a buffer (about 0.49 ns at ss at
45 fF, against 0.3 ns) and drives a weaker slew. The tree builder builds the leaf tree below the gate, and
the balance puts delay buffers ahead of its clock pin until its registers' mean arrival meets the target.
The target is the latest spine node of the first round, so that a gate never sets it: with every tap
counted, a late gate had pulled the others after it, to 13.1 ns at ss.

On the routed layout of run 019 at ss, the unit gates' clock pins are reached at 3.77 to 4.56 ns and their
registers at 4.92 to 5.21 ns, with the other registers (``make clock-report``). A gate's enable check thus
has the period less up to 1.4 ns, and its enable path the rest. The worst enable check has +1.198 ns (the
write of an interpolator FIFO entry), against +0.804 ns for the worst register path at sign-off, and the
search gate's has +2.155 ns.

Reset distribution
------------------

Each reset root (the reset stage of a unit or window bank, the core and APB reset synchronizers, and the
reset ports' buffers) drives its loads through a tree built after global placement from the loads' places
(``flow/reset_trees.tcl``). Loads are split by halving their bounding box across its longer side at the
median until a group holds at most 16 within 150 um; each group gets a ``buf_8`` at its middle, and the
buffers of a level are grouped the same way, at most 8 within 600 um, under ``buf_16`` cells. The root
drives a ``buf_16`` beside it, and a top-level buffer that lies farther than 600 um is reached through
``buf_16`` repeaters on the straight line to it. Each unit's reset stage stands at the middle of its loads. A register's data input on a reset net (the APB
slave's core-state synchronizer, whose first stage takes the core reset) stays on the root net, outside the
tree, because in ``scan_shift`` the reset port's path to it is timed against the mean clock arrival.
The trees keep their cells and nets through the flow's repairs, which had built chains of up to 40 buffers
along the reset nets. ``make reset-report`` (``scripts/reset_report.tcl`` on the flow's routed extraction)
gives, for run 014 and for release 1.0's final layout:

=============================  ===================  ===================
Figure                         Release 1.0          Run 014
=============================  ===================  ===================
Deepest reset path             50 buffers           9 buffers
Worst recovery at ss           +0.135 ns            +4.086 ns
Worst removal at ff            +0.116 ns            +0.283 ns
=============================  ===================  ===================

Memories
--------

All twelve macros are ``sky130_sram_2kbyte_1rw1r_32x512_8`` behind ``sram_512x32``. The macro registers
its inputs on the rising edge and gives read data after the falling edge, so read data is captured by the
next rising edge in a register next to the macro's pins (about 3.35 ns at the slow corner). The Liberty
view is typical only, so every timing figure that rests on it is an estimate and carries a 10% derate.

Timing budget
-------------

Of the 9.042 ns period, 0.27 ns is uncertainty and about 0.4 ns the 5% derates at the slow corner (ss,
1.60 V, 100 C). A scan flop pair takes about 1.1 ns (clock-to-output 0.74 to 0.81 ns, setup with the scan
multiplexer 0.24 to 0.26 ns). That leaves about 7.3 ns per stage, or five adder levels at 1.2 ns, four
where a stage also crosses a channel. Every multiplier has at least two pipeline stages, and no stage adds
a carry chain to a partial-product tree. Wires across the die (interpolator to window writes, cluster
feeds, error and gain broadcast, ring crossings) are registered in every channel they pass.

Floorplan
---------

The core is 4,768.82 x 1,262.08 um (aspect 3.8), long edge east-west, and the die adds 10.12 um on the
west and east and 10.88 um on the south and north, 4,789.06 x 1,283.84 um (6.15 mm2, within 7 mm2). The
outline is fixed at RTL freeze (below). The macros stand in two rows along the length.

==========================  ==========  ============================================================
Region, south to north      Height      Contents
==========================  ==========  ============================================================
South band                  35.68 um    receive and residual port registers, port-0 registers of W4 to W7
South macro row             416.54 um   M2, M3, W7, W6, W5, W4 from west to east
Center                      356.26 um   correlators, clusters, interpolator, combiner, tracker, search
North macro row             416.54 um   M0, M1, W0, W1, W2, W3 from west to east
North band                  37.06 um    reference port registers, port-0 registers of W0 to W3
==========================  ==========  ============================================================

Wn is window bank n and Mk map bank k. Window banks face port 1 to the center (R0 in the south row, MX in
the north row) and map banks face port 0 to the center (MX in the south row, R0 in the north row). A west
zone of 250.24 um holds the APB slave, the crossings, the reset synchronizers, the clock entry and part of
the west clusters. An east zone of 118.68 um carries the ring link from correlator 3 to correlator 4.
Macros stand 60.26 um apart (a pitch of 808 met4 tracks), each top edge 0.8 um above a multiple of 6.9 um,
and the channels carry soft blockages. The bands carry placement blockages at 10% density, so that only
port and capture registers settle there.

The width is six macros and five channels (4,399.9 um), the west zone and the east zone. Utilization is
the standard-cell area over the placeable area, the center and the two end zones (taps not counted). The
bands and the channels between macros hold only port and pipeline registers and are not counted. The
plan's center of 290 um gave 55% for about 0.9 mm2 of cells, but the scan flops alone add about 0.13 mm2.
With two clusters the floorplan holds 1.098 mm2 of cells after the scan swap, which needs 1.997 mm2 of
placeable area for 55%. The center therefore grew by 62.10 um (nine steps of the 6.9 um macro grid) to
356.26 um, which gives 55.2% at the floorplan and about 59% after placement, clock tree and routing. Counted
over the whole core, 55% would need more than 7 mm2. The figures of each layout are in the run records.

Pins: ``ref_*`` on the north edge over the channel between W1 and W2, ``rx_*`` and ``res_*`` on the south
edge under the channel between M3 and W7, everything else on the west edge. Signals use met1 to met4.

Power
-----

met1 carries the rails, met4 vertical straps over the logic that stop at the macros, and met5 horizontal
straps over the whole block that join the macros' met4 supply pins and form the block's supply pins. The
static IR drop stays within 2% per rail. Sign-off charges 8 mW to every SRAM, on top of the macro's own
Liberty power, which overstates each map bank by 5 mW.

The power goal is at most 295 mW in the sustained workload at the typical corner, with that charge. Release
1.1 read 300.1 mW, of which the clock tree took 48.6 mW and the registers 90.4 mW; its breakdown by unit,
class and register group (run 017) found the registers behind the search gate or loading under ``advance``
beyond reach, and 1,465 rarely loading registers outside them that drew 7.9 mW. Behind the register clock
gates they draw 0.25 mW, and the base reads 291.1 mW, the clock tree 46.9 mW of it (run 019).

Scan
----

Full scan uses mux-D flops, swapped after the floorplan and stitched by location after global placement.
Chains 0 to 7 hold the ``core_clk`` flops, including those behind the clock gates, and chain 8 the
``apb_clk`` flops. Chains are balanced within each domain, and none ends on a synchronizer's first stage.
The SRAMs are not in chains. Every clock gate's test enable is ``scan_en``, so each gate is open in shift and
every chain shifts through the gated registers. In capture (``test_mode`` 1, ``scan_en`` 0) each gate
follows its functional enable, computed from scan-loaded registers; no mode of the constraints times
capture, and no simulation runs it.

Spare cells
-----------

The base layout carries islands of spare cells, so that a logic fix found after the base layers are made
needs new metal only. Each island holds the mix below and a tie cell of its own, and the islands are placed
after global placement, before the clock tree, and fixed there. No later stage moves, sizes or removes a
spare, the extended-temperature revision's ECO included.

=========  ===========  =====  ==============================================================================
Kind       Cell         Count  Use in a fix
=========  ===========  =====  ==============================================================================
inv        ``inv_2``    3      a wrong polarity, or an inverted copy of a signal
nand2      ``nand2_2``  2      any small function, built from two or three of these
nor2       ``nor2_2``   2      any small function, built from two or three of these
and2       ``and2_2``   1      an enable or a qualifier added to a condition
or2        ``or2_2``    1      a second source of a condition
xor2       ``xor2_2``   1      a comparison, or a polarity that a register bit selects
mux2       ``mux2_2``   1      a register that holds its value, or a bypass
a21oi      ``a21oi_2``  1      a set or clear term added to a condition in one level
o21ai      ``o21ai_2``  1      a set or clear term added to a condition in one level
buf        ``buf_4``    1      a long new wire, or a slew or hold repair after the change
flop       ``dfrtp_1``  2      a missing pipeline stage or state bit, with the unit's reset
conb       ``conb_1``   1      a constant for an input whose value the fix changes
=========  ===========  =====  ==============================================================================

Cells are those of ``sky130_fd_sc_hd``. Every input of a spare is tied low by its island's tie cell, a
flop's reset input high, and outputs are left open, so a spare draws leakage only. A spare flop's clock is
tied low, so no clock net reaches it and the tree builder never sees it. Gates and tie cells are dont_touch, flops are not, since a dont_touch
register stops the tree builder. Each spare has a free site on either side, as ``conb_1`` needs, and no
spare is in a scan chain. A spare is named ``spare_ISLAND_KIND_N``, the tie cell ``spare_ISLAND_tie`` and
its nets ``spare_ISLAND_lo`` and ``spare_ISLAND_hi``. The floorplan and scan check, the reset report and
the power breakdown find the spares by that prefix and count them apart from the logic, and the ECO's
frozen check holds each spare to its base cell, place and tie nets.

=====================  =====================  ============================================================
Islands                Count                  Place
=====================  =====================  ============================================================
``cs00`` to ``cs21``   22                     center, 90 um north of the south macro row
``cn00`` to ``cn21``   22                     center, 90 um south of the north macro row
``sb00`` to ``sb19``   20                     south band, three under each macro and one in each end zone
``nb00`` to ``nb19``   20                     north band, likewise
``w00`` to ``w07``     8                      west zone, two columns, 140 and 280 um from each macro row's
                                              outer edge
``e00`` to ``e03``     4                      east zone, one column, at the same heights
=====================  =====================  ============================================================

No island stands in a channel between macros, where global routing already overflows. The grid keeps every
point of the core outside the channels and macros within 145 um of an island, so no register outside a
channel is more than about 150 um from a spare of each kind. Under each macro the band's islands stand at a
sixth, a half and five sixths of its width, clear of the port registers at the macros' ends, whose leaf
buffers stand there. The 60 um channels hold a few dozen port and pipeline registers beside the macros' pins,
which lie up to about 280 um from the nearest island, in the center or the band at either end of the
channel. The spare report (``make spare-report``) lists the islands and their cells by kind, and the worst
register-to-spare distance for each kind, apart for the registers in channels. It fails when an island
lacks a kind or a tie, when a spare input is not on its island's tie net, or when a register outside the
channels is farther than 150 um from a spare of some kind.

The mix serves fixes of a few bits of control. A datapath register of many bits is beyond it, and a spare
flop put into use stays off the scan chains. Reach is the straight line between cell centers; the spare
report gives the rectilinear distance beside it.

A metal-only fix starts from the routed database of the revision that it changes and keeps every cell and
its place. It reconnects pins to spares and holds the wiring of every net that it does not change. The base
layers, li1, the met5 straps and via4 stay as they are, and the new wiring uses met1 to met4, since a met1
wire cannot cross the rails at the row edges and so cannot reach an island beyond its own row. It works
from the DEF in a session of its own, and clears dont_touch on the spares and tie nets that it uses. Its RTL and any
test change are a patch in ``eco/`` that make applies to a copy, as for every ECO. The integration notes
give the procedure.

RTL freeze
----------

The RTL is frozen at commit 2d3bf61, with ``NUM_CLUSTERS`` = 2 and the outline above (die 4,789.06 x
1,283.84 um, 6.15 mm2). A later change of the RTL needs a reason from a report, a review or a failing test,
and is recorded in the run records.

Five changes followed the freeze. Sign-off's comparison of the final netlist with the RTL (run 004) paired
the registers of the correlators' one-bit control stages and of the interpolator's part selects with the
wrong bits, because its reader numbers the elements of an unpacked array of single bits in the opposite
order to synthesis. Those arrays became packed vectors. The function is unchanged, and synthesis now maps
85,719 cells in place of 85,939 (sign-off's count in runs 004 and 005).

The second is release 1.2's register clock gating, for the power goal. Its reason is the power breakdown of
release 1.1 (run 017, ``runs/data/power_breakdown_release_1_1.txt``), which decided the 21 groups of section
Register clock gates. Each group's registers lost their enable to a ``clock_gate`` instance whose enable is
the same load condition, and ``scan_en`` reaches the units that hold a gate. The function is unchanged: the
locked testbench's ten runs, its four-state run and the realignment bench pass, and a gate held open by hand
fails the runs for the groups that its registers feed (testbench README, section Mutants that no port
shows). Synthesis maps 85,313 cells (sign-off's count in run 019).

The third touches only simulation. From a random start, the workload run stopped on the assertion
``ring_hop_check`` for seeds 20, 30 and 34 of 1 to 40, at the first search clock edge of the run. The lag ring
has no reset and starts at random values, while the simulator starts the history of ``$past`` at zero, and
``schedule_add`` still held its start value of 1, since a two-state simulator applied no reset to it behind
the closed search gate (testbench README, section Random starts). The assertion now also requires that the
core was out of reset at the search clock edge 15 back, which the history shows only from the run's 16th edge
on. The function is unchanged, the locked testbench's ten runs and the realignment bench pass, and synthesis,
which leaves assertions out, writes the same netlist as release 1.2, byte for byte.

The fourth, for release 1.4, mends two faults that break the specifications' rules. Three units read
configuration in the cycle that used it, so a write that arrived mid-frame acted within that frame: the tap
clusters compared each tap with PNLMS_THRESHOLD as it stood when the tap issued, the gain took STEP and
EPSILON at different slots of the frame that it served, and the delay tracker took MAIN_CLUSTER, KP, KI and
ENABLE for one update in different frames. Each now takes the values in force at a frame start and keeps them
with the pass or the update that they belong to (sections Tap clusters, Normalization gain and Delay
tracking). A tap cluster's feed queue of four entries and its count of owed samples overflowed on runs of
cut frames, and the overflow restarted a load that the restart rules do not call for, in one case for good.
A pass that starts in a realignment frame now takes waiting samples in as it issues, the queue holds eight
and the count 15, and a reconfiguration empties both. The assertion ``queue_room_check`` requires that no
read finds the queue full. The reasons are failing runs of the realignment bench (testbench README, section
Runs of the frame rules), each of which failed on the earlier RTL and passes now. The locked testbench's
ten runs pass with the same figures (16 cycles a sample, residual latency 2 cycles, adaptation delay 1
sample), and synthesis maps 85,416 cells in place of 85,313 (sign-off's count in runs 025 and 023).

The fifth, for release 1.5, mends the delay tracker's count of the main cluster's tap beats. The count
followed the selected cluster's stream, and the pass of a cut frame streams late, so it is still under way
when the selection is loaded in slot 8 of the next frame. Where MAIN_CLUSTER turned absent there, the count
stopped in mid-pass, and the first pass after a present cluster was selected again was counted on from that
point. Early taps were then summed as late, and one wrong update was committed. The beats are now counted on
cluster 0's stream, whose pass timing every cluster shares, and a pass whose beats straddle a change of
TRACK_CONTROL completes no update, so no count or partial sum carries over from one selection to the next.
The reason is a fault report of one wrong update after MAIN_CLUSTER returned from an absent cluster, and a
run of the realignment bench that reproduces it (``main-return``, testbench README, section Runs of the frame
rules), which failed on release 1.4's RTL and passes now. The locked testbench's ten runs pass with the
same figures, and synthesis maps 86,681 cells in place of 85,416 (sign-off's count in runs 027 and 025).
