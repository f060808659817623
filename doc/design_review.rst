Design review
=============

The plan was reviewed before design work by working concrete cases through it. The first table keeps the
findings of that review, the second the cases of a later review of the plan. Each row names the test or run
that covers it. Bench runs are named by their plusargs (``test=NAME``) and described in the testbench's
README. The state of each run is in the run records.

Findings of the first review
----------------------------

====  ===============================================  ========  ==============================================  =====================================
Ref   Failing case                                     Severity  Fix                                             Covered by
====  ===============================================  ========  ==============================================  =====================================
R1    A pass needs 18 samples and the delay line had   high      18-entry delay line, MAC lane two samples        bench ``test=adapt`` (offsets 3 and
      16, so tap k trained on lag o+k was used on lag            ahead of the update lane, tap 0 issued last,     4,078 against the model, an offset
      o+k+2, and offsets 0 and 1 could not be fed                offsets clamped to 3 to 4,078                    written outside the range)
R2    A window base step met the clusters at once      high      a phase wrap is an integer step at the           bench ``test=drift`` (two wraps each
      while the phase applied only to new samples                interpolator's input (two samples or none)       way against the model, cancellation
                                                                                                                  held through each wrap)
R3    The search could not start on its own gated      high      start, busy and gate enable on the free          bench ``test=search`` (a full search
      clock, and block 31 never reached the map                  clock, a final drain after block 31, buffers     after reset and a second one, the
                                                                 cleared at each start                            whole map against the model)
R4    The center could not hold the logic at the       high      center 290 um, west zone 250 um, core about      runs 002 and 003 (utilization
      planned utilization                                        4,770 x 1,193 um, utilization over the           from the floorplan check,
                                                                 placeable area, the center later grown to        congestion, layout picture)
                                                                 356 um for the scan flops
R5    An extra register on the ring link made 130      medium    every hop exactly 16 registers, link registers   bench ``test=search`` (full map) and
      stages, so accumulators met the wrong bank                 included                                         the ring-length assertion in the RTL
R6    The adaptation-delay figure read 2 against the   medium    the figure is the LMS delay D, which the         bench ``test=adapt`` (error injected,
      limit of 1                                                 schedule makes 1                                 ``FIGURE adaptation_delay_samples``)
R7    The per-stage budget undercounted the scan flop  medium    about 7.3 ns per stage, five adder levels,       placed timing at the slow corner
                                                                 four where a stage crosses a channel             with scan flops (placement run record)
R8    A receive restart cut a frame to two cycles and  medium    realignment, repeated feed reads, restart        bench ``test=restart`` (restarts at
      the next estimate was never issued                         samples without update or search product         every slot, pulses closer than 16)
R9    One gain could make a far cluster unstable       medium    the gain follows the largest short-term power    bench ``test=level`` (12 dB drop,
      after a level drop                                         over the window's span                           a cluster at offset 4,078, taps against
                                                                                                                  the model)
====  ===============================================  ========  ==============================================  =====================================

Cases of the second review
--------------------------

===  ================================================  ========  ==============================================  =====================================
No.  Failing case                                      Severity  Fix                                             Covered by
===  ================================================  ========  ==============================================  =====================================
1    A realignment during a search leaves the lag      high      the running block is discarded, its              bench ``test=restart`` (realignment
     ring out of phase with the banks, so the rest               accumulators and count cleared, and it is        during a search, final map against
     of the block adds products to the wrong lags                integrated again from the third sample after     the model)
                                                                 the realignment
2    The gain lags a rise in level, so a cluster at    high      the short-term energy is taken in every frame,   bench ``test=level`` (12 dB rise at a
     a small offset sees a step far above 2 when the             and its maximum over the running block and the   block start, STEP 0.5, cluster at
     carrier starts                                              32 blocks before it sets the gain for the next   offset 3)
                                                                 pass
3    A missing receive sample on the frame boundary    medium    every frame runs a pass, a gap frame makes no    bench ``test=restart`` (a missing
     had no defined cluster pass                                 update and no search sample, the next estimate   sample with its return on the
                                                                 is exact                                         boundary)
4    Delay tracking empties or overfills the input     medium    the reference source follows ``ref_ready`` and   Integration notes, Reference source;
     FIFO unless the delay line next door is elastic             supplies samples on demand                       bench ``test=drift`` takes extra and
                                                                                                                  fewer samples at wraps
5    After a reset of one domain alone, the register   medium    the configuration has one copy, in the core      bench ``test=resets`` (readback after
     file and the configuration in use disagree                  register file, so readback always shows what     each reset alone)
                                                                 the core uses
===  ================================================  ========  ==============================================  =====================================
