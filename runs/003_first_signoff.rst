First whole sign-off run
========================

The layout that the flow had routed at 01:21 (commit a8f172c with the then uncommitted routing and final
stages, landed later as 096ac4e with the same content) was signed off in full: ``signoff run
signoff/echo_canceller.toml -j 8``, both modes at the slow, typical and fast corners with extracted
parasitics. The run took 36 minutes, most of it in DRC.

Result: SIGNOFF FAIL, with 25 checks passed and five failed.

==============  ======  ==========================================================================
Check           Result  Lines of the report
==============  ======  ==========================================================================
slack           pass    48 of 48 items; setup +0.433 ns (func, ss), hold +0.083 ns (ff)
clocks          pass    skew 0.335 ns, latency 4.60 ns, clock slew 106 ps
drc, lvs        pass    0 violations; the SRAMs are black boxes
routing         pass    0 router violations, 5.22 m of wire on met1 to met4
ir, power       pass    drop 0.06% (1.13 mV) at 295.9 mW, 147 mW of it the SRAMs' charge
gatesim         pass    18 of 18 runs on the synthesized and the final netlist
coverage        pass    lines 98.9%, branches 97.4%
mutants         pass    30 of 30 over all modules, 17 of 20 in control logic
structure       fail    18 unread inputs not listed: apb_paddr[0], apb_paddr[1], apb_penable, ...
crossings       fail    payloads taken by the synchronizer entry; the APB slave's view of the core
                        reset unlisted
electrical      error   [[timing.macro_pin]] gen_window*/u_macro/addr0* matches no macro or pad pin
rtl             fail    2834 of 21432 registers' next states differ from the RTL:
                        gen_correlator[0].u_correlator.capture_stage[1], ...
record          error   runs/signoff.csv has no row for echo_canceller
==============  ======  ==========================================================================

Diagnosis and fixes:

- structure: the APB address bits 1:0, the write data above bit 16 and ``apb_penable`` are not read by
  design (word-aligned registers of at most 17 bits, and a slave that starts every transfer in its setup
  phase). They are now listed under ``[[allow]]`` with that reason.
- crossings: the configuration's entries were too broad. The payload registers now have a ``qualified``
  entry ahead of the synchronizer entries, which name the request and acknowledge flops, and the core
  register file's reset stage seen by the APB slave has a synchronizer entry.
- electrical: the flat instance names of the SRAMs have dots, not slashes (``gen_window[0].u_window_bank.
  u_macro``). The pin patterns were corrected.
- rtl: the RTL reader numbers the elements of an unpacked array from zero, while the netlist kept the
  declared numbers of the correlator's stage arrays (``[1:7]``), so each capture stage was paired with its
  neighbour. The arrays are now indexed from zero (commit 2d3bf61), and every bench run still passes. The
  list also named 34 interpolator registers (``multiplicand``, ``addend``) as differing, which this does not
  explain; the equivalence tool proved the placed netlist equal to the RTL.
- record: the next run is made with ``--record``.

Figures of this run: 85,939 cells at synthesis, 95,739 placed (taps included), cell area 1.179 mm2, die
4,789.06 x 1,283.84 um (6.15 mm2), 59% utilization over the placeable area, worst mutants in control
logic: ``u_delay_tracker.magnitude_valid`` stuck at 1, ``u_power_est.bound_valid`` without reset and an
inverted ``drain_local_start`` in correlator 1, which the testbench's author showed to change no port under
any input the specification allows.
