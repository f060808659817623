Design review
=============

The plan was reviewed before design work by working concrete cases through it. The first table keeps the
findings of that review, the second the cases of a later review of the plan, the third the review of
register clock gating and the fourth that of the spare cells. Each row names the test or run that covers it. Bench runs are named by their plusargs (``test=NAME``) and described in the testbench's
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

Review of register clock gating
-------------------------------

The plan of register clock gating was reviewed before the RTL changed. R10 to R13 are the plan's own review, R14
to R23 a later review of the change by working cases through it.

====  ================================================  ========  ==============================================  ==============================================
Ref   Failing case                                      Severity  Fix                                             Covered by
====  ================================================  ========  ==============================================  ==============================================
R10   Most of the enable flops named as the saving      high      the breakdown by unit, class and register       run 017 (breakdown), runs 019 and 020 (sign-
      cannot be gated: the update stages, tap ring and            group comes first and decides the groups        off power)
      accumulators load in most cycles, the
      correlators are behind the search gate
R11   A slot enable registered a cycle ahead loads      high      enables are the RTL's own load conditions in    ``make realign`` (every slot with tracking on,
      wrongly on a realignment                                    the cycle of use                                against the model, before and after a core
                                                                                                                  reset)
R12   A clock gate is slower and weaker than the leaf   high      gates fed one level above the spine node,       ``make clock-report`` (gated and ungated
      buffer it replaces                                          balanced by delay buffers ahead of them, leaf   arrivals at every corner), sign-off timing at
                                                                  trees below them; near-critical launchers stay  ss and ff (runs 019 and 020)
                                                                  ungated
R13   The flow handles one clock gate, found by its     high      the search gate is found by its instance; a     the clock report's gate lines, sign-off's slew
      cell                                                        step places, feeds and balances every other     and capacitance checks
                                                                  gate
R14   The placer's results are cleared on a start as    high      the results keep their enable; only the peak    bench ``test=search``; the RTL of
      well as loaded at a pass end, so a pass-end gate            lags, which a start does not clear, are gated   ``cluster_placer``
      loses the clear
R15   An enable taken combinationally from a port       high      the interpolator's input register keeps its     sign-off timing at ss (GATE endpoints), run
      (``ref_valid``) misses its check once the gate's            enable; every gate's enable check is timed      019
      clock is early
R16   The proof of the routed netlist against the       high      a proof against release 1.1's RTL; the benches  not covered: the proof ended without an answer
      gated RTL cannot see a wrong enable                         and the realignment bench                       (run 018); the bench runs and hand-applied
                                                                                                                  stuck enables are the evidence
R17   Some groups have more than one load condition     medium    each gate's enable is the RTL's existing        the ten bench runs and ``make realign``
      (history count, block maxima, feed queue, best              signal, data selects stay; the history count,
      lag, tracker candidates)                                    feed queue and best lag are not gated
R18   A blanket frame_first rule is wrong in cut        medium    no new rule: the pass start and the tracker's   ``make realign``
      frames                                                      commit keep their own conditions
R19   With about 30 gates the flow would build the      medium    search gate by instance; gates' trees given to  run 018 (the target from every tap reached
      search structure on the wrong gate, and the skew            the tree builder; balance target from the       13.1 ns), ``make clock-report``
      margin is small                                             spine nodes only
R20   Small gates save little once the feed wire and    medium    groups under about 24 flops and the crossing    runs 017 and 019 (power by class)
      delay buffers are counted                                   captures are left out
R21   A stuck-open gate is invisible to the bench for   medium    stuck-open gates applied by hand; the tap read  testbench README, section Mutants that no port
      some groups                                                 register's argument                             shows
R22   Capture mode (``test_mode`` 1, ``scan_en`` 0) is  low       none in this release                            not covered
      neither timed nor simulated with the gates
R23   The ECO cannot repair the new gates' clock nets   medium    the gates belong to the frozen clock tree; the  the ECO's sign-off (run 020), ``make
      under its tighter slew and hold limits                      ECO's sign-off checks their nets                eco-clock-report``
====  ================================================  ========  ==============================================  ==============================================

Review of the spare cells
-------------------------

The plan of spare cells was reviewed twice before the layout. R24 to R28 come from the review of its first
draft, which also changed the revision field of ``ID``; R29 to R34 from a review of the plan, the
specification and the flow, by cases worked on the first layouts with spares (runs 021 and 022).

====  ================================================  ========  ==============================================  ==============================================
Ref   Failing case                                      Severity  Fix                                             Covered by
====  ================================================  ========  ==============================================  ==============================================
R24   The extended-temperature stepping's function is   medium    no revision change; the stepping stays the      the ECO's sign-off (frozen logic) and ``make
      frozen, so it cannot also change the revision               timing ECO, proved equal to the base netlist    eco-base-equivalence`` on the base with spares
      field of ``ID``
R25   A revision change breaks the locked bench, which  high      no revision change; a later functional ECO      ``signoff lock`` in CI
      compares every ``ID`` read with a constant                  carries its RTL and test changes as a patch in
                                                                  ``eco/`` applied to a copy
R26   Spare flops in the placed DEF fail the floorplan  high      spares carry a marking name and the check sets  the check's self-test (a marked spare flop
      and scan check as plain flops or as scan flops              them apart                                      passes, an unmarked flop off the chains fails)
      on no chain                                                                                                 and the check on the final layout
R27   A metal-only change cannot keep to met1 if it     medium    a fix holds the wiring of the nets it does not  not covered: no metal-only fix is made in this
      reroutes whole nets, and the router also moves              change and works from the DEF in a session of   release
      neighbouring wires                                          its own
R28   Islands in the channels add to the overflow at    medium    islands in both bands, the center and the end   ``make spare-report`` (worst reach by kind)
      their mouths, and none in the bands leaves the              zones, none in a channel; reach counted along   and global-route overflow measured again (run
      port registers 310 to 340 um away                           the bands                                       022)
R29   A fix held to met1 and its contacts cannot leave  high      a fix changes metal and vias up to met4 and     not covered: no metal-only fix is made in this
      its row, since the met1 rails cross the core at             via3, keeps the base layers, li1, the met5      release; the integration notes give the
      every row edge, so it reaches no island                     straps and via4, holds every other net as       procedure
                                                                  special wiring, and clears dont_touch on the
                                                                  spares and tie nets it uses
R30   The 46 registers in the channels, the window      medium    none in this release: islands stay out of the   ``make spare-report`` (reach in channels),
      banks' port-0 address registers among them, lie             channels as R28 decided; the report lists the   ``signoff/pending``
      up to 279 um from an island                                 channel registers apart with their reach
R31   The reach is a straight line, while wires are     medium    the report states both, and holds the straight  ``make spare-report`` (rectilinear reach
      rectilinear: by route up to 200 um outside the              line to 150 um; a grid for 150 um by route      reported)
      channels                                                    would need about twice the islands, over 1.5%
                                                                  of the cell area
R32   The mix cannot build a datapath register, and a   medium    the mix serves control fixes of a few bits; a   not covered: no metal-only fix is made; the
      spare flop put into use has no scan path                    used spare flop stays off the chains and takes  specification states the scope
                                                                  the clock leaf and reset net of the registers
                                                                  beside it
R33   The ECO's frozen check did not look at the        low       the ECO's own frozen check holds every spare    ``make eco-frozen-check`` and its self-test
      spares, so a moved spare would pass the ECO's               to its cell, place and tie nets                 (moved, resized, reconnected and removed
      sign-off                                                                                                    spares, a base without spares)
R34   The specification still said the spare flops'     low       both corrected; the integration notes give the  the documents
      clock pins were listed as undriven, and the                 spares' share of the fault list and their
      notes did not say that spares are untestable                leakage
====  ================================================  ========  ==============================================  ==============================================
