Power breakdown of release 1.1
==============================

Release 1.1 signs off at 300.1 mW against the goal of at most 295 mW. Before any register is moved onto a
gated clock, sign-off's own per-instance power table of release 1.1's base layout (run 016, final DEF
967e925d...) was broken down by unit, by class and by register group. ``scripts/power_breakdown.py`` reads
that table, the activity that sign-off annotated (the workload run, ``test=workload``) and the routed netlist
of the same sign-off folder, and nothing else. Its whole output is ``runs/data/power_breakdown_release_1_1.txt``,
and the groups it judges are listed in ``runs/data/gating_candidates.txt``. Run as::

    python3 scripts/power_breakdown.py SIGNOFF_DIR --macro-mw 8 --groups runs/data/gating_candidates.txt

Sign-off adds the 8 mW that its limits charge to each SRAM on top of the macro's own Liberty power, so
300.1 mW is 204.1 mW of instances and 96.0 mW of SRAM charge.

By class
--------

=====================================  =======  ========
Class                                  Cells    mW
=====================================  =======  ========
SRAMs, Liberty power                   12       51.03
SRAMs, charged by the limits           12       96.00
Clock tree                             1,801    48.62
Enable flops (``sedfxtp``)             6,416    35.54
Plain scan flops (``sdfxtp``)          8,030    24.40
Reset flops (``sdfrtp``, ``sdfstp``)   3,862    16.23
Reset flops with an enable             2,936    13.34
Plain scan flops with an enable mux    193      0.92
Enable multiplexers of reset flops     2,933    0.08
Other logic and buffers                69,052   13.95
=====================================  =======  ========

The clock tree's 48.62 mW equals sign-off's clock power. Its leaf buffers (1,422 cells that drive the 21,457
register and SRAM clock pins) take 32.79 mW and the tree builder's upper levels 14.25 mW, so each sink pin
carries 1.53 uW of leaf power. The trunk, spine and balance delays take 1.55 mW together.

The registers take 90.4 mW. The correlators' registers (33.2 mW) are behind the search clock gate already,
which is open in 57% of the workload's cycles. The clusters' registers take 35.7 mW, and most of them load
under ``advance``: the tap ring, the update stages and the accumulators have an enable duty of 0.933, and the sample ring, the MAC lane and the sample code load or change in most cycles. None
of those is gated. The enable multiplexers in front of reset flops draw little (0.08 mW), since their inputs
rarely change; the gain from gating a reset flop is its clock pin.

Candidates
----------

The groups that load rarely, outside the search clock gate, with their launch slack at ss more than 0.5 ns
from the worst (the flow's extraction of run 014's layout, read by a scratch script), are these. The load
rate is the enable pin's duty for enable flops and the output's change rate, a lower bound, for reset flops.
The expected saving is the group's register power and its leaf share, times the share of cycles without a
load, less 15 uW for each gate (the search clock gate's own power in the same table is 14.6 uW).

===========================================  =====  =======  ======  =====  ==========
Group                                        Flops  mW       Load    Gates  Saving, mW
===========================================  =====  =======  ======  =====  ==========
Power estimate: history and short sum        291    1.618    0.053   1      1.94
Power estimate: block maxima                 640    3.493    0.015   1      4.39
Interpolator: FIFO                           192    1.006    0.002   8      1.18
Interpolator: input and sample               48     0.262    0.017   2      0.30
Configuration registers                      72     0.372    0.000   4      0.42
Response crossing payload (core side)        33     0.179    0.002   1      0.21
Access crossing capture (core side)          28     0.146    0.001   1      0.17
Tracker state                                128    0.670    0.002   2      0.83
Placer state                                 110    0.574    0.000   2      0.71
Map control state                            43     0.226    0.003   1      0.28
Clusters: pass gains                         102    0.533    0.000   2      0.66
Clusters: estimate                           64     0.344    0.019   2      0.40
Clusters: feed queue                         192    0.906    0.007   2      1.16
Clusters: tap read data                      48     0.251    0.000   2      0.29
Total                                                                       12.95
===========================================  =====  =======  ======  =====  ==========

The two groups of the power estimate alone are expected to save about 6.3 mW, more than the 5.1 mW that the
goal needs. Registers whose launch slack lies within 0.5 ns of the worst stay on the free clock, among them the
interpolator's history, the tracker's window base, the step and balance registers and two configuration
fields (``cfg_track_ki``, ``cfg_placer_threshold``). The window banks' read and write data (2.1 mW) and the
map's bank data (0.7 mW) load in every cycle and have no load condition to gate by.

What was not measured
---------------------

The saving is an estimate from release 1.1's table. It does not count the gates' leaf trees, the delay
buffers that balance them, or a change in the repair buffers. The load rate of a reset flop with an enable is
only bounded from below, so a group whose enable is high while its value does not change would save less.
